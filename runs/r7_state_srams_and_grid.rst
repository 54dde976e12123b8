R7: state SRAMs out of the corridor, and the M8 pitch
=====================================================

Runs R3 to R6 closed with two spots that had no margin, both at the state
SRAM pair. Global routing peaked there at 138% of what detailed routing can
fill (near (141.4, 124.3) um after the repair on global routes of R6), and
the static drop peaked there at 2.90% on VDD (sign-off run G3).

Routing at the state SRAMs
--------------------------

The two state SRAMs stood as a facing pair in the corridor's west end, 42 um
tall in a corridor of 51 um between the template rows. M1 to M4 are blocked
over an SRAM, so every net that crossed the corridor's west end had only M6
over 42 um of its height, and M2 and M4 in the 9 um left. ``make
report-congestion`` on the clock tree database of R6 counts 2,243 signal
nets with routes in the corridor's west end (137.6 to 166.3 um), 318 of
them on M6 with pins on both sides of it, on their way from the plane
channels towards the delta engine and the egress strip.
Summed from the GCell map that the report writes, M6 over the state SRAMs
was 83% used (reserved tracks and strap stacks included), against 50% in
the 8 um gap between them, where M2 and M4 carried their share.

.. figure:: r6_congestion.png

   GCell usage of R6's first global route, M2 to M4 above and M5 to M7
   below, blue free, red full and white over (``make report-congestion``)

The fix is in the floorplan. Each state SRAM now heads its bank's template
row: bank 0 stands under the corridor's south edge and bank 1 over its north
edge, both with their pins west towards the plane channel, and the templates
move 10.4 um east. The egress strip narrows from 75 to 64.7 um; the placed
picture of R6 showed its northeast and southeast corners empty. The die and
the utilization stay as they were. The floorplan check now holds the state
SRAMs to this placement and fails on the floorplan of R6.

Static drop
-----------

``make estimate-ir`` spreads the workload power of G3 over a layout and
feeds each rail at the bump points of the sign-off configuration. On R6 it
read 2.88% on VDD against sign-off's 2.90%, so it ranks grids well there; on
VSS it reads about 0.3 points above sign-off. Moving the SRAMs alone took
VDD to 2.81%. An SRAM's current reaches the mesh only through one-cut via
stacks where the M8 straps cross the M5 straps over it, and the narrow
state SRAMs, at 4.1 mW each, draw the most current per area. Doubling the
stacks by M5 straps at half the pitch read 1.87%; M8 at 6.144 um read
1.44%, and M8 at 9.216 um 2.09%.

While checking the drop, the committed bump points turned out to hold a
column of VSS bumps at x = 300.8 um whose pads lay past the east edge of
this die, written for an earlier, wider one. They are written again from the
grid, and ``make check-bumps`` now fails when they differ.

Trials
------

Each trial ran the whole flow from synthesis at 8 threads with the trunk
and routing scripts of R6. Hottest is the router's tightest GCell on the
first global route, and after the repair on global routes where it reported
one. The drop is the estimate on the detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - State SRAMs
     - M8 pitch
     - Placement seed
     - Hottest first, after repair
     - Detailed route
     - Setup, hold SS / FF after the routed repair (ps)
     - Drop estimate VDD / VSS
   * - R6
     - corridor
     - 12.8 um
     - 1
     - 123% at (168.7, 158.5), 138% at (141.4, 124.3)
     - 184 s, 0 violations
     - +23.6, +42.6 / +19.8
     - 2.88% / 2.69%
   * - R7a
     - template rows
     - 12.8 um
     - 1
     - 120% at (104.9, 126.5), 135% at (104.9, 117.4)
     - 54 s, 0 violations
     - +19.1, +34.1 / +19.9
     - 2.81% / 2.39%
   * - R7b
     - template rows
     - 6.144 um
     - 1
     - 120% at (104.9, 85.5), 138% at (104.9, 107.2)
     - 451 s, 1 violation left
     - stopped
     - 1.44% / 1.48%
   * - R7c
     - template rows
     - 6.144 um
     - 2
     - 118% at (108.3, 93.5)
     - 67 s, 0 violations
     - +29.8, +45.5 / +20.1
     - not run
   * - R7d
     - template rows
     - 6.144 um
     - 3
     - 119% at (104.9, 80.9)
     - 57 s, 0 violations
     - +28.2, +34.6 / +19.9
     - not run
   * - R7e
     - template rows
     - 9.216 um
     - 1
     - 119% at (104.9, 82.1)
     - 58 s, 0 violations
     - +31.8, +38.3 / +20.1
     - 2.09% / 1.86%

With the state SRAMs out of the corridor, detailed routing took a third of
the time, and the hottest spots moved to SRAM pin edges: the east plane
column's pins (x = 107.6 um) and the template lanes' pins. R7b left one
metal spacing violation on M6 at (107.6, 115.6) um, at the plane 3 SRAM's
pin edge, after 451 s. The extra stack pads of the 6.144 um pitch take M6
and M7 tracks there, and two other draws (R7c, R7d) routed clean, so the
pitch was judged too close to the edge. M8 runs at 9.216 um, which keeps a
drop estimate of 2.1% against the 2.7% that the specification's margin
allows, and routed clean on the first draw (R7e). The flow of R8 carries
both changes.

What limits the hottest spot
----------------------------

.. figure:: r8_congestion.png

   The same map of R8, the layout of run G4


No placement brought the hottest GCell below 100% of what detailed routing
fills with ease. About 7% of the die lies above 100% in every trial, along
the SRAM pin edges. Each plane SRAM has its signal pins on one 46.8 um edge
on M4, and over that edge M1 to M4 are blocked except for the pins. The
repair on global routes then adds hold buffers at those pins, because the
SRAMs' typical views ask 50 ps of hold at every corner: R7a carried 5,758
hold buffers on the inputs of the eight plane SRAMs, against 86 on the ten
template and state SRAMs, and the peak after repair grew from 120% to 135%
there. The state SRAM spot is no longer among the hottest: over the state
SRAMs' old place M6 is 57 to 58% used in R8 and over their new place 39 to
48%.

Not run
-------

The drop estimates are the flow's own, not sign-off's; sign-off read the
drop of R8 in run G4. R7c and R7d were not estimated, and no trial was
signed off.
