R8: trunk pins without wire, and a second placement
====================================================

The routed-design check took every trunk shape within 0.5 um of a pin as
that pin's via stack, a window widened after R6 showed a 0.3 um M4 wire at
a trunk pin. The check now sorts the trunk's shapes below M6 into via
landing shapes and wire segments of any length, with count and length by
layer, and fails on any wire segment. A joint between the pads of two vias
of a stack, no longer than the track pitch of the layer above, counts with
the stack and is listed apart, because ASAP7's M2, M4 and M6 grids
(0.036 to 0.039, 0.048 and 0.064 um) seldom let a stack stand straight.
Before the joint rule was added, the split check found 8 wire segments
(0.663 um) on R6. The check as it now stands reads on the routed database of
R6:

.. code-block:: text

    count trunk-wire-segments-M4: 6 segments, 0.564 um
    count trunk-wire-segments: 6 segments, 0.564 um below M6
    count trunk-stack-joints: 2 joints, 0.099 um, counted as via landings
    FAIL trunk-layers: 6 trunk wire segments below M6 or stacks that reach no pin
      clk_axi_trunk_root wire M4 (62.448 7.872) (62.733 7.896) 0.261 um, nearest pin clk_axi_trunk_buffer_south/A

Of the 8, seven came from M5 tracks closed by the kit's wide-metal spacing (0.072 um)
to a 0.12 um strap beside the pin. The trunk stage now keeps every trunk and
tap buffer pin clear of the straps by that spacing, one track pitch and
half a wire; rerun from the trunk stage of R6, the check read no wire
segment.

Jogs at the trunk pins
----------------------

On the first layout of the new floorplan and grid (R8a) the check found two
wire segments on M5, of 0.092 and 0.100 um, at the inputs of
``clk_core_trunk_buffer_east`` and ``clk_core_tap_buffer_egress_south``.
Over the first input pin lay two free M6 tracks: the buffer's own output
net took one and a signal the other, so the trunk came in on the track
below the pin and jogged up on M5. Over the second, the trunk ran 31 um on
the track just above the pin and dropped by a jog on M5 rather than change
track through M7. Half of the rows leave only two free M6 tracks over a
BUFx16f input pin, because every fourth track is reserved.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routing
     - Trunk wire below M6
     - Setup, hold SS / FF after the routed repair (ps)
   * - R8a
     - strap keep-outs only
     - 0 violations
     - 2 segments on M5, 0.192 um
     - +39.0, +42.5 / +20.0
   * - R8b
     - trunk nets first by a length bound
     - same routes as R8a
     - as R8a
     - as R8a
   * - R8c
     - obstructions on M3 and M5 above and below each trunk pin
     - 28 violations (24 between the obstructions and M5 straps)
     - stopped
     - stopped
   * - R8d
     - the same, as wide as the pin and clear of straps
     - 0 violations
     - 14 segments, 1.433 um, mostly on M4
     - +38.7, +42.7 / +20.0
   * - R8e
     - vias up to M5 inside their pins where they can
     - 0 violations
     - 1 segment on M5, 0.092 um
     - +38.5, +36.3 / +20.0
   * - R8f
     - R8e with the trunk nets routed first
     - same routes as R8e
     - as R8e
     - as R8e
   * - R8g
     - R8f with trunk and tap buffers in rows that leave three free M6
       tracks over each trunk pin, within four rows
     - 0 violations
     - 0 segments, 2 joints on M3 (0.078 um); one buffer found no place
     - +31.1, +38.0 / +20.0
   * - R8
     - R8g searching eight rows and 200 sites
     - 0 violations, 46 s
     - 0 segments, 2 joints on M3 (0.084 um)
     - +19.9, +41.9 / +20.0

R8c and R8d show that an obstruction only moves the jog: the router counts
an obstruction's spacing to a strap as a violation, and with clipped boxes
it jogged on M4 instead. The layout R8 keeps R8e to R8 and none of the
obstructions. Its routed-design check reads:

.. code-block:: text

    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 2 joints, 0.084 um, counted as via landings
      clk_core_trunk_corridor joint M3 (128.592 110.691) (128.610 110.754) 0.045 um, nearest pin clk_core_trunk_buffer_east/A
      clk_core_trunk_delta joint M3 (280.188 167.667) (280.206 167.724) 0.039 um, nearest pin clk_core_tap_buffer_egress_north/A
    PASS trunk-layers: 0 trunk wire segments below M6 or stacks that reach no pin

Setup after the routed repair fell from +39.0 to +19.9 ps as the trunk and
tap buffers moved by up to eight rows; sign-off run G4 read the layout.

A second placement
------------------

R8s2 is R8 with the global placement drawn with seed 2 (``make
FLOW_PLACE_SEED=2 eco``), the flow otherwise the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R8s2
   * - hottest first global route
     - 118% at (223.4, 60.4)
     - 119% at (224.6, 67.3)
   * - hottest after the repair on global routes
     - none reported
     - 137% at (104.9, 115.1)
   * - detailed route
     - 46 s, 0 violations
     - 85 s, 0 violations
   * - setup, hold SS / FF after the routed repair (ps)
     - +19.9, +41.9 / +20.0
     - +16.7, +28.2 / +10.8
   * - trunk wire below M6
     - 0
     - 1 segment on M3, 0.051 um, at ``clk_core_trunk_buffer_south/A``

Detailed routing ended clean on both draws. On R8s2 the routed repair kept
its first round and undid the second, which won too little, so hold at FF
ended at +10.8 ps, short of the 20 ps in hand that the repair aims at. Its
one trunk segment is a joint of 0.051 um on M3 between two vias, 3 nm longer
than the M4 pitch that the check allows, so it counts as wire. R8s2 was not
signed off.

The hottest spots of both draws lie at SRAM pin edges, as run record R7
explains. None is at the state SRAMs.

Not run
-------

The joint rule was set after R8g, from its two M3 joints; the check's bad
cases, a 0.096 um M4 jog and an M3 wire away from any pin, still fail it.
R8a to R8g and R8s2 were not signed off.
