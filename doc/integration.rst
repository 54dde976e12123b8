==============================
Barbet-HDC integration notes
==============================

Barbet-HDC is delivered as one hard macro, ``barbet_hdc``, for each of the
eight egress slices of the chip. Its ports and registers are given in the
Barbet-HDC interface document and its function in the Barbet-HDC
specification. Layout figures are those of the
routed layout of run R23 and of sign-off run G21, which was made on it.


Placement and pins
==================

The block is a rectangle of 305.586 by 224.100 um. Data flows west to east.
The planes and the resync port are on the west edge, the egress bus on the
east edge, AXI4-Lite on the north edge, and the resets and scan ports on the
south edge near the southwest corner, where both clocks enter. The table
gives each group of pins in block coordinates, with the origin at the
southwest corner. Within a plane the pins run from south to north as
``planeN_valid``, ``planeN_ready``, ``planeN_data`` bits 0 to 127 and
``planeN_last``. The AXI pins run from west to east in the order of the
port table of the interface document, each bus from bit 0.

.. list-table:: Pins
   :header-rows: 1
   :widths: 34 10 8 48

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``clk_core``, ``clk_axi``
     - west
     - M6
     - y = 2.192 and 2.704
   * - ``plane0_*``
     - west
     - M4
     - y = 15.660 to 61.596
   * - ``plane1_*``
     - west
     - M4
     - y = 62.604 to 108.540
   * - ``plane2_*``
     - west
     - M4
     - y = 109.596 to 155.532
   * - ``plane3_*``
     - west
     - M4
     - y = 156.588 to 202.524
   * - ``resync_*``
     - west
     - M4
     - y = 204.060 to 212.028
   * - ``egress_data[0]`` to ``egress_data[1023]``
     - east
     - M4
     - y = 2.124 to 219.660, in bit order from the south
   * - ``egress_valid``, ``egress_ready``, ``egress_first``,
       ``egress_last``, ``egress_empty[0]`` to ``egress_empty[6]``
     - east
     - M4
     - y = 219.888 to 222.012, in this order
   * - ``axi_*``
     - north
     - M5
     - x = 11.100 to 137.580
   * - ``rst_core_n``, ``rst_axi_n``
     - south
     - M5
     - x = 2.124 and 3.372
   * - ``scan_en``
     - south
     - M5
     - x = 4.620
   * - ``scan_in[0]`` to ``scan_in[15]``
     - south
     - M5
     - x = 5.868 to 24.444
   * - ``scan_out[0]`` to ``scan_out[15]``
     - south
     - M5
     - x = 25.692 to 44.316
   * - ``VDD``, ``VSS``
     - top
     - M9
     - Straps over the whole block (see Power)

Each signal pin is a minimum-width stub on the outline, on a track of its
layer. Sign-off timed the ports with a ``BUFx4_ASAP7_75t_R`` driving each
input and a load of 4 fF on each output, against the budgets given in the
interface document (Ports).

Orientation
-----------

Place the block in R0 only. With this outline and the kit's track
offsets, no origin of a mirrored or rotated block puts both its pins (M4
and M5, pitch 0.048 um) and its M6 and M7 tracks (pitch 0.064 um) on the
chip's tracks, and the kit requires wires in a layer's preferred direction
to lie on its tracks. A mirror would also move the clock pins away from the
corner where the chip's clock spine ends, and the power straps away from
the bump positions that the IR drop was judged with (see Power).

Placement grid
--------------

Put the origin on a multiple of 0.192 um in x and y, the least common
multiple of the two pitches. Your tracks then fall on the block's, the
reserved ones included, provided that they start at the kit's offsets from
the chip's origin (0.012 um on M4 and M5, 0.016 um on M6 and M7). If every
slice is placed on a multiple of 0.768 um, the reserved tracks of all
slices lie on the same chip tracks, and one chip wire can then cross
several slices on one track.

Halo
----

The block asks for no halo. Its cells and rails stay 1.08 um (four rows)
inside the outline, and only the pins reach the outline. The abstract
obstructs M1 to M3 up to the outline, though, and your cells must keep the
kit's spacing of those layers from it. Leave the M4 tracks in
front of the west and east pins and the M5 tracks in front of the north and
south pins free for their connections. No halo has been checked at chip
level (see What was not checked).


Routing over the block
======================

Chip wires cross the block only on its reserved tracks. Every fourth M6 and
M7 track, counted from the kit's first track, holds no block metal. The
other M6 and M7 tracks carry block signals and the clock trunk.

.. list-table:: Reserved tracks in block coordinates
   :header-rows: 1
   :widths: 12 16 48 24

   * - Layer
     - Direction
     - Track centres (um)
     - Count
   * - M6
     - horizontal
     - y = 0.016 + 0.256j, j = 0 to 875
     - 876
   * - M7
     - vertical
     - x = 0.016 + 0.256j, j = 0 to 1,193
     - 1,194

The LEF abstract leaves a band of 0.096 um open around each reserved track.
Route only wires of the kit's default width (0.032 um) there, because the
band holds one such wire with the kit's spacing to the block metal on
either side. The abstract obstructs the rest of M6 and M7, the whole of M1
to M3 and M8, M4 and M5 apart from the pins, and M9 apart from the power
straps.


Clocks
======

``clk_core`` (909 ps) and ``clk_axi`` (1818 ps) enter on M6 at the south end
of the west edge, where the chip's clock spine ends, each on the track midway
between two reserved ones. ``clk_axi`` is ``clk_core`` divided by two outside
the block, and the two must arrive edge-aligned at the pins, because the block
times the paths between them as synchronous and balances its ``clk_axi`` tree
to ``clk_core`` from the pins inward. Any skew between the two clocks at the
pins adds to the block's own skew between the domains.

The paths between the two clocks are timed with both clocks ideal at the
pins, and the delivered Liberty models hold only boundary arcs, so chip
timing with those models cannot see a miss that such skew causes. The
worst register paths between the clocks set what the block tolerates.
``clk_axi`` may arrive up to 24.6 ps later than ``clk_core`` at the pins,
which the hold of the paths from ``clk_core`` to ``clk_axi`` at FF sets,
and up to 37.6 ps earlier, which the hold of the paths from ``clk_axi`` to
``clk_core`` at FF sets. The setup slack of those paths, 531.7 ps from
``clk_core`` and 281.8 ps from ``clk_axi`` at SS, is far larger. Balance
the two clocks within that window, or time those paths flat with the
delivered netlist and SPEF.

.. list-table:: Worst slack of the register paths between the clocks (read-back of sign-off run G21, mode func)
   :header-rows: 1

   * - From, to
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at TT (ps)
     - Hold at FF (ps)
   * - ``clk_core``, ``clk_axi``
     - 531.7
     - 82.3
     - 48.6
     - 24.6
   * - ``clk_axi``, ``clk_core``
     - 281.8
     - 103.3
     - 61.9
     - 37.6

``make check-readback`` prints these slacks for each mode and corner.

Inside the block, a trunk on M6 and M7 carries both clocks from the corner to
the taps of the clock trees. Insertion delay must be at most 350 ps and skew
at most 80 ps at SS. The project's clock check in run G21 read 300.2 ps and
51.3 ps for ``clk_core`` and 289.3 ps and 5.9 ps for ``clk_axi``. The
``clk_core`` sinks include the 133 spare flops.

The port budgets count from the mean clock arrival at the block's registers.
Balance your clocks so that the registers on the other side of each port see
their edge at that time, which is the latency below after the edge reaches
the block's clock pins.

.. list-table:: Mean clock arrival at the registers after the clock pins (sign-off run G21)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 268
     - 215
     - 188
   * - ``clk_axi``
     - 279
     - 223
     - 195

In ``shift`` both clocks run at 100 MHz (see Scan).


Power
=====

The block's grid has M1 and M2 rails, M5 straps at 2.048 um and a mesh of
M8 straps at 9.216 um and M9 straps at 12.8 um for each rail. Its M9 straps are the block's ``VDD`` and ``VSS`` pins, and the abstract
obstructs M8 and the rest of M9, so your bumps must land on these straps
directly. The straps run north to south over the whole block, and a
``VDD`` and a ``VSS`` strap alternate every 6.4 um.

.. list-table:: M9 straps in block coordinates
   :header-rows: 1
   :widths: 10 40 12 12 26

   * - Rail
     - Strap centres (um)
     - Width (um)
     - Pitch (um)
     - Length (um)
   * - ``VDD``
     - x = 12.8 + 12.8k, k = 0 to 22 (23 straps)
     - 1.6
     - 12.8
     - y = 1.071 to 223.029
   * - ``VSS``
     - x = 6.4 + 12.8k, k = 0 to 23 (24 straps)
     - 1.6
     - 12.8
     - y = 1.071 to 223.029

Each rail is fed from your bumps above the block, 50 um apart, with pads of
16 um. The IR analysis took the bumps of the two rails interleaved half a
pitch apart in both directions, with the field starting half a pitch from
the block's southwest corner.

.. list-table:: Bumps assumed by the IR analysis
   :header-rows: 1
   :widths: 10 46 14 30

   * - Rail
     - Bump centres (um)
     - Bumps
     - Source points
   * - ``VDD``
     - x = 25 + 50i, y = 25 + 50j, i = 0 to 5, j = 0 to 3
     - 24
     - 160
   * - ``VSS``
     - x = 50 + 50i, y = 50 + 50j, i = 0 to 4, j = 0 to 3
     - 20
     - 120

Each bump was given as source points every 4 um along each strap of its rail
under its pad, and the analysis held those points at the ideal supply. A
16 um pad covers at least one strap of its rail wherever it lands, because
the straps of one rail are 12.8 um apart. With other bump positions,
though, the drop must be measured again. A bump whose pad would reach past
the block's edge is not counted, so the ``VSS`` column at x = 300 um is left
out. ``make check-bumps`` holds the sign-off configuration to these points.

The block's static drop, from those source points to its cells, is 1.995%
on ``VDD`` (14.0 mV) and 2.045% on ``VSS`` (14.3 mV) at the typical corner
(0.7 V) in sign-off run G21, against the specification's limit of 3%
(21 mV) per rail. The block was given the whole 3% because it is fed from
the bumps directly. The drop in your package, bumps and grid up to the
source points adds to the block's. Count these figures as the block's share
of your IR budget and plan your drop on top of them.

The figures are estimates, because the SRAM power rests on typical-only
views and on the specification's figures of 3, 2.5 and 1 mW for each
256x128, 64x256 and 256x32 macro. Both rails leave about a third of the
limit.

The block draws 143.8 mW in the workload run at TT, 108.2 mW of it in the
SRAMs, 10.6 mW in the clock network and 0.18 mW in the spare cells
(estimate, sign-off run G21).


Resets
======

Both resets are synchronous and active low, and each is timed as an input
of its own clock (see the interface document, Ports). Drive each from a
register of its own clock, and keep both clocks running while either reset
is asserted, because each domain also samples the other's reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 24 20 56

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_core_n``
     - ``clk_core``
     - 8 ``clk_core`` cycles
   * - ``rst_axi_n``
     - ``clk_axi``
     - 4 ``clk_axi`` cycles (8 ``clk_core`` cycles)

At power-up, assert both resets for at least these lengths. They may be
asserted together or apart and released in either order, and either may
later be pulsed alone. The AXI master must be reset together with
``rst_axi_n``, because an access outstanding at that reset gets no response.

A core reset does not clear the SRAMs or the edit table. After it, all
contexts are out of sync and ``CLASS_VALID``, ``HOLD``, ``SKEW_TIMEOUT``,
``RESYNC_INTERVAL`` and the counters are at their reset values. Contexts
come back by resync requests and refresh cells without software, but no
normal cell is edited and sent until software sets ``CLASS_VALID`` again.


Hand-off views
==============

``make final`` writes the GDS, the DEF and the netlist of the routed block
into ``build/flow``, and ``make views`` writes the abstract, the timing
models, the extractions and the constraints into ``build/flow/views``. Each
view is checked as it is written, and the build stops on any failed check.

.. list-table::
   :header-rows: 1
   :widths: 24 11 13 13 39

   * - File
     - Target
     - Mode
     - Corner
     - Estimates
   * - ``final.gds``
     - ``make final``
     - any
     - any
     - None. The three SRAM masters (``fakeram7_64x256`` 8 times,
       ``fakeram_256x128`` 8 times, ``fakeram7_256x32`` twice) are empty
       cell references, because the kit has no SRAM layout. You must fill
       them from your own SRAM layouts before DRC and LVS of the chip.
   * - ``final.def``
     - ``make final``
     - any
     - any
     - None
   * - ``final.v``
     - ``make final``
     - any
     - any
     - None. The netlist has the scan chains stitched and no taps, fill or
       decaps.
   * - ``barbet_hdc.lef``
     - ``make views``
     - any
     - any
     - None. SIZE is the die (305.586 by 224.1 um). The pins are on M4 on
       the west and east edges, on M5 on the north and south edges and on M6
       for both clocks, VDD and VSS are on M9, and M1 to M9 are obstructed
       with every reserved M6 and M7 track left open.
   * - ``barbet_hdc_MODE_CORNER.lib``
     - ``make views``
     - ``func``, ``shift``
     - SS, TT, FF
     - Every arc whose path passes through an SRAM, because the SRAMs have
       a typical view only. The cell's area is the die's (68,481.8 um2).
   * - ``barbet_hdc_CORNER.spef``
     - ``make views``
     - any
     - SS, TT, FF
     - None. ASAP7 has one set of extraction rules, so the three files
       hold the same wires.
   * - ``barbet_hdc_MODE_CORNER.sdc``
     - ``make views``
     - ``func``, ``shift``
     - SS, TT, FF
     - None. The port drivers are included (see below).

The timing models are written from the mode's constraints without the port
drivers, so your own drivers and loads apply at the chip. Each model is
written in a session with its corner alone loaded. The writer gives the
cell the sum of the placed cells' areas, so the flow sets the area to the
die's afterwards and says so in a comment at the head of each model. Any
figure that passes through an SRAM, such as a port path through an SRAM or
the power, is an estimate.

The extractions are made from the final DEF by the same extractor, rules
and settings that sign-off uses. On the layout of run R23 each holds the
213.8 pF of wire capacitance that sign-off run G21 extracted.

The constraint views hold the constraints of each mode as the block was
timed at each corner. They contain a ``set_driving_cell`` line for every
input, clocks included, naming ``BUFx4_ASAP7_75t_R`` of the kit. These
drivers are the block's budget assumption, not part of the interface, so you
can keep them to repeat the block's timing and replace them with your own
drivers at the chip. The port budgets count from the clock arrival at one
register of each clock (``-reference_pin``), chosen near the mean arrival at
that corner, so you must time each corner with its own view. The clock
latency that the chip's clocks must be balanced by is given under Clocks.

Reading the views back
----------------------

``make check-readback`` reads each mode and corner into a plain OpenSTA
session with the kit's cell views of that corner and the SRAMs' typical
views, the final netlist, that corner's SPEF and the constraint view of that
mode and corner, with no script of the flow. It compares the worst setup and
hold slack with the sign-off report named by ``SIGNOFF_REPORT``
(``build/signoff/report.json`` unless given) and fails beyond 5 ps. It also
fails when a constraint view reads a script or names a path in the sign-off
installation or the checkout, and when a model's pins differ from the
abstract's in name, direction or bus width.

On the layout of run R23, against sign-off run G21, the read-back gave these
slacks in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, read back
     - Setup, G21
     - Hold, read back
     - Hold, G21
   * - ``func``
     - SS
     - 31.30
     - 31.30
     - 38.18
     - 38.16
   * - ``func``
     - TT
     - 139.02
     - 139.05
     - 26.22
     - 26.20
   * - ``func``
     - FF
     - 189.03
     - 189.16
     - 16.18
     - 16.28
   * - ``shift``
     - SS
     - 4235.13
     - 4235.16
     - 38.18
     - 38.16
   * - ``shift``
     - TT
     - 4787.27
     - 4787.30
     - 26.22
     - 26.20
   * - ``shift``
     - FF
     - 5082.58
     - 5082.70
     - 16.18
     - 16.28

Every figure agrees within 0.13 ps. The constraint view and sign-off can
choose different registers near the mean clock arrival as the reference of
the port budgets, which moves the slack of port paths (R20 read back within
0.6 ps, R21 within 1.4 ps, R22 within 0.2 ps, and release 1.1's layout R13 within 1.7 ps).
On the layout of run R6, where the worst paths were read in full, none of
them passed through an SRAM, and the timer reported 50 drivers without parasitics: 46 unloaded carry outputs
of adder cells and the inputs ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``,
which drive nothing. Those paths were not read again on later layouts.


Egress receiver
===============

Each cell starts with a beat that has ``egress_first`` high. A receiver that
sees ``egress_first`` while it holds an open cell must discard the open cell.
This happens only after a core reset cut a cell between its two beats, and
it matters to a receiver that keeps running through ``rst_core_n``. The
receiver must also accept gaps in ``egress_valid`` between the beats of one
cell, and ``egress_valid`` falling without a transfer when ``rst_core_n`` is
asserted. The fabric must accept the same of ``resync_valid``.


Software sequences
==================

The slave serves writes in the order issued and answers each one after it has
taken effect, so you can issue the writes of a sequence back to back. You
must still check every response. A SLVERR means that a core reset cut the
access, whose outcome is then unknown, or that a ``STATE`` write or lane
commit found its context not held. Either way the sequence must be started
again from its first step.

After a core reset
------------------

You learn of a core reset from a SLVERR or by reading ``CLASS_VALID`` and
``HOLD``, which it clears.

1. Write ``SKEW_TIMEOUT`` and ``RESYNC_INTERVAL`` if the reset values (16 and
   64 cycles) do not suit.
2. After power-up only, write ``EDIT[k][e]`` for each class k in use and e
   from 0 to E-1. The entries survive later core resets.
3. Write ``CLASS_VALID`` with the bits of the classes in use.

Installing a template
---------------------

To load context c from software instead of waiting for a refresh cell:

1. Write ``HOLD`` with bit 31 set and c in bits 8:0. Later cells of c,
   refresh cells included, are dropped as DROP_HELD and send no request.
2. Write ``STATE[c]`` with the sequence that the next cell of c will carry,
   the header length, the format class and the flags.
3. For each lane l from 0 to 3, write ``TEMPLATE[c][l][0]``, ``[1]``, ``[2]``
   and then ``[3]``. The write of word 3 commits the lane.
4. Write ``HOLD`` with bit 31 clear. Context c is now in sync, and its next
   cell is checked against the state word written in step 2.

Only one context can be held at a time. Step 1 takes c out of sync, and a
``STATE`` write or lane commit to a context that is not held ends with SLVERR
and changes nothing. If you move ``HOLD`` to another context before step 4,
c stays out of sync until a refresh cell arrives.

After an AXI reset
------------------

``HOLD`` keeps its value through ``rst_axi_n``. Read it, and if it is valid,
finish the install of its context or release it, because cells of that
context are dropped without a resync request until then.

Changing a format class
-----------------------

1. Clear bit k of ``CLASS_VALID``. Use the byte strobes or write back the
   other bits as they are.
2. Write ``EDIT[k][0]`` to ``EDIT[k][E-1]``.
3. Set bit k of ``CLASS_VALID``.

Normal cells of class k that arrive between steps 1 and 3 are dropped as
DROP_CLASS. Their sequence numbers are still taken, so their contexts stay in
sync and the cells are simply lost.


Spare cells
===========

The layout carries spare cells for metal-only changes.
Each of the 133 full clusters holds two ``INVx1``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO32x1``, ``XOR2x2``,
``BUFx2`` and ``HB1xp67``, one ``SDFHx1`` and a ``TIELOx1``, all RVT. The
four lane channels between the template SRAMs hold a small cluster each,
one ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``BUFx2`` and ``HB1xp67`` with its
``TIELOx1``. The 1,886 spare cells take 199.4 um2 and draw 0.18 mW in the
workload (sign-off run G21). A metal-only ECO that uses them is run as the
Barbet-HDC metal-only ECO guide describes.

.. list-table:: Spare cells of the layout of run R23
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Clusters
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 270 each
     - 2 in each full cluster, 1 in each lane cluster
   * - ``AOI21x1``, ``OAI21x1``, ``AO32x1``, ``XOR2x2``
     - 133 each
     - full clusters
   * - ``BUFx2``, ``HB1xp67``
     - 137 each
     - every cluster
   * - ``SDFHx1``
     - 133
     - full clusters
   * - ``TIELOx1``
     - 137
     - every cluster

The instances are named ``spare_fullNNN_ROLE`` and ``spare_laneN_ROLE``,
where the role is ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``,
``nor1``, ``aoi``, ``oai``, ``ao``, ``xor``, ``buf``, ``delay``, ``flop`` or
``tie``. Every input of a cluster is on its net ``spare_fullNNN_low`` (or
``spare_laneN_low``), driven low by its tie cell, and every gate output is
open. The gates, the tie cells and the tie nets are dont_touch. Each spare
flop has its data input on the tie net, its scan enable on ``scan_en`` and
its clock pin on a leaf of the free-running ``clk_core`` tree, behind no
clock gate, and it stands on the ``clk_core`` scan chain of the nearest
flop of the design (see Scan). All spares are fixed in place.

The clusters stand 2 um clear of the SRAMs, out of the 6 um in front of
each SRAM pin edge and 5 um clear of the clock trunk buffers, and are
densest where the registers are. Every register outside the lane channels
has every cell of a full cluster within 20.8 um (Manhattan), and the 768
registers of the lane channels have their channel's cluster within 45.2 um
and a full cluster within 52.0 um (``make report-cells`` on run R23).
``build/flow/final.spares.png``, which ``make final`` draws, shows where the
clusters stand.

.. image:: ../runs/r14_spares.png
   :alt: Spare clusters over the SRAM outlines, drawn on run R14 (later layouts place them alike)


Metal-only ECO
==============

Release 1.2 brought the counter freeze into its base layout R19 as a
metal-only ECO (run M6). The current layout R23 is made from an RTL that
carries the freeze, so it needs no ECO, and its views are those of the
layout itself. The flow of the Barbet-HDC metal-only ECO guide runs at
commit f8255bf. For a change on R23, its makefiles must be included in the
build again and its patches written against the current RTL. The flow
stops with the gate, net or path named when a gate finds no free spare
within reach, when a spare is not where the base put it, when a changed
net would need a frozen layer, and on a transition or setup miss.

Scan
====

Sixteen chains run from ``scan_in`` to ``scan_out`` while ``scan_en`` is
high. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by
``clk_axi``, and no chain mixes clocks. ``scan_en`` is also the test enable
of the clock gates in the block. Hold it low in functional mode, where the
constraints set it to 0.

Shift with both clocks at 100 MHz and edge-aligned, as mode ``shift`` times
them. The flops shift on the rising edge. In ``shift``, ``scan_en``,
``scan_in`` and ``scan_out`` are timed at 4 ns against the 10 ns clocks,
``scan_in[15]`` and ``scan_out[15]`` against ``clk_axi`` and the others
against ``clk_core``. The longest chain holds 1,349 flops, 17 of them
spare, and a full load takes 1,349 shift cycles (13.5 us).

.. list-table:: Scan chains of the final netlist of run R23
   :header-rows: 1
   :widths: 12 14 14 14 14

   * - Chain
     - Clock
     - Flops
     - Spare flops
     - Inverting
   * - 0
     - ``clk_core``
     - 1,341
     - 9
     - yes
   * - 1
     - ``clk_core``
     - 1,335
     - 2
     - yes
   * - 2
     - ``clk_core``
     - 1,349
     - 17
     - yes
   * - 3
     - ``clk_core``
     - 1,343
     - 10
     - yes
   * - 4
     - ``clk_core``
     - 1,338
     - 6
     - no
   * - 5
     - ``clk_core``
     - 1,345
     - 12
     - yes
   * - 6
     - ``clk_core``
     - 1,343
     - 11
     - yes
   * - 7
     - ``clk_core``
     - 1,341
     - 8
     - yes
   * - 8
     - ``clk_core``
     - 1,336
     - 4
     - no
   * - 9
     - ``clk_core``
     - 1,343
     - 10
     - yes
   * - 10
     - ``clk_core``
     - 1,340
     - 8
     - no
   * - 11
     - ``clk_core``
     - 1,342
     - 9
     - no
   * - 12
     - ``clk_core``
     - 1,340
     - 8
     - no
   * - 13
     - ``clk_core``
     - 1,341
     - 8
     - yes
   * - 14
     - ``clk_core``
     - 1,343
     - 11
     - yes
   * - 15
     - ``clk_axi``
     - 115
     - 0
     - yes

An inverting chain delivers at its ``scan_out`` the complement of the bits
shifted in at its ``scan_in``. The chains are stitched by placement and then
reordered by clock leaf once the clock tree stands, so their order, lengths
and inversions hold for the layout of run R23 only. The order
in the placed netlist differs from the order in the final netlist. Use the final
netlist's order. The figures come from tracing the final netlist from each
``scan_in`` through the scan flops, buffers and inverters to its
``scan_out``. In ``make signoff`` of sign-off run G21 a simulation of that
netlist then shifted zeros, ones and a random pattern through all 16 chains
(20,235 flops, the 133 spare flops among them), with both resets asserted and all functional inputs low.
``make scan-shift`` repeats both steps on a new netlist and lists the flops
of each chain in shift order in ``build/flow/scan/scan_chains.txt``.


What was not checked
====================

* The sign-off DRC deck ran on 143 of the die's 713 windows, the sample that
  the command draws, and found no violation in the rules it judges. The
  119,355 markers in the 13 rules that stock blocks break too are not
  judged (sign-off run G21).
* The kit has no antenna rules, and no antenna check was made.
* The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the pins of the cells and extracted no devices.
* The kit has no layout of the SRAMs. They stand in the GDS as empty cells of
  their LEF size, and DRC and LVS took them as their LEF pins.
* No chip-level route over the abstract has been made, and neither DRC nor
  timing has been run across the block's outline in a chip.
* The power, the IR drop and all timing paths through an SRAM are
  estimates, because the SRAMs have typical views only.
* The IR drop is static only, with ideal supplies at the bump points, and the
  ``VSS`` figure was not measured without the ``VSS`` bumps at x = 300 um.
  Glitch power is left out, because the power comes from an activity run
  without cell delays.
* Only the scan shift was simulated. No test patterns were generated and no
  capture was simulated.
* Sign-off does not analyze crosstalk, and no shielding is drawn. While
  the other nets route, the clock trunks on M6 and M7 are held one track
  wider on each side, so that route lays no wire on the track beside a
  trunk; the routed repair after it is not held so, and no count of wire
  beside the trunks was made.
* The ECO flow's bad-input tests of its own checks (``make
  test-eco-layout``, at commit f8255bf) name cells of R19, and the cases
  must be written again for another base.
