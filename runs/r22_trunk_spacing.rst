R22: the held trunks kept clear of their neighbours
====================================================

Layout R21 routed the clock trunks alone first and then held them as fixed
metal, at their own width, while the other nets routed (run record R21). It
passed the routed-design check, but the signals then took the tracks right
beside the trunks: the trunk nets held up to 48% more wire capacitance than
on R20, insertion delay at SS rose by 5.2 and 8.5 ps, and the routed repair
padded 564 hold ends, which took the design to 80,245 standard cells, over
release 1.1's 80,174.

Fix
---

While the other nets route, each held trunk wire on M6 and M7 is copied as
a special wire one track pitch wider on each side (0.064 um), across the
layer's direction, so that no other net takes the track beside it. The via
stacks below M6 are held as they are. After the route the copies are
dropped and the trunks' own wires attached again, so the layout and the
checks see the trunks at their own width. Nothing else changed
(``make final`` at 8 threads, from the route stage; the stages up to the
scan order are those of R20 and R21).

Result
------

Layout figures are the flow's and ``make report-cells`` on R22. The
sign-off figures of R22 are those of run G20.

.. code-block:: text

    route: 13 trunk nets routed alone in 4 s, 0 violations
    route: detailed route of 84486 nets round the trunks in 134 s
    [INFO DRT-9903] check_drc: 0 violations.
    route: 0 antenna violations
    [INFO RSZ-0046] Found 295 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 185 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 30.603, total 0.000, hold slack 16.943, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RCX-0911] Round 2 kept: setup slack 30.603, total 0.000, hold slack 17.148, pins at or over limits 0.
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 0 joints, 0.000 um, counted as via landings

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
     - R22
   * - Standard cells of the design
     - 80,130
     - 80,245
     - 80,141
   * - Buffers of the routed repair
     - 175
     - 290
     - 186
   * - Tightest global-route area (same global route)
     - 118%
     - 118%
     - 118%
   * - Routing and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Trunk wire below M6, stack joints
     - 2 segments (0.119 um), 0
     - 0, 0
     - 0, 0
   * - ``clk_core`` insertion and skew at SS
     - 304.6, 51.7 ps
     - 309.8, 49.3 ps
     - 300.2, 51.3 ps
   * - ``clk_axi`` insertion and skew at SS
     - 294.3, 6.2 ps
     - 302.8, 5.9 ps
     - 289.3, 5.9 ps
   * - Routed repair, setup and hold at FF
     - +31.1, +17.1 ps
     - +33.0, +17.2 ps
     - +30.6, +17.1 ps

.. list-table:: Wire capacitance of the trunk nets at FF (fF), sign-off runs G18, G19 and G20
   :header-rows: 1

   * - Net
     - R20
     - R21
     - R22
   * - ``clk_core_trunk_root``
     - 19.74
     - 21.23
     - 19.38
   * - ``clk_core_trunk_south``
     - 17.68
     - 20.75
     - 17.05
   * - ``clk_core_trunk_west``
     - 16.46
     - 23.19
     - 15.55
   * - ``clk_core_trunk_corridor``
     - 21.23
     - 23.07
     - 20.04
   * - ``clk_core_trunk_delta``
     - 40.23
     - 47.96
     - 36.74
   * - ``clk_core_trunk_east``
     - 2.60
     - 2.98
     - 2.47
   * - ``clk_axi_trunk_root``
     - 8.97
     - 13.29
     - 9.06
   * - ``clk_axi_trunk_south``
     - 16.88
     - 20.14
     - 16.91
   * - ``clk_axi_trunk_west``
     - 17.60
     - 18.89
     - 16.57

The trunk nets hold no more wire capacitance than on R20, within 0.1 fF,
and up to 3.5 fF less. The routed repair padded 295 hold ends, against 270
on R20 and 564 on R21, and the design's 80,141 standard cells are within
release 1.1's 80,174. Sign-off run G20 reads hold at TT +23.7 ps, under the
+25 ps that the block keeps there (R20: +26.5 ps, R21: +27.9 ps); the worst
path at TT runs from the input ``plane3_last`` to
``g_plane[3].u_plane_rx.discard``. The flow times no typical corner, and
the routed repair pads at FF only.

R22s2, the same flow from the second global placement draw (``make
FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco``), routed with 0 routing and 0
antenna violations; its routed repair padded 32 hold ends with 33 buffers
and ended at +17.1 ps of hold at FF against its aim of 17 ps, with +30.8 ps
of setup, and the routed-design check on it read 0 trunk wire below M6 and
0 stack joints.

Not checked
-----------

R22s2 was neither signed off nor counted by ``make report-cells``. How far
a neighbour on the second track still couples was not measured apart from
the trunk nets' totals above.
