M2: patch search for the counter freeze
=======================================

The counter freeze of release 1.2 (``COUNTER_FREEZE``, Barbet-HDC interface,
Counter freeze) is an RTL patch, ``eco/counter_freeze_rtl.patch``, that
gates each counter's increment with the freeze bit at one point, adds the
register and maps its address. ``make eco-synth`` synthesizes the patched
copy with the flow's own script and constraints, and ``make eco-patch``
searches a patch of the base netlist towards that netlist, maps it onto the
spare kinds and writes it.

On the synthesized netlists
---------------------------

Against the base's synthesized netlist, the search found one substitution
for each counter, at the output of the flop that carries its increment,
whose loads in the counter move to ``QN | freeze``, and small changes at
the read data and the response of the address decode. Mapped onto the
spare kinds:

.. code-block:: text

    AO32x1_ASAP7_75t_R          18
    AOI21x1_ASAP7_75t_R          1
    INVx1_ASAP7_75t_R            1
    NOR2x1_ASAP7_75t_R           2
    SDFHx1_ASAP7_75t_R           1
    XOR2x2_ASAP7_75t_R           1
    moved pins                  37
    unused base cells            0

``make eco-check`` applied the patch to the text of the base netlist and
proved the result equal to the ECO netlist on all 25,642 points with ABC,
and equal to the patched RTL with the project's equivalence proof. With one
patch gate tied low, the ABC check failed in 9 s (136 points differ). With
gate 20 tied low, where the difference needs a write to 0x0018, the ABC
check still failed, in 22 s, while the equivalence proof ended undecided
after about 13 minutes, which counts as a failure. A second, throwaway RTL
change gave 14 cells and passed both proofs.

That patch names two cells that the routed layout no longer holds: an
inverter of ``rst_core_n`` (``_066131_``) and an inverter on a framing
error flop's output (``_070861_``). The placer and the repairs remove and
add buffers and inverters after synthesis, so ``eco-bind`` stopped on the
first (``eco: no instance for _066131_/Y``).

On the routed netlist
---------------------

The search was then run against the final netlist of run R14, whose names
the layout holds. Each change below was made after the run before it
stopped:

.. list-table::
   :header-rows: 1

   * - Change of the search
     - Counters substituted
     - Result
   * - clocks traced through the tree's buffers and inverters, a regional
       copy of a clock gate taken as the gate, scan outputs left out as in
       the equivalence proof
     - 10 of 13
     - past 120 cells
   * - the 11,101 data buffers and inverter pairs of the flow joined to
       their input nets
     - 9 of 13
     - past 60 cells
   * - the loads behind a single inverter of a substituted net moved to the
       complement of the new signal
     - 9 of 13
     - past 60 cells
   * - scan inputs and enables never moved
     - 12 of 13, then 13 in the second round
     - proven on every point

A flop's scan input is a load of the flop before it, and the held scan
enable takes it out of function, so moving it did not change a point but
kept the substitution from being proven on the chain's other flops. The
search now ends with:

.. code-block:: text

    eco: [ 159.6 s] the patched netlist equals the ECO netlist on every point, proven after round 2
    eco: [ 163.3 s] wrote build/eco/patch/logic.v (100 cells before mapping, 72 moved pins, 36 base cells left unused)
    eco: [ 163.3 s] patch found: 33 substitutions, 1 new registers

``make eco-check`` applied it to the text of the routed netlist. A first
check failed on 9 points of DROP_CLASS, because the search had listed as
unused cells that still fed joined buffers or were read by the patch
itself; those are now kept, 16 of 34 cells are left unused, and:

.. code-block:: text

    check: [  25.4 s] PASS the patched netlist equals the ECO netlist on all 25626 shared points
    equiv: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_axi_n=0, rst_core_n=0: without it the candidate may start in a state that the golden lacks, as a state machine in another code does (300 s)

The proof against the patched RTL is undecided, as the proof of the routed
base netlist is (``make equiv-final``), so ``eco-check`` fails there.

The read data, the response and the new register's data are copies of the
ECO netlist's cells, which use the complex gates of synthesis. Mapped onto
the spare kinds, priced by the share of a cluster that each takes and for
area, the patch needs 18 ``AO32x1``, 18 ``NOR2x1``, 17 ``INVx1``, 7
``NAND2x1``, 2 ``AOI21x1``, 2 ``XOR2x2`` and the spare flop. Each cluster
holds one ``AO32x1``, and the logic stands at the west end of the corridor,
so the binding stopped:

.. code-block:: text

    eco: no free AO32x1 spare within 25 um of (134.0, 111.4), the centre of the pins of cell eco_g7

and, with a reach of 40 um, after 19 cells. Two changes to the binding
were needed before that: a port signal is taken from its port buffer, and a
cell known only by its driver waits for one with pins on both sides. The
next step is a mapping that spends the kinds within reach of the patch,
and the ECO of release 1.2 stays open until it binds, routes and signs off.

Not checked
-----------

No patch of the counter freeze was bound to the layout of R14, routed or
timed; the layout stages ran only on the trial patch of run M1.
