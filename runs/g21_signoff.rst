G21: sign-off of R23
====================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
49af82d, at 8 threads, in ``build`` on the stages of run R23, which it did
not build again (final DEF sha256 07470bdb..., netlist c092a2f4...). It
took 62 minutes, 43 of them in the sign-off command, and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 12 passed, 0 failed

Every project step passed. The records in ``runs/signoff.csv`` take the
figures of R23 in place of those of R22 (run G20). The rows of
``barbet_hdc_eco`` stay those of run G16, since that configuration was not
run. For the first ten minutes, the layout of R23s2 ran beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G18 (R20)
     - G20 (R22)
     - G21 (R23)
   * - setup slack, worst (ps)
     - +31.8
     - +31.3
     - +31.3 (the carry of counter 2)
   * - hold slack at SS, TT, FF (ps), both modes
     - +38.1, +26.5, +16.7
     - +35.9, +23.7, +16.3
     - +38.2, +26.2, +16.3
   * - ``clk_core`` insertion and skew at SS (project check)
     - 304.6, 51.7
     - 300.2, 51.3
     - 300.2, 51.3
   * - ``clk_axi`` insertion and skew at SS (project check)
     - 294.3, 6.2
     - 289.3, 5.9
     - 289.3, 5.9
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 273.3 / 283.9
     - 268.1 / 278.5
     - 268.1 / 278.5
   * - clock skew, port skew, clock slew (ps)
     - 28.3, 15.2, 36.9
     - 27.8, 14.0, 36.6
     - 27.8, 14.0, 36.6
   * - power in the workload at TT (mW), of it SRAMs
     - 143.9, 108.3
     - 143.8, 108.2
     - 143.8, 108.2
   * - static drop, VDD / VSS
     - 2.00% / 2.05%
     - 1.995% / 2.045%
     - 1.995% / 2.045%
   * - cell area (um2)
     - 13,782.4
     - 13,783.2
     - 13,783.3
   * - placed standard cells, SLVT share
     - 82,016, 9.3%
     - 82,027, 9.3%
     - 82,028, 9.3%
   * - utilization after routing, with taps
     - 56.7%, 57.1%
     - 56.7%, 57.1%
     - 56.7%, 57.1%
   * - wire capacitance (pF)
     - 214.5
     - 213.8
     - 213.8
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 90%
     - 100%, 90%
   * - views read back, worst difference
     - 0.6 ps
     - 0.13 ps
     - 0.13 ps

The mutant check left the same two control survivors as runs G18 to G20
(104, the AXI reset of ``request_write``, and 109, ``more_occupancy == 6``
of plane 2), which ``make prove-mutants`` proved equivalent after run G18;
it was not run again, since the RTL and the bench are unchanged.

The routed-design check passed:

.. code-block:: text

    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 0 joints, 0.000 um, counted as via landings
    count trunk-below-M6: 0 shapes, 0.000 um
    PASS trunk-layers: 0 trunk wire segments below M6 or stacks that reach no pin
    PASS reserved-tracks: 0 signal or clock shapes on reserved M6 and M7 tracks
    PASS padding: 0 padded cells with a cell other than filler within 1 site

The read-back of the register paths between the clocks gave, in mode
``func``:

.. code-block:: text

    readback: crossing mode func corner ss from clk_core to clk_axi setup 531.68 ps hold 82.31 ps
    readback: crossing mode func corner ss from clk_axi to clk_core setup 281.80 ps hold 103.33 ps
    readback: crossing mode func corner tt from clk_core to clk_axi setup 636.55 ps hold 48.56 ps
    readback: crossing mode func corner tt from clk_axi to clk_core setup 469.33 ps hold 61.89 ps
    readback: crossing mode func corner ff from clk_core to clk_axi setup 693.48 ps hold 24.64 ps
    readback: crossing mode func corner ff from clk_axi to clk_core setup 577.44 ps hold 37.57 ps

So ``clk_axi`` may arrive up to 24.6 ps later than ``clk_core`` at the
pins, or 37.6 ps earlier (G18: 22.7 and 37.6 ps; G20: 24.6 and 37.6 ps).

The scan shift passed on all 16 chains (20,235 flops, the longest 1,349),
with the chain lengths of R20. The reset check passed.

After the run, on the same build: ``make equiv-final`` proved the routed
netlist equal to the placed netlist (EQUIVALENT), and ``make report-cells``
counted 82,028 standard cells, 80,142 of the design, with the pad at TT as
a kind of its own.

Not run
-------

No release run (``--release``) was made, no second mutant draw, and no
``make prove-mutants`` on this run. The metal-only ECO configuration was
not run.
