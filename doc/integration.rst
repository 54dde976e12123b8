==============================
Barbet-HDC integration notes
==============================

Barbet-HDC is delivered as one hard macro, ``barbet_hdc``, for each of the
eight egress slices of the chip. These notes cover what you need to place it,
clock and reset it, route over it and bring it up from software. The ports and
registers are given in the Barbet-HDC interface document and the function in
the Barbet-HDC specification.


Placement and pins
==================

Data flows west to east. The planes and the resync port are on the west
edge, plane 0 southmost and resync north of plane 3. The egress bus is on the
east edge with ``egress_data`` bit 0 at the south and the bits in order. AXI4-Lite
is on the north edge, and the resets and scan ports are on the south edge
near the southwest corner. The pin layers are given in the specification
(Floorplan).

Place the block with its origin on a multiple of 0.064 um in x and y, so that
its M6 and M7 tracks, and with them the reserved tracks, fall on the chip's
own tracks.


Clocks
======

``clk_core`` (909 ps) and ``clk_axi`` (1818 ps) enter on M6 at the south end
of the west edge, where the chip's clock spine ends. ``clk_axi`` is
``clk_core`` divided by two outside the block, and the two must arrive
edge-aligned at the pins, because the block times the paths between them as
synchronous and balances its ``clk_axi`` tree to ``clk_core`` from the pins
inward. Any skew between the two clocks at the pins adds to the block's own
skew between the domains.

Inside the block, insertion delay is at most 350 ps and skew at most 80 ps
at SS. In ``shift`` both clocks run at 100 MHz.


Resets
======

Both resets are synchronous, so both clocks must run while they are
asserted. At power-up, assert ``rst_core_n`` for at least 8 ``clk_core``
cycles and ``rst_axi_n`` for at least 4 ``clk_axi`` cycles. They may be
asserted and released in either order, and either may later be pulsed alone.
The AXI master must be reset together with ``rst_axi_n``, because an access
outstanding at that reset gets no response.

A core reset does not clear the SRAMs or the edit table. After it, all
contexts are out of sync and ``CLASS_VALID``, ``HOLD``, ``SKEW_TIMEOUT``,
``RESYNC_INTERVAL`` and the counters are at their reset values. Contexts
come back by resync requests and refresh cells without software, but no
normal cell is edited and sent until software sets ``CLASS_VALID`` again.


Routing over the block
======================

Every fourth M6 and M7 track is reserved for chip routing and holds no block
metal. In block coordinates the reserved M6 tracks run at y = 0.016 + 0.256j
um and the reserved M7 tracks at x = 0.016 + 0.256j um, for j = 0, 1, 2 and
so on. The other M6 and M7 tracks carry block signals and the clock trunk,
and M8 and M9 carry the block's power mesh. The LEF abstract shows the
reserved tracks open and everything else on M6 and M7 as obstruction.

Each rail is fed from the chip's bumps directly above the block, 50 um
apart. The block takes the whole 3% static IR drop limit from the bumps to
its cells, so the chip's own drop up to the bumps is not part of it.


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
and settings that sign-off uses. On the layout of run R6 each holds 215.3 pF
of wire capacitance, as sign-off run G3's own extraction does.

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

On the layout of run R6, against sign-off run G3, the read-back gave these
slacks in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, read back
     - Setup, G3
     - Hold, read back
     - Hold, G3
   * - ``func``
     - SS
     - 40.3
     - 40.3
     - 34.8
     - 34.8
   * - ``func``
     - TT
     - 153.7
     - 153.7
     - 22.6
     - 22.6
   * - ``func``
     - FF
     - 203.7
     - 203.0
     - 11.5
     - 10.7
   * - ``shift``
     - SS
     - 4541.7
     - 4541.7
     - 34.8
     - 34.8
   * - ``shift``
     - TT
     - 4987.0
     - 4987.0
     - 22.6
     - 22.6
   * - ``shift``
     - FF
     - 5236.9
     - 5236.2
     - 11.5
     - 10.7

Every figure agrees within 1 ps. The figures at FF are 0.7 to 0.8 ps
optimistic, because the constraint view and sign-off choose different
registers near the mean ``clk_core`` arrival at FF. With OCV the view's
register is reached 0.7 ps earlier on late paths and 0.8 ps later on early
paths than sign-off's. None of the worst read-back paths passes through an
SRAM, so none of these figures rests on the SRAMs' typical views. The timer
reports 50 drivers without parasitics. They are 46 unloaded carry outputs of
adder cells and the inputs ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``,
which drive nothing.


Egress receiver
===============

Each cell starts with a beat that has ``egress_first`` high. A receiver that
sees ``egress_first`` while it holds an open cell must discard the open cell.
This happens only after a core reset cut a cell between its two beats, and
the receiver must keep running through that reset to see it. The receiver
must also accept gaps in ``egress_valid`` between the beats of one cell.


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


Scan
====

Sixteen chains run from ``scan_in`` to ``scan_out`` while ``scan_en`` is
high. Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by
``clk_axi``, and no chain mixes clocks. Hold ``scan_en`` low in functional
mode. It is also the test enable of the clock gates in the block.
