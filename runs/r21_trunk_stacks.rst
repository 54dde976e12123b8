R21: the clock trunks routed alone first
========================================

Layout R20 (RTL of commit ab8ca2f) failed the project's routed-design check
on two trunk wire segments below M6, both steps inside the via stacks from
the M6 trunk down to a trunk buffer pin:

.. code-block:: text

    clk_core_trunk_corridor wire M3 (190.260 110.880) (190.278 110.949) 0.051 um, nearest pin clk_core_trunk_buffer_delta/A
    clk_axi_trunk_west wire M5 (56.208 107.136) (56.232 107.228) 0.068 um, nearest pin clk_axi_trunk_buffer_west/Y

R20s2 had one more such step (0.054 um). The check allows a joint in a
stack no longer than the track pitch of the layer above (0.048 um on M4,
0.064 um on M6) and counts anything longer as trunk wire.

Cause
-----

A probe of R20's routed database listed every wire within 0.15 um across
and 0.1 um along each of the 30 trunk pins. At
``clk_core_trunk_buffer_delta/A`` four signal nets ran on M2 over the pin, among them ``net13147`` on the M2 track at
y = 110.925 um, and ``_044526_`` ran on the M4 track at 110.892 um. The
trunk landed on the M6 track at 110.928 um; with those two tracks taken
its M3-to-M4 via went to the M4 track at 110.940 um and its M2 via stayed
at 110.889 um, a step of 0.051 um on M3. At
``clk_axi_trunk_buffer_west/Y`` the trunk of the same buffer's input,
``clk_axi_trunk_south``, passed over the output pin on the M6 track at
107.088 um, and the output's trunk landed two tracks up, at 107.216 um,
above the pin, by 0.068 um on M5. So the trunks were routed with the
signals in one detailed route, as the nets that give way last, and gave
way on the tracks over their own pins.

Fix
---

The detailed route of ``flow/route.tcl`` now runs twice. The 13 trunk nets
(the clock port nets and the nets named ``<clock>_trunk_<node>``) are routed
first while every other net is held as a special net, which the router
leaves alone, so every track over the trunk pins is free. Then the trunk
nets are held as special wires, fixed metal, while the other nets route
round them, and their wires are attached again. The global guides are
written before the first route and read back for the second, since the
detailed route drops them. Nothing else changed: the stages up to the scan
order, the global route and its repairs, and the routed repair are those of
R20 (``make final`` at 8 threads).

A first try kept the tracks free by routing obstructions in a ring round a
stack laid out for each pin, on M2 to M5. It did not close: the rings broke
the spacing to the M2 rails and the M5 straps (123 to 129 violations after
the route, on the placed databases of R20 and R20s2), and the router
entered some pins through a ring. It was dropped.

Trials
------

The new route stage ran on the placed databases of R20 and of R20s2 (route
stage only, 8 and 6 threads): both routed with 0 routing and 0 antenna
violations, the trunks alone in 6 s each, and the routed-design check on
the routed databases read 0 trunk shapes below M6 and 0 stack joints.

Result
------

Layout figures are the flow's and ``make report-cells`` on R21. The
sign-off figures of R21 are those of run G19.

.. code-block:: text

    route: 13 trunk nets routed alone in 5 s, 0 violations
    route: detailed route of 84486 nets round the trunks in 146 s
    [INFO DRT-9903] check_drc: 0 violations.
    route: 0 antenna violations
    [INFO RSZ-0046] Found 564 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 285 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 32.980, total 0.000, hold slack 16.052, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO RCX-0911] Round 2 kept: setup slack 32.980, total 0.000, hold slack 17.218, pins at or over limits 0.
    PASS cells: 82131 standard cells of 14_eco classified, 80245 of the design and 1886 spare cells
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 0 joints, 0.000 um, counted as via landings

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Standard cells of the design
     - 80,130
     - 80,245
   * - Hold buffers
     - 4,859
     - 4,974
   * - Buffers of the routed repair
     - 175
     - 290
   * - Tightest global-route area
     - 118%
     - 118% (same global route)
   * - Routing and antenna violations
     - 0, 0
     - 0, 0
   * - Trunk wire below M6, stack joints
     - 2 segments (0.119 um), 0
     - 0, 0
   * - Spare cells, worst reach
     - 1,886, 20.8 um
     - 1,886, 20.8 um
   * - ``clk_core`` insertion and skew at SS
     - 304.6, 51.7 ps
     - 309.8, 49.3 ps
   * - ``clk_axi`` insertion and skew at SS
     - 294.3, 6.2 ps
     - 302.8, 5.9 ps
   * - Routed repair, setup and hold at FF
     - +31.1, +17.1 ps
     - +33.0, +17.2 ps

The routed repair found 564 hold ends to pad on R21 against 270 on R20, so
the design has 115 more standard cells, 71 over release 1.1's 80,174.
Insertion delay at SS rose by 5.2 ps for ``clk_core`` and 8.5 ps for
``clk_axi``. The trunk wires are as long as on R20, within 0.4 um a net
(final DEFs of R20 and R21), but the trunk nets hold more wire capacitance
in sign-off's FF extraction, since the signals now route at the least
spacing beside a trunk held at its own width:

.. list-table:: Wire capacitance of the trunk nets at FF (fF), sign-off runs G18 and G19
   :header-rows: 1

   * - Net
     - R20
     - R21
   * - ``clk_core_trunk_root``
     - 19.74
     - 21.23
   * - ``clk_core_trunk_south``
     - 17.68
     - 20.75
   * - ``clk_core_trunk_west``
     - 16.46
     - 23.19
   * - ``clk_core_trunk_corridor``
     - 21.23
     - 23.07
   * - ``clk_core_trunk_delta``
     - 40.23
     - 47.96
   * - ``clk_core_trunk_east``
     - 2.60
     - 2.98
   * - ``clk_axi_trunk_root``
     - 8.97
     - 13.29
   * - ``clk_axi_trunk_south``
     - 16.88
     - 20.14
   * - ``clk_axi_trunk_west``
     - 17.60
     - 18.89

The tap nets below them changed by less than 0.4 fF. This is the cause
that layout R22 mends (run record R22).

R21s2, the same flow from the second global placement draw (``make
FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco``), routed with 0 routing and 0
antenna violations; its routed repair padded 110 hold ends and ended at
+17.1 ps of hold at FF against its aim of 17 ps, with +30.8 ps of setup, and
the routed-design check on it read 0 trunk wire below M6 and 0 stack joints.

Not checked
-----------

R21s2 was neither signed off nor counted by ``make report-cells``.
