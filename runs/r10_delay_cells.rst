R10: delay cells for hold repair
================================

Release 1.0 pads hold with buffers only, because the flow bars every ``*xp*``
cell and so also the kit's delay cells HB1xp67 to HB4xp67. Its routed layout
R8 holds 15,969 hold buffers, 4,882 of them inside longer chains. A delay
cell gives more delay per area at FF, where hold is tight, but slows down
more at SS and has a weak output edge. The kit's Liberty figures (RVT, 20 ps
input slew, 1.44 fF load, worse of rise and fall) are:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay FF / SS (ps)
     - Output slew at SS, 5.76 / 11.52 fF (ps)
     - Max capacitance (fF)
   * - HB1xp67
     - 0.058
     - 21.2 / 39.8
     - 128 / 249
     - 23.04
   * - HB2xp67
     - 0.073
     - 30.9 / 61.3
     - 130 / 251
     - 23.04
   * - HB3xp67
     - 0.088
     - 41.0 / 85.4
     - 133 / 253
     - 23.04
   * - HB4xp67
     - 0.102
     - 52.3 / 111.6
     - 137 / 256
     - 23.04
   * - BUFx2
     - 0.073
     - 18.2 / 33.0
     - 46 / 87
     - 92.16
   * - BUFx3
     - 0.088
     - 16.9 / 30.1
     - 33 / 60
     - 92.16

The LVT and SLVT delay cells give less delay at FF (HB4 42.8 and 37.0 ps), so
RVT gives the most delay per area and adds nothing to the SLVT share.
Standard cells and flops allow a transition of 320 ps, but the SRAM views
set a default maximum transition of 227 ps, a 5 fF input pin and a flat
50 ps hold. Near 11.5 fF an HB4's edge at SS passes the SRAMs' 227 ps.

The change
----------

Commit d36bd22 changes only the hold repair procedure ``repair_hold`` of the
flow. The RVT cells HB1 to HB4 are unbarred around ``repair_timing -hold``
and barred again right after, so setup repair and ``repair_design`` never
see them. After each hold repair any delay cell whose net exceeds 6 fF in any
scene is changed to a BUFx2 and hold is repaired again. At 6 fF an HB4's edge
at SS is about 141 ps, 62% of the SRAM limit. The hold repair keeps 40 ps of
setup slack on the paths that it pads. The repair inserted the same 4,142
cells for 4,281 failing endpoints with and without the delay cells, then
sized them, mostly to HB1. The stage logs of the run read:

.. code-block:: text

    hold: 3970 delay cells, 177 over 6.0 fF changed to BUFx2
    hold: 4681 delay cells, 511 over 6.0 fF changed to BUFx2

The first line is from the stage after the tree, the second from the route
stage. The bound is checked before legalization and on global-route loads,
so a few loads end slightly over it (6.22 fF after legalization, 6.62 fF
routed).

Runs
----

Both runs started from the same clock tree database and ran at 4 threads in
a build folder of their own, on the split-stage flow that precedes the
change. The trial baseline is that flow unchanged. The timing figures are the
last report of the routed repair as release 1.0 made it (run record R12
describes its faults), and the sign-off figures are ``signoff run
signoff/barbet_hdc.toml --only slack,electrical`` on the R10 layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (release 1.0)
     - trial baseline
     - R10 (delay cells)
   * - hold buffers added after the tree / at route / in the routed repair
     - 7,846 / 1,507 / 6,616
     - 8,040 / 1,224 / 6,518
     - 4,500 / 1,817 / 6,575
   * - hold buffers in all, their area (um2)
     - 15,969, not measured
     - 15,782, 1,236.4
     - 12,892, 925.1
   * - delay cells in the layout
     - 0
     - 0
     - 4,671 (HB1 3,192, HB2 639, HB3 703, HB4 137)
   * - hold buffers inside longer chains
     - 4,882
     - 4,862
     - 2,143
   * - standard cells
     - 90,035
     - 90,203
     - 87,374
   * - setup SS, hold SS / FF, last report of the routed repair (ps)
     - +19.9, +41.9 / +20.0
     - +38.7, +45.1 / +20.1
     - +35.5, +48.3 / +20.0
   * - worst slew at an SRAM input, SS (ps)
     - not measured
     - 187.3
     - 192.3
   * - sign-off setup SS, hold SS / TT / FF (ps)
     - +32.2, +33.8 / +30.5 / +18.2 (G4)
     - not run
     - +43.9, +45.4 / +31.6 / +18.1

On paths with a delay cell the routed layout reads, at SS, a delay-cell load
of 0.74 fF median, 5.81 fF at the 90th percentile and 6.62 fF at most, a
worst delay-cell output slew of 157.8 ps, a worst slew of 123.6 ps at a pin
that a delay cell drives, and a worst setup slack of 69.7 ps through a delay
cell. 1,434 delay cells drive SRAM inputs. The tightest hold at FF through a
delay cell is +21.4 ps. Sign-off's slack check passed 36 of 36 items and its
electrical check 13 of 13. Three of the items in its report:

.. code-block:: text

     "name": "hold/func/FF",
     "status": "pass",
     "text": "0.018123 ns (at least 0), plane3_data[0] to g_plane[3].u_plane_rx.g_row[1].g_slot[0].beat_value[0]$_DFF_P_/D"
     "name": "slew/func/SS",
     "status": "pass",
     "text": "0 pins over; worst _085760_/A2 0.2264 ns (at most 0.32)"
     "name": "capacitance/func/FF",
     "status": "pass",
     "text": "0 pins over; worst _106084_/Y 12.26 fF (at most 23.04)"

What failed
-----------

Without the 40 ps of setup slack (trial A) the routed setup at SS fell to
+14.7 ps, against +38.7 ps without delay cells, on a path from
``rst_core_n`` to ``u_resync.resync_valid`` through an HB1. With the bound,
the worst setup slack through a delay cell after the tree rose from 0.3 to
56.5 ps with the same counts and hold.

Delay cells in the routed repair were tried and dropped. The repair added
7,316 cells against 6,605, left loads up to 10.75 fF and slews up to
247.6 ps at SS, so the routed repair keeps them barred.

Not checked
-----------

The SRAM inputs' 227 ps transition limit is applied by neither the router's
check nor sign-off's electrical check, which both read against 320 ps, so
the SRAM input slew was measured apart in a session of the router (192.3 ps
at ``g_plane[2].u_plane_rx.u_buffer_high.u_macro/ce_in``, a pin that no
delay cell drives). Hold repair also sized up to 10 existing gates into delay
cells, which the load bound covers. Only the slack and electrical checks of
sign-off ran, and the second placement, power, IR drop, the scan shift and
equivalence were not run. The integrated layout of release 1.1 is recorded
in its own record (R13), which will be written later.
