G1: first whole sign-off run
============================

The sign-off command ran in full, in both modes at SS, TT and FF, on the
routed layout of run R2 (final DEF and GDS from ``make final``). It took 27.5
minutes and wrote its figures to ``runs/signoff.csv`` (``--record``). The
verdict was SIGNOFF FAIL:

.. code-block:: text

    SIGNOFF FAIL barbet_hdc (not signed off): 7 passed; failed: gatesim, equiv,
      rtl, crossings, placement, macros, grid, routing, antenna, power, drc,
      lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions,
      record; open: structure, ir, electrical

Twenty of the failed checks failed on one item alone, the pending row that
still stood for them from before the layout existed ("nothing fails under the
pending row ...: remove the row"). Every other item of those checks passed,
among them DRC (0 violations in the judged rules), LVS, the gate-level bench,
equivalence of the final netlist with the synthesized one and with the RTL,
the clock checks and setup and hold in every mode and corner. Three checks
found real faults:

.. code-block:: text

    structure   unread_input: 4 unread inputs not listed under [[allow]] what =
                "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    electrical  port_buffers: 52 ports meet logic with no buffer or pad between:
                axi_araddr[10], axi_araddr[11], axi_araddr[12], axi_araddr[13], ...
    ir          drop/VDD: 4.6666 % (at most 3), 32.7 mV at
                u_ctx_store.g_state_bank[0].u_state.u_macro (143.77, 111.888)
                drop/VSS: 3.921 % (at most 3), 27.4 mV at
                u_ctx_store.g_state_bank[1].u_state.u_macro (160.132, 111.504)

The four address bits are byte-address bits, which the interface
specification ignores, so they are listed under ``[[allow]]`` with that
reason. The flow put no buffer on the ports, since repair only buffers the
nets that break a limit. The detailed placement stage now buffers every
input and output port ahead of repair.

The drop is highest at the two state SRAMs, the narrowest macros (8.36 um).
The SRAMs carry 108 of the block's 144 mW (their Liberty power and the
estimates of the specification together), and each state SRAM's 4.1 mW
reached the M8 mesh through the one or two M5 straps of each net that
crossed it at the 5.376 um pitch. The M5 pitch is now 2.048 um, which puts
four straps of each net over the narrowest SRAM and 2.6 times as many via
stacks between M5 and the mesh everywhere. Run R3 measures the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 (layout R2)
   * - setup slack, worst mode and corner (ps)
     - +33.3 (``func`` at SS)
   * - hold slack, worst mode and corner (ps)
     - +3.3 (``func`` at FF)
   * - clock latency, skew, port skew (ps)
     - 319.7, 38.3, 20.1
   * - clock slew at typical (ps)
     - 40.7
   * - power (mW), of it SRAMs
     - 143.8, 108.2 (estimate: typical-only SRAM views and the macro figures)
   * - static IR drop VDD / VSS
     - 4.67% / 3.92%
   * - DRC violations, LVS
     - 0, passed
   * - bench throughput, latency
     - 550.05 Mcells/s, 10 cycles

Note that sign-off reads hold at FF 7 ps worse than the router's extraction
(+10.3 ps), so the repair's hold margin leaves little room.
