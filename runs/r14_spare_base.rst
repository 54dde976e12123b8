R14: the base layout of release 1.2
===================================

Release 1.2 adds spare cells to the base layout and holds the SRAM inputs'
transition limit of 227 ps in the constraints of both modes. R14 is the flow
of commit f251527 at 8 threads, from synthesis. Each trial below (R14a to
R14g) is that flow at an earlier point of the work, also at 8 threads and
from synthesis, and each routed with no violation.

Spare cells
-----------

``flow/spares.tcl`` placed 133 full clusters and the four lane channel
clusters after global placement, with every register bin within 18 um of a
site. ``make report-cells`` reads on the routed layout:

.. code-block:: text

    spares 14_eco      1886 cells in 133 full and 4 lane channel clusters
    spares 14_eco      worst reach 21.8 um over 19433 registers outside the lane channels (u_delta.g_class\[6\].g_edit\[1\].low\[4\]$_DFF_P_), 0 beyond 25 um
    spares 14_eco      lane channels: 668 registers, worst reach 45.3 um to a channel cluster, 56.1 um to a full cluster

Every stage from the stitch to the routed repair printed its guard line,
such as:

.. code-block:: text

    spares: 14_eco holds 1886 spare cells as planned (133 AO32x1, 133 AOI21x1, 137 BUFx2, 137 HB1xp67, 270 INVx1, 270 NAND2x1, 270 NOR2x1, 133 OAI21x1, 133 SDFHx1, 137 TIELOx1, 133 XOR2x2)

``make test-check-spares`` removed, moved, resized and reconnected one spare
each on the placed layout, and clocked a spare flop behind a clock gate; the
guard failed on all five.

The first trial stopped at the scan stitch, because stripes cut on every
flop left one chain with 1,341 flops of the design. The stripes are now cut
on the design's flops, and each spare flop joins the chain of the nearest
one. A first placement of the clusters with a 12 um pin-edge band and an
8 um trunk keep-out left 1,104 registers of the plane corridor beyond the
planning reach, so the band is 6 um, half a lane channel, and the trunk
keep-out 5 um.

Transition limit
----------------

The timer takes a pin's default limit from the first library read, so the
SRAM views' own 227 ps never reached their pins, and ``set_max_transition``
accepts no pin. The constraints therefore set 227 ps on the design, which
holds every pin to it. Repaired against that limit throughout, the layout
grew by 8,300 cells:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Standard cells (of the design)
     - Router: setup SS, hold FF (ps)
   * - R14a
     - spares, limit in both modes
     - 8,066
     - 88,555 (86,669)
     - +34.3, +17.3
   * - R14b
     - hold repair under the cells' 320 ps
     - 5,737
     - 86,226 (84,340)
     - +33.1, +19.5
   * - R14c
     - global placement too
     - 6,390
     - 85,003 (83,117)
     - +36.6, +17.4
   * - R14d
     - slew repair too, then the pins left over 227 ps
     - 6,483
     - 85,261 (83,375)
     - +30.7, +17.0
   * - R14e
     - every repair
     - 4,390
     - 80,248 (78,362)
     - +32.8, +17.1

In R14a the placer's repair added 12,030 buffers on its rough wire
estimates, against 7,625 under 320 ps, and hold repair after the tree
placed 3,204 hold cells. From the same placement, two probes placed 2,304
with no limit in the layout's constraints and 2,311 with hold repair alone
under 320 ps, and neither left a pin over 227 ps. R14d still added 2,404
buffers at detailed placement, which came from the setup repair there: run
under 320 ps on R14d's stitched layout, it left 7,438 repair buffers
against 9,856, with no pin over 227 ps. A timing-only sign-off run on R14d's
final DEF passed its electrical check with the limit, 13 of 13 items.

The die
-------

Synthesis reads the functional constraints too. With the limit it gave
63,600 cells of 14 um2 more area than release 1.1's 63,873, and the
floorplan, which sizes the core from that area at 54%, widened the die by
three sites to 305.748 um and 68,518 um2, past the outline goal of
68,500 um2. Two answers were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Standard cells (of the design)
     - Router: setup SS, hold FF (ps)
   * - R14f
     - synthesis without the limit (release 1.1's netlist, byte for byte)
     - 6,433
     - 83,103 (81,217)
     - +25.2, +18.8
   * - R14g
     - synthesis with the limit, release 1.1's core kept
     - 6,922
     - 82,881 (80,995)
     - +49.5, +17.8

Setup at +25.2 ps on the router's timing is too close to the +30 ps that
the block keeps at sign-off, so the floorplan keeps release 1.1's core of
303.426 by 221.940 um for any netlist that fills it to within half a point
of 54% (54.0% here), and synthesis keeps the limit.

Hold on the global routes
-------------------------

In R14g detailed routing left hold at +5.4 ps at FF after the 15 ps of
padding on the global routes, and the routed repair, which may use buffers
only, added 2,894 of them (1,271 on scan inputs, 970 on SRAM inputs). With
20 ps of padding there, where the delay cells are still allowed, detailed
routing left +7.7 ps, and the routed repair added 128:

.. code-block:: text

    table hold buffer . . . . . . . . . . +2598 +2320 +128 5046
    PASS cells: 81006 standard cells of 14_eco classified, 79120 of the design and 1886 spare cells
    congestion: router: Tightest area (104.9, 85.5) (107.2, 87.8) um: 119% of what detailed routing can fill; 7.4% of the die is above 100%.
    eco: func_ss   setup WNS     49.9 TNS        0.0  hold WNS     41.3 TNS        0.0
    eco: func_ff   setup WNS    211.0 TNS        0.0  hold WNS     17.1 TNS        0.0

That layout is R14. Its global-route usage by layer is in
``runs/r14_congestion.png`` and its spare clusters in ``runs/r14_spares.png``. Each repairing stage ended with no pin over 227 ps: none
after detailed placement and after the tree, 11 on the global routes,
repaired to none.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 1.1)
     - R14
   * - standard cells of the design
     - 80,174
     - 79,120
   * - hold buffers, after the tree and routed
     - 2,053 and 5,957
     - 2,598 and 5,046
   * - placement repair buffers
     - 6,913
     - 6,961
   * - setup repair cells
     - 683
     - 982
   * - hottest global-route area
     - 119%
     - 119%

A whole sign-off run on R14g was stopped once R14 had been routed.

Second placement
----------------

R14s2 is the flow of commit f251527 with ``FLOW_PLACE_SEED=2``, at 8
threads, in a build folder of its own. It routed with no violation and no
antenna violation, and ``make check-routed`` passed with 0 trunk wire
segments (2 stack joints, 0.090 um), 0 shapes on reserved tracks and 0
missing padding. The routed repair started at +7.5 ps at FF and ended at
the hold it aims at:

.. code-block:: text

    routed: func_ff   setup WNS    188.3 TNS        0.0  hold WNS      7.5 TNS        0.0
    eco: func_ss   setup WNS     31.2 TNS        0.0  hold WNS     40.9 TNS        0.0
    eco: func_ff   setup WNS    197.9 TNS        0.0  hold WNS     19.6 TNS        0.0
    PASS cells: 82530 standard cells of 14_eco classified, 80644 of the design and 1886 spare cells

It holds 6,743 hold buffers, and its hottest global-route area is 120%. Its
spares reach every register outside the lane channels within 20.8 um.

Not checked
-----------

The trials were judged at the routed stage; only R14d had a timing-only
sign-off run. Why the setup repair under 227 ps adds buffers that the
left-over repair does not need was not traced inside the repair. Each
change was judged on one placement draw, and draws differ by some hundreds
of hold buffers.
