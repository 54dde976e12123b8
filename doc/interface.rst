====================
Barbet-HDC interface
====================

Barbet-HDC receives fabric cells on four planes at its west edge, sends
rebuilt cells on the egress bus at its east edge and resync requests back to
the fabric, and is programmed through a 32-bit AXI4-Lite slave at its north
edge. This document gives what is seen at the ports and registers. The
function behind them (cell formats, edits, per-cell rules, resequencer,
resync and pipeline) is given in the Barbet-HDC specification.


Ports
=====

The ports appear in the module header in this order. All ports except the
AXI ports, ``rst_axi_n`` and the ports of scan chain 15 (``scan_in[15]``
and ``scan_out[15]``) are timed against ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 909 ps
   * - ``clk_axi``
     - in
     - 1
     - AXI clock, 1818 ps, divided outside and edge-aligned with
       ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk_core``
   * - ``rst_axi_n``
     - in
     - 1
     - AXI reset, active low, synchronous to ``clk_axi``
   * - ``planeN_valid``
     - in
     - 1
     - Beat valid on plane N (N = 0 to 3)
   * - ``planeN_ready``
     - out
     - 1
     - Plane N takes a beat
   * - ``planeN_data``
     - in
     - 128
     - Beat, byte k in bits 8k+7 to 8k
   * - ``planeN_last``
     - in
     - 1
     - Marks the eighth beat of a cell
   * - ``resync_valid``
     - out
     - 1
     - Resync request valid
   * - ``resync_ready``
     - in
     - 1
     - Fabric takes the request
   * - ``resync_data``
     - out
     - 16
     - Context in bits 8:0, scan pass count in bits 15:9
   * - ``egress_valid``
     - out
     - 1
     - Egress beat valid
   * - ``egress_ready``
     - in
     - 1
     - Egress buffer takes the beat
   * - ``egress_data``
     - out
     - 1024
     - Beat, byte k in bits 8k+7 to 8k
   * - ``egress_first``
     - out
     - 1
     - First beat of a cell
   * - ``egress_last``
     - out
     - 1
     - Last beat of a cell
   * - ``egress_empty``
     - out
     - 7
     - Unused bytes in the last beat, 0 on other beats
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data channel
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, 0 in the RTL and driven by the chains after
       stitching

The AXI ports have no PROT signals. Chain 15 is clocked by ``clk_axi`` and
chains 0 to 14 by ``clk_core``.

.. list-table:: Port timing in ``func``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Clock
     - Input and output delay
   * - ``plane*``
     - ``clk_core``
     - 410 ps
   * - ``resync_*``
     - ``clk_core``
     - 410 ps
   * - ``egress_*``
     - ``clk_core``
     - 365 ps
   * - ``axi_*``, ``rst_axi_n``
     - ``clk_axi``
     - 900 ps
   * - ``rst_core_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 410 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_axi``
     - 410 ps

In ``shift`` all ports are timed at 4 ns against the 10 ns clocks.


Handshakes
==========

A transfer takes place at a clock edge that samples valid and ready both
high. The block holds its own outputs (data and side signals) stable while
its valid is high and ready is low, except that ``rst_core_n`` withdraws a
beat on the egress bus or a request on ``resync_*`` (see Resets). It does not
require the same of its inputs, since it only samples them at a transfer.

On a plane, a cell is eight transfers with ``planeN_last`` on the eighth.
Beats may have gaps between them. On the egress bus, ``egress_valid`` may
also be low between the two beats of one cell, and the receiver must accept
that. A resync request is one transfer.


Register map
============

Addresses are byte addresses of 32-bit registers. Address bits 1:0 are
ignored. Bits not listed in a register read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 10 40

   * - Address
     - Name
     - Access
     - Reset
     - Notes
   * - 0x0000
     - ``ID``
     - RO
     - 0x48444301
     -
   * - 0x0004
     - ``PARAMS``
     - RO
     - E
     - Bits 3:0 hold E, the edits per class
   * - 0x0008
     - ``SKEW_TIMEOUT``
     - RW
     - 16
     - Bits 7:0, idle timeout of a plane in ``clk_core`` cycles
   * - 0x000C
     - ``RESYNC_INTERVAL``
     - RW
     - 64
     - Bits 15:0, least ``clk_core`` cycles between two resync requests
   * - 0x0010
     - ``CLASS_VALID``
     - RW
     - 0
     - Bit k is the valid bit of format class k
   * - 0x0014
     - ``HOLD``
     - RW
     - 0
     - Bit 31 valid, bits 8:0 context. A write takes a slot. Kept through
       ``rst_axi_n``.
   * - 0x0018
     - ``COUNTER_FREEZE``
     - RW
     - 0
     - Bit 0 freezes the counters, see Counter freeze. From release 1.2 on.
       Kept through ``rst_axi_n``.
   * - 0x0100 + 4i
     - ``COUNTER[i]``
     - RO, write clears
     - 0
     - i = 0 to 12, see Counters
   * - 0x1000 + 4c
     - ``STATE[c]``
     - RW
     - kept
     - c = 0 to 511. State word of context c. Reads and writes take a slot.
       A write needs ``HOLD`` on c.
   * - 0x2000 + 32k + 4e
     - ``EDIT[k][e]``
     - RW
     - none
     - k = 0 to 15, e = 0 to 7. Entry e of class k. Entries with e of E or
       more read 0 and ignore writes. A read waits for a cycle in which no
       cell uses the class select. A cell frozen by the stall does not use
       it, so a read is served during a stall.
   * - 0x8000 + 64c + 16l + 4w
     - ``TEMPLATE[c][l][w]``
     - RW
     - kept
     - c = 0 to 511, l = 0 to 3, w = 0 to 3. A write goes to the staging
       register, and a write with w = 3 commits the lane, which needs
       ``HOLD`` on c. A read takes a slot.

Other addresses are unmapped. ``COUNTER_FREEZE`` is new in release 1.2,
which maps 0x0018. In earlier releases that address is unmapped, and reads
and writes of it end with DECERR. The state word and edit entry fields are
given in the specification (Context state and templates, and Edits).
"kept" means that the contents are held in SRAM, survive both resets and are
undefined after power-up. Edit entries are undefined after power-up and keep
their value through both resets.

Writes to ``ID`` and ``PARAMS`` get OKAY and change nothing.

``TEMPLATE[c][l][w]`` is bytes 16l+4w to 16l+4w+3 of the template of context
c, with template byte 16l+4w+k in data bits 8k+7 to 8k.

Byte strobes
------------

RW registers take only the bytes whose ``axi_wstrb`` bit is set. A
counter is cleared when any strobe bit is set. A ``STATE`` write merges its
strobed bytes into the state word as read in its own slot, forwarded data
included. A ``HOLD`` write merges into the current ``HOLD`` value.

Template writes
---------------

The staging register holds four 32-bit words and keeps no address. A write to
``TEMPLATE[c][l][w]`` updates staging word w with its strobed bytes. When w
is 3, the whole staging register is then committed to lane l of context c,
taken from this write's address, in the first template write cycle of that
bank that no refresh uses. The write response is sent after the lane is
written. A commit never uses a read cycle, and a run of refresh cells of the
same bank can delay it without bound. The staging register is cleared by
``rst_core_n``.

A commit takes effect only while ``HOLD`` holds context c. Otherwise the
lane is not written and the write of word 3 ends with SLVERR. The same holds
for a ``STATE`` write. ``STATE`` and ``TEMPLATE`` reads are served for any
context.

To load a lane, you write words 0, 1 and 2 and then word 3 of the same lane.

HOLD
----

A ``HOLD`` write travels the pipeline as a slot and takes effect in the
sequence-check cycle of that slot. While ``HOLD`` is valid, every later cell
of the held context, refresh cells included, is dropped as DROP_HELD and sets
no request bit.

A write that sets valid clears the in-sync bit of its context in that slot.
When a write turns valid from 1 to 0, the context held until then is
released. Its in-sync bit is set and its request bit cleared in that slot. A
write that leaves valid at 1 with another context moves the hold without
releasing the old context, which stays out of sync until a refresh or its own
hold and release. A write of valid 0 while nothing is held changes nothing. A
``HOLD`` read takes no slot.

``HOLD`` is cleared by ``rst_core_n`` and kept through ``rst_axi_n``. After
an AXI reset you must read ``HOLD`` and finish or release the install that
was under way, because cells of the held context are dropped without a
request until then.

Counters
--------

The counters are 32 bits wide, wrap, and are cleared by ``rst_core_n`` and
by a write. An increment in the cycle of a clear is counted unless the
counters are frozen in that cycle, so the counter then reads 1, or 0 while
frozen. A read while cells are in flight returns a value between the counts
before and after those cells, so a testbench compares counters when the
block is idle or the counters are frozen.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - i
     - Name
     - Counts
   * - 0
     - CELLS_OUT
     - Cells whose last egress beat was accepted
   * - 1
     - REFRESH_OK
     - Refresh cells accepted
   * - 2
     - DROP_GAP
     - Normal cells dropped for a sequence gap
   * - 3
     - DROP_STALE
     - Normal cells dropped because their context was out of sync
   * - 4
     - DROP_KIND
     - Cells of kind 2 or 3
   * - 5
     - DROP_LENGTH
     - Cells dropped for a length out of range
   * - 6
     - DROP_CLASS
     - Accepted normal cells dropped because their class was not valid
   * - 7
     - DROP_HELD
     - Cells dropped because their context was held
   * - 8
     - RESYNC_SENT
     - Resync requests accepted by the fabric
   * - 9 to 12
     - DROP_FRAMING0 to DROP_FRAMING3
     - Cells dropped for a framing error on plane 0 to 3

Counter freeze
--------------

``COUNTER_FREEZE`` lets you read the counters as one set while cells flow.
While its bit 0 is set, no counter counts, and the events of those cycles
are lost, not counted later. A write to ``COUNTER[i]`` still clears the
counter. To take a snapshot, you write 1 to ``COUNTER_FREEZE``, read the
counters, clear those you want to restart, and write 0.

The freeze bit is in byte 0, so a write with ``axi_wstrb[0]`` low leaves it
as it is and ends with OKAY. Bits 31:1 read 0 and ignore writes. The bit is
cleared by ``rst_core_n`` and kept through ``rst_axi_n``, so after an AXI
reset you must read it, because the counters stay frozen until it is
cleared.

Each event reaches its counter in one ``clk_core`` cycle, its counting
cycle, and is added at the edge that ends that cycle. The event is lost when
the freeze bit is set in its counting cycle. The counting cycle begins at the
edge given in the table, where I is the issue cycle of the cell in the stage
table of the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Counters
     - Counting cycle begins at
   * - CELLS_OUT
     - The edge that samples the handshake of the cell's last egress beat
   * - RESYNC_SENT
     - The edge that samples the handshake on ``resync_*``
   * - DROP_FRAMING0 to DROP_FRAMING3
     - The edge that samples the beat on which the framing error is found
       (``planeN_last`` before the eighth beat, or missing on the eighth)
   * - REFRESH_OK, DROP_GAP, DROP_STALE, DROP_KIND, DROP_LENGTH, DROP_HELD
     - The edge at which the cell leaves its sequence-check cycle, which
       starts cycle I+3 when no stall intervenes
   * - DROP_CLASS
     - The edge at which the cell leaves cycle I+6, which starts cycle I+7
       when no stall intervenes

A write to ``COUNTER_FREEZE`` takes effect at one ``clk_core`` edge, T, as a
write to ``SKEW_TIMEOUT`` or a counter clear does. With the slave idle, T is
2 ``clk_axi`` cycles (4 ``clk_core`` cycles) after the ``clk_axi`` edge that
completes the write address and data handshakes. Wherever the write waited,
T is the ``clk_axi`` edge one ``clk_axi`` cycle before the edge at which
``axi_bvalid`` rises, so the counters are frozen before the response is sent.
The one exception is a write that follows an AXI reset while the core was
still serving an access, because the core then starts the write when that
access ends, in either phase.

After a write that sets the bit, the counting cycles that begin at T or later
are frozen, and the cycle that ends at T still counts. After a write that
clears it, the counting cycles that begin at T or later count again. For
example, a cell whose last egress beat is accepted at edge T-1 is counted in
CELLS_OUT, and one whose last beat is accepted at T is not.

A write to ``COUNTER[i]`` also acts at its own edge T, and the cycle that ends
at T is the cycle of the clear. The counter is loaded with 1 when it has an
event in that cycle and the cycle is not frozen, and with 0 otherwise. A
counter read while the counters are frozen returns the value that the
counter holds after T of the write that set the freeze, or 0 once it has been
cleared, and the same value on every read until the freeze ends.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Response
     - Code
     - When
   * - OKAY
     - 0b00
     - An access to a mapped address that completes
   * - SLVERR
     - 0b10
     - An access cut by ``rst_core_n``, whatever its address, and a
       ``STATE`` write or lane commit to a context that ``HOLD`` does not
       hold
   * - DECERR
     - 0b11
     - An access to an unmapped address

A read that ends with SLVERR or DECERR returns 0. EXOKAY is not used.

A response is sent once the access has taken effect in the core, so the
cells issued after the response see its effect. With the slave idle,
``axi_bvalid`` is first sampled high at the fourth ``clk_axi`` edge after the
edge that completes the write address and data handshakes, and
``axi_rvalid`` at the fourth after the read address handshake. ``STATE`` accesses, ``TEMPLATE`` reads, commits
and ``HOLD`` writes add the wait for their slot or write cycle, and
edit-table reads the wait for their table cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response sent after
   * - ``STATE`` write
     - Its write cycle
   * - ``STATE`` or ``TEMPLATE`` read
     - Its read data has returned
   * - ``HOLD`` write
     - Its sequence-check cycle
   * - ``TEMPLATE`` write, word 0 to 2
     - The staging register is written
   * - ``TEMPLATE`` write, word 3
     - The lane is committed
   * - ``EDIT`` read
     - Its entry has been read
   * - Any other write
     - Its register or counter is written

Access order
------------

The slave serves one access at a time, and the next one starts after the
response handshake of the last. It holds one write address, one write data
and one read address. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
each high while their holder is empty and the slave is out of reset. A
holder empties at the response handshake of its access. The write address and data may arrive in either order, and a write starts when
both are held. When a read and a write are both waiting, the one of the other
kind than the last served goes first. After ``rst_axi_n`` the last served
counts as a read, so a write goes first.

A request crosses to ``clk_core`` as a toggle with its address, data and
strobes held, and the core answers with an acknowledge toggle with the read
data and response held. An access has started once the core has copied its
address, data and strobes into its own registers.


Resets
======

A reset is in effect at each edge of its clock that samples it low. The AXI
side sees ``rst_core_n`` in effect at the ``clk_axi`` edges that sample it
low. The core takes ``rst_axi_n`` from a ``clk_axi`` register and sees it in
effect from the ``clk_core`` edge after each ``clk_axi`` edge that samples it
low, with the request toggle already cleared. The outputs below are flops.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Outputs
     - Low in each cycle that starts at an edge where
   * - ``planeN_ready``, ``egress_valid``, ``resync_valid``
     - ``rst_core_n`` is in effect
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - either reset is in effect as the AXI side sees it
   * - ``axi_bvalid``, ``axi_rvalid``
     - ``rst_axi_n`` is in effect
   * - ``egress_first``, ``egress_last``, ``egress_empty``
     - ``rst_core_n`` is in effect, and in every later cycle up to the first
       egress beat after the reset

A transfer can therefore still complete at the first edge at which a reset is
in effect, and none completes after it until the reset has ended. A beat that
a plane accepts at that edge is lost with the rest of the cell. After a
reset the ready outputs rise once the logic behind them has left reset, and
an AXI access issued in the first cycle after a reset ends is served
normally.

The minimum lengths are 8 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_axi`` cycles for ``rst_axi_n``. The specification gives their reasons
and what each reset clears.

``rst_core_n`` alone during an AXI access
  An access of which the slave has accepted any part (address or data)
  and not yet answered when it sees ``rst_core_n`` in effect is cut. Once
  its address and data are both held, it is answered with SLVERR, even
  while ``rst_core_n`` is still asserted, and it is not performed after the
  reset. A cut access may or may not have taken effect before the reset, so
  this SLVERR means that the outcome is unknown. ``HOLD`` and
  ``CLASS_VALID`` are cleared, so later ``STATE`` writes and commits end with
  SLVERR until ``HOLD`` is set again, and normal cells are dropped as
  DROP_CLASS until you set ``CLASS_VALID`` again.

``rst_axi_n`` alone during an AXI access
  The access gets no response. If the core had started it, it completes in
  the core and its response is discarded, and otherwise it is dropped. The
  AXI master must be reset together with ``rst_axi_n``. ``HOLD`` keeps its
  value.

``rst_core_n`` alone during a cell on plane N
  All cells not fully sent on the egress bus are lost, whatever their
  plane. Each plane then discards the beats it accepts up to and including the first
  one with ``planeN_last``, whether or not the reset came in the middle of a
  cell, and these beats are not counted. A cell that had sent its first
  egress beat is left open and is discarded by the receiver at the next
  ``egress_first``.

``rst_axi_n`` alone during a cell on plane N
  No effect on cells.


Requests that meet
==================

Slot order
----------

The pipeline puts cells, ``STATE`` accesses, ``TEMPLATE`` reads and
``HOLD`` writes into slots, one per slot, and each sees the
state, template and bitmaps left by all earlier slots. The table shows how
this holds for an access in slot s against a cell of the same context in
each other slot. R(s) is the read cycle of slot s and W(s) its write cycle.
A slot reads in R(s) and writes in W(s+1).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Cell in slot
     - Order of the SRAM accesses
     - Outcome
   * - s-2 or earlier
     - Cell writes in W(s-1), access reads in R(s)
     - The access sees the cell's result in the SRAM.
   * - s-1
     - Access reads in R(s), cell writes in W(s)
     - The access takes the cell's result from the forwarding register. A
       partial ``STATE`` write merges onto it.
   * - s+1
     - Cell reads in R(s+1), access writes in W(s+1)
     - The cell takes the access's result from the forwarding register.
   * - s+2 or later
     - Access writes in W(s+1), cell reads in R(s+2)
     - The cell sees the access's result in the SRAM.

The same rows hold for a cell against a cell and for a refresh against a
cell, so the outcome is always that of the two requests served one after the
other in slot order. An access that needs a slot takes the next slot
boundary after its request reaches the core, ahead of any cell. Which cells
fall before it depends on the AXI request delay given in the specification's
stage table. A ``STATE`` write meets cells of its context only while
``HOLD`` holds that context, so the cells in the rows after s are dropped as
DROP_HELD and only read the word.

.. list-table:: Cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Back-to-back cells of one context
     - The second cell is judged on the state and in-sync bit that the first
       left. After an accepted first cell it needs sequence+1 of the first.
       After a dropped one the state is unchanged.
   * - A refresh, then a cell of its context
     - The cell sees the new template, header length, class and in-sync bit,
       and is accepted if its sequence is the refresh's sequence+1.
   * - A cell, then a refresh of its context
     - The cell is judged on the old state. The refresh then sets the new
       state and template.
   * - ``STATE`` write against a cell, context held
     - Slot order, as in the table above. Only cells in slots before the
       ``HOLD`` write can change the word. A full-strobe write replaces the
       word whatever such a cell did, and a partial write keeps the bytes
       that it left, such as an advanced expected sequence. The write changes
       no in-sync bit, and the cells after the ``HOLD`` write are dropped as
       DROP_HELD.
   * - ``STATE`` write against a cell, context not held
     - The write changes nothing and ends with SLVERR. The cells of the
       context are judged and write back as if the write had not come. This
       is also what a write sees after a core reset has cleared ``HOLD``
       between two accesses of an install.
   * - ``STATE`` read against a cell
     - Returns the word left by all earlier slots and by no later one.
   * - ``TEMPLATE`` read against a cell or refresh
     - Returns the lane word left by all earlier slots, forwarded from a
       refresh one slot ahead, and by all commits whose write cycle came
       before its read cycle.
   * - Template commit against a cell
     - A commit to a context not held writes nothing and ends with SLVERR.
       A commit to the held context in W(j) is seen by the reads of slot
       j+1 and later, and not by those of slot j or earlier. The cells of
       slots after the ``HOLD`` write are dropped as DROP_HELD, so no cell
       is sent with some lanes new and others old.
   * - Template commit against a refresh of the same bank
     - The refresh takes the write cycle and the commit waits for the next
       free write cycle of the bank, never a read cycle. Refresh cells of
       that bank in every slot delay it without bound. A refresh of the held
       context itself is dropped as DROP_HELD and writes nothing.
   * - ``HOLD`` against cells in flight
     - Cells in slots before the ``HOLD`` write are handled as if no hold
       existed, even where they finish after it. Cells in later slots are
       dropped as DROP_HELD. Setting the hold clears the in-sync bit, so a
       hold that is moved or cleared by a core reset leaves the context to a
       refresh. After a release, later cells see the context in sync with
       the state word as written.
   * - Edit-table or ``CLASS_VALID`` write against cells of the class
     - Each cell uses the entries and valid bit as they stand in its edit
       sample cycle, so it sees each 32-bit write wholly or not at all.
       While the valid bit is clear, cells of the class are dropped as
       DROP_CLASS.
   * - Two contexts stale at once
     - Both request bits are set. The scan presents them in context order
       from its current position, at least ``RESYNC_INTERVAL`` apart, once
       per pass, until a refresh clears each bit. The pass count steps by one
       at each wrap.
   * - A gap racing a refresh
     - Slot order decides. A gap cell after the refresh clears the in-sync
       bit again and sets the request bit. A refresh after the gap cell
       clears the request bit. A request already presented is still sent,
       and the fabric answers it with another refresh.
   * - Egress backpressure
     - Beats are held while ``egress_ready`` is low, and the stall stops
       issue. No cell is lost or reordered. The planes accept beats until
       their buffers fill, and the rate returns to one cell per slot once
       ``egress_ready`` stays high.
   * - A plane that goes idle and comes back
     - While it is idle the other planes issue without waiting for it. From
       its next beat 0 it takes part in the order again, so heads with a
       later timestamp wait for its cell. Cells already issued are not
       recalled.
   * - Equal timestamps
     - The head on the lower plane number issues first. Cells of one context
       on two planes with equal timestamps are therefore taken in plane
       order. Where that reverses their sequence, the cell taken first is
       dropped as DROP_GAP, the other as DROP_STALE, and the context
       resyncs.
   * - Counter increment and clear in one cycle
     - The clear and the increment both act, and the counter reads 1. While
       the counters are frozen the increment is lost, and the counter reads 0.
   * - ``COUNTER_FREEZE`` write against events in flight
     - An event counts when its counting cycle begins before the edge at
       which the freeze is set or at or after the edge at which it is
       cleared, and is lost otherwise (see Counter freeze).
   * - A read and a write both waiting on AXI
     - The kind other than the last served goes first.
   * - Write address and write data
     - The order is free.
