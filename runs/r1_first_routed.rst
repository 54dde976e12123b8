R1: first routed layout
=======================

Run C1 stopped in detailed routing because 16 of the 18 SRAMs sat with
their M4 pins between the M4 tracks. Every SRAM signal pin is on a 0.048 um
grid whose first centre is 0.060 um from the macro's edge, and the M4
tracks lie at y = 0.012 + k x 0.048 um, while rows step 0.27 um. Only one
row in eight therefore puts the pins on tracks, and a flipped SRAM needs a
row four away from one that fits upright. A count of the pins against the
track grid found exactly the 5,412 pins that the router named. The M5
straps were not the cause: the nearest pass 48 and 52 nm beside the west
column's pins and cover none.

The floorplan now places each SRAM on the first row from its planned one
where its pins fall on tracks, reading the track grid from the database.
The arrangement, the orientations and the core are unchanged. The plane
columns gain 1.8 um gaps between SRAMs, the corridor narrows from 53.9 to
51.0 um and the control strip from 20.2 to 16.4 um, below the 20 um that
the floorplan derivation asks for, which placement absorbed.

The flow then ran from synthesis to detailed routing in a build folder of
its own, on the RTL of commit 9f024f3 with the floorplan of commit
3f2d620.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Other
   * - detailed placement
     - +38.3
     - 0
     - -5.7 (ideal clocks)
     - 54.0% in the floorplan, 55.0% placed, 71,108 cells
   * - clock tree, repaired
     - -52.0
     - -5,277
     - +2.5 / +0.9
     - shift mode +4,529 setup
   * - detailed route, extracted
     - -44.6
     - -1,635
     - -5.2 / -13.6
     - 0 router violations, 0 antenna violations

Detailed routing converged in 41 s, the violations falling from 15,440
through 1,350 and 77 to 0 in its iterations, and the router's own check
then read 0. The extracted timing comes from a session of the router on the
routed database with the kit's extraction rules, not from the sign-off
command. The worst setup paths are the clock-gate enables in plane 1,
because the gates' clock pins arrive far earlier than the registers that
launch their enables. The clock tree still misses the insertion delay and
skew limits as in run C1 (``clk_core`` setup skew 303 ps).

The project's routed-design check (``make check-routed``) then read 0 on
all three counts: no trunk wire below M6 on the 12 trunk nets, no block
shape on a reserved M6 or M7 track over 91,967 nets, and no padded cell of
44,683 with a neighbour other than filler within one site (decap cells
count as filler, as the kit's LEF classes them). The clock report
(``make check-clocks``), with extracted wires, read:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core (20,022 sinks, 18 SRAMs)
     - 561.4 / 112.6
     - 405.9 / 83.8
     - 318.0 / 67.9
   * - clk_axi (115 sinks)
     - 484.3 / 18.5
     - 350.7 / 12.9
     - 274.7 / 9.6

Both clocks miss the 350 ps insertion limit at SS and ``clk_core`` misses
the 80 ps skew limit. The constraints set no slew limit on clock paths, so
no clock slew was read.

Not run: the GDS, the sign-off timing on this layout, and any ECO.
