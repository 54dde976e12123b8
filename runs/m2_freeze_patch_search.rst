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
the layout holds. Three changes were needed first: the clock of a register
is traced through the tree's buffers and inverters, with a regional copy of
a clock gate taken as the gate; the scan outputs are left out of the
comparison, as in the equivalence proof; and the data buffers and inverter
pairs that the placer and the repairs put in after synthesis (11,101 of
them) are joined to their input nets for the search, so that a substitution
moves every load of a signal. It then found the substitution for 9 of the
13 counters, but the increments of REFRESH_OK, DROP_STALE, DROP_CLASS and
DROP_FRAMING0 reach their counters partly through a single inverter of a
repair, and the search copied the ECO netlist's cells one point at a time:

.. code-block:: text

    eco: [   3.2 s] 11101 data buffers and inverter pairs of the base joined to their input nets
    eco: [  63.7 s] 130 points left, 863 nets near them, in reg:u_csr.acknowledge_rdata, reg:u_csr.acknowledge_response, reg:u_csr.counter[1], reg:u_csr.counter[3], reg:u_csr.counter[6], reg:u_csr.counter[9], reg:u_csr.counter_freeze
    eco: FAIL the patch has grown past 60 cells; no small substitution found

Before the buffers and inverter pairs were joined, 10 of the 13 counters
were found, and a bound of 120 cells was passed as well. A substitution that
takes a signal and its complement together, moving the loads of the
inverted net to the complement of the new function, is the next step, and
the ECO of release 1.2 stays open until it binds, routes and signs off.

Not checked
-----------

No patch of the counter freeze was bound to the layout of R14, routed or
timed; the layout stages ran only on the trial patch of run M1.
