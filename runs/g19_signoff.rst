G19: sign-off of R21
====================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
3d40176, at 8 threads, in ``build`` on the stages of run R21, which it did
not build again (final DEF sha256 30430116..., netlist 7816b865...). It
took 65 minutes, 45 of them in the sign-off command, and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 12 passed, 0 failed

Every project step passed. The run wrote the figures of R21 into
``runs/signoff.csv`` in place of those of R20 (run G18); run G20 then
replaced them with those of R22.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G18 (R20)
     - G19 (R21)
   * - setup slack, worst (ps)
     - +31.8 (``func`` at SS)
     - +34.6 (``func`` at SS)
   * - hold slack at SS, TT, FF (ps), both modes
     - +38.1, +26.5, +16.7
     - +37.5, +27.9, +17.2
   * - ``clk_core`` insertion and skew at SS (project check)
     - 304.6, 51.7
     - 309.8, 49.3
   * - ``clk_axi`` insertion and skew at SS (project check)
     - 294.3, 6.2
     - 302.8, 5.9
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 273.3 / 283.9
     - 282.6 / 295.3
   * - clock skew, port skew, clock slew (ps)
     - 28.3, 15.2, 36.9
     - 35.5, 18.8, 38.1
   * - power in the workload at TT (mW), of it SRAMs
     - 143.9, 108.3
     - 143.9 (143.885), 108.2
   * - static drop, VDD / VSS
     - 2.00% / 2.05%
     - 1.995% / 2.046%
   * - cell area (um2)
     - 13,782.4
     - 13,791.4
   * - placed standard cells, SLVT share
     - 82,016, 9.3%
     - 82,131, 9.3%
   * - utilization after routing, with taps
     - 56.7%, 57.1%
     - 56.7%, 57.2%
   * - wire capacitance (pF)
     - 214.5
     - 213.7
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 90%
   * - views read back, worst difference
     - 0.6 ps
     - 1.4 ps

The mutant check left the same two control survivors as run G18 (104, the
AXI reset of ``request_write``, and 109, ``more_occupancy == 6`` of plane
2), which ``make prove-mutants`` proved equivalent after run G18; it was
not run again, since the RTL and the bench are unchanged.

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

    readback: crossing mode func corner ss from clk_core to clk_axi setup 508.29 ps hold 76.12 ps
    readback: crossing mode func corner ss from clk_axi to clk_core setup 270.88 ps hold 95.48 ps
    readback: crossing mode func corner tt from clk_core to clk_axi setup 619.25 ps hold 42.95 ps
    readback: crossing mode func corner tt from clk_axi to clk_core setup 459.37 ps hold 54.44 ps
    readback: crossing mode func corner ff from clk_core to clk_axi setup 679.36 ps hold 19.22 ps
    readback: crossing mode func corner ff from clk_axi to clk_core setup 567.66 ps hold 30.32 ps

So ``clk_axi`` may arrive up to 19.2 ps later than ``clk_core`` at the
pins, or 30.3 ps earlier (G18: 22.7 and 37.6 ps).

The scan shift passed on all 16 chains (20,235 flops, the longest 1,349),
with the chain lengths of R20, since the stages up to the scan order are
unchanged. The reset check passed.

After the run, on the same build: ``make equiv-final`` proved the routed
netlist equal to the placed netlist (EQUIVALENT).

Not run
-------

No release run (``--release``) was made, no second mutant draw, and no
``make prove-mutants`` on this run. The metal-only ECO configuration was
not run.
