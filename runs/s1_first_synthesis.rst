S1: first synthesis of the whole block
======================================

The first full RTL was synthesized at EDITS = 6 with the functional
constraints. It came to 72,483 cells, 20,889 of them registers and 458
clock gates, and missed the 909 ps clock by about 483 ps by the synthesis
estimate of the layout. Every one of the ten worst paths ran from the
context store's class register into the delta engine's first stage:

.. code-block:: text

   Endpoint u_delta.stage1_operand[5][16]$_DFF_P_/D, slack -1091.2949
   Startpoint u_ctx_store.stage3_class[0]$_DFFE_PP_/CLK, rising edge of clk_core

The delta engine alone held 25,108 cells. Its first stage selected the
class's entries through a net of fanout 121, then summed the delta
positions and shifted the delta bits, about 2.0 ns in all. Its second
stage ran the increment adder, the checksum tree, the end-around carry and
the write-back in series, also about 2.0 ns.

The delta engine was rebuilt as four stages that start in the sequence-check
cycle, where the class and the template are already known after forwarding
(run S2). The port paths were not read in this run, because the constraint
file's port budgets did not load in synthesis yet.
