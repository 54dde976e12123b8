G18: sign-off of R20
====================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
7de4cfc, at 8 threads, in ``build`` on the stages of run R20, which it did
not build again (final DEF sha256 d47d6f02..., netlist b8679458...). The
testbench of commit d969312 and the read-back of the slack between the
clocks were in. It took 68 minutes, 47 of them in the sign-off command, and
ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 11 passed, 1 failed: check-routed

The records in ``runs/signoff.csv`` take the figures of R20 in place of
those of R19 (run G16). The rows of ``barbet_hdc_eco`` stay those of run
G16, since that configuration was not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G16 base (R19)
     - G18 (R20)
   * - setup slack, worst (ps)
     - +31.7 (``func`` at SS)
     - +31.8 (``func`` at SS, carry of counter 2)
   * - hold slack at SS, TT, FF (ps), both modes
     - +41.5, +28.2, +17.1
     - +38.1, +26.5, +16.7
   * - ``clk_core`` insertion and skew at SS (project check)
     - 313.2, 46.5
     - 304.6, 51.7
   * - ``clk_axi`` insertion and skew at SS (project check)
     - 291.6, 6.8
     - 294.3, 6.2
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 275.0 / 279.6
     - 273.3 / 283.9
   * - clock skew, port skew, clock slew (ps)
     - 38.5, 23.9, 42.8
     - 28.3, 15.2, 36.9
   * - power in the workload at TT (mW), of it SRAMs
     - 143.5, 108.2
     - 143.9, 108.3
   * - static drop, VDD / VSS
     - 1.99% / 1.97%
     - 2.00% / 2.05%
   * - cell area (um2)
     - 13,646.5
     - 13,782.4
   * - placed standard cells, SLVT share
     - 80,939, 10.1%
     - 82,016, 9.3%
   * - utilization after routing, with taps
     - 56.5%, 56.9%
     - 56.7%, 57.1%
   * - wire capacitance (pF)
     - 207.9
     - 214.5
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 96.7%, 95% (base bench)
     - 100%, 90%
   * - views read back, worst difference
     - 0.7 ps
     - 0.6 ps

The mutant check left the two control survivors that release 1.2's ECO
configuration left (104, the AXI reset of ``request_write``, and 109,
``more_occupancy == 6`` of plane 2), since the bench is now that of the ECO.
``make prove-mutants``, ported to read ``rtl/``, proved both and the seed-2
survivor of release 1.2 in 1,226 s (6 of 6 tasks PASS), after the sign-off.

The read-back of the register paths between the clocks gave, in mode
``func``:

.. code-block:: text

    readback: crossing mode func corner ss from clk_core to clk_axi setup 532.70 ps hold 81.42 ps
    readback: crossing mode func corner ss from clk_axi to clk_core setup 288.66 ps hold 103.34 ps
    readback: crossing mode func corner ff from clk_core to clk_axi setup 694.02 ps hold 22.75 ps
    readback: crossing mode func corner ff from clk_axi to clk_core setup 576.22 ps hold 37.66 ps

The project's routed-design check failed:

.. code-block:: text

    count trunk-wire-segments: 2 segments, 0.119 um below M6
    count trunk-stack-joints: 0 joints, 0.000 um, counted as via landings
    FAIL trunk-layers: 2 trunk wire segments below M6 or stacks that reach no pin
      clk_core_trunk_corridor wire M3 (190.260 110.880) (190.278 110.949) 0.051 um, nearest pin clk_core_trunk_buffer_delta/A
      clk_axi_trunk_west wire M5 (56.208 107.136) (56.232 107.228) 0.068 um, nearest pin clk_axi_trunk_buffer_west/Y

Both are steps inside the via stacks from the M6 trunk down to a trunk
buffer's pin. The first lands its M3-to-M4 via on the second M4 track above
the pin (0.051 um on M3, where the M4 pitch is 0.048 um), and the second
steps 0.068 um on M5 against the M6 pitch of 0.064 um, so the check counts
them as trunk wire. R20s2 has one such step (0.054 um). No fix was tried in
this run.

After the run, on the same build: ``make equiv-final`` proved the routed
netlist equal to the placed netlist (EQUIVALENT), and ``make
test-prove-mutants`` saw each of the three proofs fail on its faulty copy,
and an undecided and a stopped proof fail, in 157 s for the faulty copies.

Not run
-------

No release run (``--release``) was made, and no second mutant draw on the
current configuration. The metal-only ECO configuration was not run.
