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
   * - R2
     - commit 9f024f3, flow of 146e505
     - filled routed layout
     - +21.5 (extracted)
     - 0
     - +18.8 (SS), +10.3 (FF)
     - 0
     - 0
     - 68,482
   * - G1
     - commit 9f024f3, layout R2
     - whole sign-off, SIGNOFF FAIL
     - +33.3 (sign-off)
     - 0
     - +3.3 (FF, sign-off)
     - 0
     - 0 (deck)
     - 68,482
   * - R3
     - commit 9f024f3, flow of 8f410af
     - filled routed layout, partial sign-off
     - +14.6 (extracted)
     - 0
     - +25.9 (SS), +10.1 (FF)
     - 0
     - 0
     - 68,482
   * - R4
     - commit 9f024f3, flow of 6593ac8
     - filled routed layout
     - +14.6 (extracted)
     - 0
     - +39.6 (SS), +19.8 (FF)
     - 0
     - 0
     - 68,482
   * - G2
     - commit 9f024f3, layout R4
     - whole sign-off, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +10.5 (FF, sign-off)
     - 0
     - 0 (deck)
     - 68,482
   * - R5
     - commit 9f024f3, buffers moved across rows
     - detailed route, 44 violations left
     - not read
     - not read
     - not read
     - 0
     - 44
     - 68,482
   * - R6
     - commit 9f024f3, flow of 6888e00
     - filled routed layout
     - +23.6 (extracted)
     - 0
     - +42.6 (SS), +19.8 (FF)
     - 0
     - 0
     - 68,482
   * - G3
     - commit 9f024f3, layout R6
     - whole sign-off, SIGNOFF PASS
     - +40.3 (sign-off)
     - 0
     - +10.7 (FF, sign-off)
     - 0
     - 0 (deck)
     - 68,482
   * - R7a
     - commit 9f024f3, state SRAMs in the template rows, M8 at 12.8 um
     - filled routed layout
     - +19.1 (extracted)
     - 0
     - +34.1 (SS), +19.9 (FF)
     - 0
     - 0
     - 68,482
   * - R7b
     - R7a with M8 at 6.144 um
     - detailed route, 1 violation left
     - not read
     - not read
     - not read
     - 0
     - 1
     - 68,482
   * - R7c
     - R7b, placement seed 2
     - filled routed layout
     - +29.8 (extracted)
     - 0
     - +45.5 (SS), +20.1 (FF)
     - 0
     - 0
     - 68,482
   * - R7d
     - R7b, placement seed 3
     - filled routed layout
     - +28.2 (extracted)
     - 0
     - +34.6 (SS), +19.9 (FF)
     - 0
     - 0
     - 68,482
   * - R7e
     - R7a with M8 at 9.216 um
     - filled routed layout
     - +31.8 (extracted)
     - 0
     - +38.3 (SS), +20.1 (FF)
     - 0
     - 0
     - 68,482
   * - R8
     - commit 9f024f3, flow of 3c5b235
     - filled routed layout
     - +19.9 (extracted)
     - 0
     - +41.9 (SS), +20.0 (FF)
     - 0
     - 0
     - 68,482
   * - R8s2
     - R8, placement seed 2
     - filled routed layout
     - +16.7 (extracted)
     - 0
     - +28.2 (SS), +10.8 (FF)
     - 0
     - 0
     - 68,482
   * - H1
     - R6 with a routed hold margin of 0 ps
     - filled routed layout, sign-off slack only
     - +40.5 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0
     - 68,482
   * - G4
     - commit 9f024f3, layout R8
     - whole sign-off, SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +18.2 (FF, sign-off)
     - 0
     - 0 (deck)
     - 68,482
   * - G5
     - release 1.0, commit b54a7a3
     - whole sign-off with the release bars, SIGNOFF PASS
     - +32.2 (sign-off)
     - 0
     - +18.2 (FF, sign-off)
     - 0
     - 0 (deck)
     - 68,482
   * - R9
     - commit 9f024f3
     - 14_eco
     - +17.5 (extracted)
     - 0
     - +47.7 (SS), +20.1 (FF)
     - 0
     - 0
     - 68,482
   * - R10
     - commit 9f024f3
     - 14_eco
     - +35.5 (extracted)
     - 0
     - +48.3 (SS), +20.0 (FF)
     - 0
     - 0
     - 68,482
   * - R11
     - commit 9f024f3
     - 14_eco
     - +41.7 (extracted)
     - 0
     - +42.3 (SS), +20.1 (FF)
     - 0
     - 0
     - 68,482
   * - R12
     - commit 9f024f3
     - 14_eco
     - +28.8 (sign-off's extraction)
     - 0
     - +44.7 (SS), +20.2 (FF)
     - 0
     - 0
     - 68,482
   * - R13
     - commit 9f024f3
     - 14_eco
     - +36.1 (sign-off's extraction)
     - 0
     - +42.1 (SS), +18.9 (FF)
     - 0
     - 0
     - 68,482
   * - R13s2
     - commit 9f024f3
     - 14_eco
     - +32.4 (sign-off's extraction)
     - 0
     - +43.3 (SS), +18.0 (FF)
     - 0
     - 0
     - 68,482
   * - G6
     - commit 9f024f3
     - sign-off of R13
     - +42.9
     - 0
     - +42.1 (SS), +27.0 (TT), +18.9 (FF)
     - 0
     - 0
     - 68,482
   * - G7
     - commit 9f024f3
     - release run of 1.1
     - +42.9
     - 0
     - +42.1 (SS), +27.0 (TT), +18.9 (FF)
     - 0
     - 0
     - 68,482
   * - M1
     - commit 9f024f3
     - metal-only ECO of a trial patch on R14a, final DEF and GDS
     - +34.3
     - 0
     - +42.6 (SS), +17.3 (FF)
     - 0
     - 0
     - 68,482
   * - R14
     - commit 9f024f3, with spare cells
     - routed repair, base layout of 1.2 (trials R14a to R14g)
     - +49.9
     - 0
     - +41.3 (SS), +17.1 (FF)
     - 0
     - 0
     - 68,482
   * - R14s2
     - commit 9f024f3, with spare cells
     - routed repair, second placement
     - +31.2
     - 0
     - +40.9 (SS), +19.6 (FF)
     - 0
     - 0
     - 68,482
   * - G9
     - commit 9f024f3
     - sign-off of R14
     - +51.5
     - 0
     - +41.3 (SS), +27.3 (TT), +16.8 (FF)
     - 0
     - 0
     - 68,482
   * - M2
     - patched copy of commit 9f024f3
     - patch of the counter freeze found on the routed netlist, binding stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - 68,482
   * - M3
     - patched copy of commit 9f024f3
     - counter freeze as a metal-only ECO on R14, final DEF and GDS
     - +27.1
     - 0
     - +41.3 (SS), +17.1 (FF)
     - 0
     - 0
     - 68,482
   * - G10
     - commit 9f024f3 and its patched copy
     - sign-off of R14 and of the ECO layout M3
     - +51.5 (base), +27.1 (ECO)
     - 0
     - +41.3 (SS), +27.3 (TT), +16.8 (FF) base; +16.7 (FF) ECO
     - 0
     - 0
     - 68,482
   * - G11
     - commit 9f024f3 and its patched copy
     - release run of 1.2 from a fresh clone
     - +51.5 (base), +27.1 (ECO)
     - 0
     - +41.3 (SS), +27.3 (TT), +16.8 (FF) base; +16.7 (FF) ECO
     - 0
     - 0
     - 68,482
   * - R15
     - commit 9f024f3, with spare cells
     - routed repair, taps balanced on M6 and M7 estimates (trial)
     - +42.0
     - 0
     - +38.1 (SS), +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - R16
     - commit 9f024f3, with spare cells
     - routed repair, and a tap target held through the rounds (trial)
     - +34.7
     - 0
     - +44.7 (SS), +18.3 (FF)
     - not read
     - 0
     - 68,482
   * - R17
     - commit 9f024f3, with spare cells
     - routed repair, and each tap's tree built alone
     - +37.6
     - 0
     - +40.4 (SS), +17.2 (FF)
     - not read
     - 0
     - 68,482
   * - R17s2
     - commit 9f024f3, with spare cells
     - routed repair, second placement of R17
     - +36.7
     - 0
     - +40.3 (SS), +17.0 (FF)
     - not read
     - 0
     - 68,482
   * - M4
     - patched copy of commit 9f024f3
     - counter freeze on R17, stopped at binding (M4a) and at timing (M4b, M4c)
     - -65.6 (M4b)
     - -1,013.1 (M4b)
     - +40.4 (SS), +17.2 (FF) (M4b)
     - not read
     - 0
     - 68,482
   * - M5
     - patched copy of commit 9f024f3
     - counter freeze on R17 with the binding's load rules, final DEF and GDS
     - +36.1
     - 0
     - +40.4 (SS), +17.2 (FF)
     - not read
     - 0
     - 68,482
   * - G12
     - commit 9f024f3 and its patched copy
     - sign-off of the trial base R17 and of the ECO M5
     - +38.7 (base), +37.7 (ECO)
     - 0
     - +40.4 (SS), +27.3 (TT), +17.2 (FF) base and ECO
     - not read
     - 0
     - 68,482
   * - R18
     - commit 9f024f3, with spare cells
     - routed repair, with an M6 cut over the SRAM pin edges (trial)
     - +30.9
     - 0
     - +45.2 (SS), +18.3 (FF)
     - not read
     - 0
     - 68,482
   * - R18b
     - commit 9f024f3, with spare cells
     - routed repair, with the cut at 15% (trial)
     - +32.0
     - 0
     - +45.3 (SS), +18.2 (FF)
     - not read
     - 0
     - 68,482
   * - G13
     - commit 9f024f3 and its patched copy
     - sign-off of R17 and of the ECO M5 for release 1.2
     - +38.7 (base), +37.7 (ECO)
     - 0
     - +40.4 (SS), +27.3 (TT), +17.2 (FF) base and ECO
     - not read
     - 0
     - 68,482
   * - G14
     - commit 9f024f3 and its patched copy
     - release run of 1.2 from a fresh clone, the ECO's sign-off run again
     - +38.7 (base), +37.7 (ECO)
     - 0
     - +40.4 (SS), +27.3 (TT), +17.2 (FF) base and ECO
     - not read
     - 0
     - 68,482
   * - G15
     - commit 9f024f3 and its patched copy
     - release run of R17 and M5 from a fresh clone, in one go
     - +38.7 (base), +37.7 (ECO)
     - 0
     - +40.4 (SS), +27.3 (TT), +17.2 (FF) base and ECO
     - not read
     - 0
     - 68,482
   * - R19
     - commit 9f024f3, with spare cells
     - routed repair, with the M6 cut and hold padding on missed ends only
     - +30.9
     - 0
     - +41.7 (SS), +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - R19s2
     - commit 9f024f3, with spare cells
     - R19 from the second global placement draw
     - +41.5
     - 0
     - +31.7 (SS), +20.0 (FF)
     - not read
     - 0
     - 68,482
   * - M6
     - patched copy of commit 9f024f3
     - counter freeze on R19, bound by required time, final DEF and GDS
     - +30.9
     - 0
     - +41.3 (SS), +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - G16
     - commit 9f024f3 and its patched copy
     - sign-off of R19 and of the ECO M6 for release 1.2
     - +31.7 (base), +31.7 (ECO)
     - 0
     - +41.5 (SS), +28.2 (TT), +17.1 (FF) base; +41.0, +28.4, +17.1 ECO
     - not read
     - 0
     - 68,482
   * - G17
     - commit 9f024f3 and its patched copy
     - release run of 1.2 (R19 and M6) from a fresh clone
     - +31.7 (base), +31.7 (ECO)
     - 0
     - +41.5 (SS), +28.2 (TT), +17.1 (FF) base; +41.0, +28.4, +17.1 ECO
     - not read
     - 0
     - 68,482
   * - R20
     - commit ab8ca2f (counter freeze, checksum alignment, HOLD lookups)
     - routed repair and final DEF, R19's flow
     - +31.1
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - R20s2
     - commit ab8ca2f
     - R20 from the second global placement draw
     - +30.6
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - G18
     - commit ab8ca2f
     - sign-off of R20
     - +31.8
     - 0
     - +38.1 (SS), +26.5 (TT), +16.7 (FF)
     - not read
     - 0
     - 68,482
   * - R21
     - commit ab8ca2f
     - routed repair and final DEF, trunks routed alone first
     - +33.0
     - 0
     - +17.2 (FF)
     - not read
     - 0
     - 68,482
   * - R21s2
     - commit ab8ca2f
     - R21 from the second global placement draw
     - +30.8
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - G19
     - commit ab8ca2f
     - sign-off of R21
     - +34.6
     - 0
     - +37.5 (SS), +27.9 (TT), +17.2 (FF)
     - not read
     - 0
     - 68,482
   * - R22
     - commit ab8ca2f
     - routed repair and final DEF, held trunks one track wider
     - +30.6
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - R22s2
     - commit ab8ca2f
     - R22 from the second global placement draw
     - +30.8
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - G20
     - commit ab8ca2f
     - sign-off of R22
     - +31.3
     - 0
     - +35.9 (SS), +23.7 (TT), +16.3 (FF)
     - not read
     - 0
     - 68,482
   * - R23
     - commit ab8ca2f
     - routed repair with the hold pad at TT, and final DEF
     - +30.6
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - R23s2
     - commit ab8ca2f
     - R23 from the second global placement draw
     - +30.7
     - 0
     - +17.1 (FF)
     - not read
     - 0
     - 68,482
   * - G21
     - commit ab8ca2f
     - sign-off of R23
     - +31.3
     - 0
     - +38.2 (SS), +26.2 (TT), +16.3 (FF)
     - not read
     - 0
     - 68,482

A record of each run, under the run's name and title, gives its cause and
fix: S1, first synthesis of the whole block; P1, first placement; P2, repair
after scan stitching; S2, synthesis after the delta rework; P3, placement of
the committed RTL; C1, first clock tree and routing trial; F1, functional and
early sign-off checks; R1, first routed layout; R2, regional clock gates and
the routed repair; G1, first whole sign-off run; R3 and R4, port buffers, M5
straps and the hold margin; R5 and R6, trunk pin stacks; G3, sign-off of the
final layout; R7, the state SRAMs out of the corridor and the M8 pitch (R7a
to R7e); R8, trunk pins without wire and a second placement (R8a to R8g, R8
and R8s2); H1, where the placed cells come from and the hold margin; G4,
sign-off of the closed layout; G5, the release run of 1.0; R9, SRAM clocks
in the tree's balance; R10, delay cells for hold repair; R11, scan order by
clock leaf; R12, routed repair on sign-off's extraction; R13, the layout of
release 1.1 with its margin trials (I4, E1 to E3) and second placement
(R13s2); G6, sign-off of release 1.1; G7, the release run of 1.1; M1, the
metal-only ECO stages on a trial base; R14, the base layout of release 1.2
with its trials (R14a to R14g) and second placement (R14s2); G9, sign-off
of that base; M2, the patch search for the counter freeze; M3, the counter
freeze as a metal-only ECO on R14; G10, sign-off of the base and of the ECO
for release 1.2; G11, the release run of 1.2; R15 to R17, the clock taps'
balance, with R17's second placement (R17s2) and the ECO on R17 (M4, M5);
G12, the sign-off of R17 and M5 as a trial; R18, an M6 cut over the SRAM
pin edges (R18 and R18b); G13, the sign-off of R17 and M5 for release 1.2;
G14, the release run of
1.2; G15, the release run of R17 and M5 in one go; R19, the M6 cut with
hold padding on missed ends only, with its second placement (R19s2); M6,
the counter freeze on R19, bound by required time; G16, the sign-off of
R19 and M6 for release 1.2; G17, the release run of 1.2; R20, the counter
freeze and two RTL mends laid out anew, with its second placement (R20s2);
G18, the sign-off of R20; R21, the clock trunks routed alone first, with
its second placement (R21s2); G19, the sign-off of R21; R22, the held
trunks kept clear of their neighbours, with its second placement (R22s2);
G20, the sign-off of R22; R23, a hold pad at TT in the routed repair, with
its second placement (R23s2); G21, the sign-off of R23. Run G2 is
described with R3 and R4 and in G3. The figures of the last whole sign-off
run stand in ``runs/signoff.csv``, written by the sign-off command (``make
signoff SIGNOFF_ARGS=--record``), against which each later run checks its
own.
