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

``make views`` writes the views of the routed block into
``build/flow/views``, and ``make final`` writes the GDS, the DEF and the
netlist, with its scan chains stitched, beside them. The kit ships no
layout of the SRAMs, so they stand in the GDS as empty cells of their LEF
size.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``barbet_hdc.lef``
     - Abstract with the pins, an obstruction over all block metal, and every
       reserved M6 and M7 track left open
   * - ``barbet_hdc_MODE_CORNER.lib``
     - Timing model of ``func`` or ``shift`` at SS, TT or FF, each written in
       a session with that corner alone loaded
   * - ``barbet_hdc_CORNER.spef``
     - Extracted parasitics at SS, TT and FF
   * - ``barbet_hdc_MODE.sdc``
     - Constraints of each mode as the block was timed, drivers included

The timing models are written from the mode's constraints without the port
drivers, so your own drivers and loads apply at the chip. ASAP7 has one set
of extraction rules, so the three SPEF files differ only in rounding. The
SRAMs have typical views only, and every figure that passes through them,
such as a port path through an SRAM or the power, is an estimate. The
models' area is that of the cells, not of the die.

The mean clock arrival at the registers, which the port budgets count from,
is 282 ps for ``clk_core`` and 293 ps for ``clk_axi`` at SS after the clock
pins (sign-off run G3). Balance the
chip's clocks to the block by this latency, which the timing models carry.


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
