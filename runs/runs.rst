Runs
====

Each row is one run of the flow or of synthesis that decided something. The
stage reached is the last database the run wrote. Timing is at the slow
corner (SS) with the 5% derates, the 10% SRAM derate and the clock
uncertainty in, and with ideal clocks until a tree exists. Overflow is the
final global route's, and the DRC count is the router's, once there is one.
Area is the die's.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 10 10 10 10 8 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - first full RTL, EDITS = 6
     - synthesis
     - -483 (estimate)
     - not read
     - not read
     - not run
     - not run
     - not placed
   * - P1
     - first full RTL, EDITS = 6
     - detailed placement
     - -673.3
     - -40,500.6
     - -5.2
     - 0
     - not run
     - 71,402
   * - P2
     - delta rework, before the last AXI and plane fixes
     - detailed placement
     - +35.5
     - 0
     - -1.8
     - 0
     - not run
     - 68,418
   * - S2
     - commit 050986e, EDITS = 4, 6, 8
     - synthesis
     - +11, +3, +1 (estimates)
     - not read
     - not read
     - not run
     - not run
     - not placed
   * - P3
     - commit 050986e, EDITS = 4
     - detailed placement
     - +44.1
     - 0
     - +0.2
     - 0
     - not run
     - 68,470
   * - C1
     - commit 050986e, EDITS = 4
     - clock tree and global route
     - -65.9 (tree), -90.7 (global route)
     - -12,914
     - -1.8 (FF), -47.4 (global route)
     - 0
     - not reached
     - 68,470
   * - R1
     - commit 9f024f3, floorplan of 3f2d620
     - detailed route
     - -44.6 (extracted)
     - -1,635
     - -5.2 (SS), -13.6 (FF)
     - 0
     - 0
     - 68,470

A record of each run, under the run's name and title, gives its cause and
fix: S1, first synthesis of the whole block; P1, first placement; P2, repair
after scan stitching; S2, synthesis after the delta rework; P3, placement of
the committed RTL; C1, first clock tree and routing trial; F1, functional and early sign-off
checks; R1, first routed layout.
