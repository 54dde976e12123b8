R19: the M6 cut with hold padding on missed ends only
=====================================================

Release 1.2 asks that the hottest global-route area of the base be no worse
than release 1.1's 119%, by ``make report-congestion``. R17 reads 120%. Run
R18 cut 30% of the M6 capacity in a 3 um strip inside every SRAM pin edge,
which took the figure to 116%, but the routed repair then added 1,320 hold
buffers against R17's 110 and put the layout over its hold-buffer and cell
targets. R19 is the flow at 8 threads on commits 0bdde70 and d698530: the
same cut, and the routed repair told to pad only the hold ends that miss
its margin. R19s2 is the same flow from the second global placement draw
(``make FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco``).

Cause of R18's hold buffers
---------------------------

Both layouts were routed again at 4 threads from the same clocked layout,
and their hold was read on the detailed routes before the routed repair.
They hardly differ there: R17's repair had 110 ends to mend under 17 ps,
and the routes with the cut leave 74 (the same count in R19's log below).
The difference lies in the repair. On R17's routes the router reports that
the wires are crowded and keeps little in hand, while on
R18's it does not, and pads about 1,100 ends that already meet 17 ps up to
about 25 ps. The hold-buffer count therefore follows a mode of the repair,
not the routes.

Fix
---

Commit d698530 passes the routed repair the router's option that keeps no
hold slack in hand at ends that meet the margin (``tools/laypnr_hooks.tcl``),
and commit 0bdde70 brings back R18's cut (``flow/route_rules.tcl``). Stages
1 to 12 came out byte for byte as R17's, since the cut and the option act
only from the routing stage on.

.. code-block:: text

    [INFO RSZ-0046] Found 74 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 30.928, total 0.000, hold slack 16.915, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RCX-0911] Round 2 kept: setup slack 30.931, total 0.000, hold slack 17.108, pins at or over limits 0.
    congestion: router: Tightest area (223.4, 134.5) (225.7, 136.8) um: 116% of what detailed routing can fill; 4.2% of the die is above 100%.

Result
------

Sign-off figures are from ``signoff run signoff/barbet_hdc.toml --only
slack,electrical,power,ir,clocks`` on R19 (all five groups passed), the
clock figures from the project's clock check at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18
     - R19
   * - Tightest global-route area
     - 120%
     - 116%
     - 116%
   * - Buffers of the routed repair
     - 110
     - 1,320
     - 112
   * - Hold buffers (``make report-cells``)
     - 4,800
     - 6,083
     - 4,875
   * - Standard cells of the design
     - 79,086
     - 80,261
     - 79,053
   * - Setup, sign-off
     - +38.7 ps
     - +39.5 ps
     - +31.7 ps
   * - Hold at SS, TT, FF, sign-off
     - +40.4, +27.3, +17.2 ps
     - not read
     - +41.5, +28.2, +17.1 ps
   * - ``clk_core`` insertion and skew at SS
     - 311.0, 42.0 ps
     - 313.3, 46.6 ps
     - 313.2, 46.5 ps
   * - Workload power
     - 143.8 mW
     - not read
     - 143.5 mW
   * - Static drop, VDD / VSS
     - 1.99% / 1.98%
     - not read
     - 1.99% / 1.97%
   * - SLVT share
     - 10.1%
     - not read
     - 10.1%

The worst setup path of R19 comes in from ``plane0_data[49]`` to a beat
register of plane 0's receiver, an input path that the routed repair left
at +30.9 ps by its own timing, just over its setup margin of 30 ps. R17's
repair had ended with +37.6 ps there. Setup at the release target of
+30 ps thus holds by 1.7 ps.

R19s2 routed with no violation (0 routing and 0 antenna violations), and
its routed repair ended at +20.0 ps of hold at FF against its aim of 17 ps,
with +41.5 ps of setup.

The counter freeze on R19 with the ECO binding of run M5 missed setup by
103 ps. Run record M6 gives the cause, in the binding, and its fix.

Not checked
-----------

R19 was not signed off in full in this run; the whole sign-off of R19
and its ECO is run G16. The routed repair's other option, padding each
missed end past its margin, was not tried. R19s2 was neither signed off
nor counted by ``make report-cells``.
