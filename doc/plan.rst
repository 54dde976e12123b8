========================
Barbet-HDC specification
========================

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, puts them back in timestamp order,
looks up the context of each cell, rebuilds its 14-to-64-byte header from a
stored template and the delta fields that the cell carries, and sends header
and payload on a 1024-bit egress bus. The chip carries eight slices, 4.5 Tb/s
in all.

The block is hardened as one flat level, ``barbet_hdc``, on ASAP7 at 1.1 GHz
(SS, 0.63 V, 100 C). It holds 18 SRAM macros and, at the first synthesis,
63,447 standard cells against the 50,000 of the first estimate (see Sizes and
margins). Its ports and registers, and the outcome wherever two requests
meet on one address or resource, are given in the Barbet-HDC interface
document.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Contents
   * - Plane receive (four)
     - ``hdc_plane_rx``
     - Packs four beats into a 512-bit row, holds a two-row write queue and a
       plane buffer of two ``fakeram7_64x256`` (64 rows, 32 cells), and checks
       the framing on ``planeN_last``.
   * - Resequencer
     - ``hdc_reseq``
     - Four 32-entry descriptor FIFOs in flops (timestamp, context and kind of
       each queued cell), the pick of the oldest head and an idle timer for
       each plane.
   * - Context store
     - ``hdc_ctx_store``
     - Templates in eight ``fakeram_256x128``, state words in two
       ``fakeram7_256x32``, the 512-bit in-sync bitmap, the read and write
       slots and the forwarding registers.
   * - Sequence check and resync
     - ``hdc_resync``
     - The 512-bit request bitmap and the request scan that drives
       ``resync_*``.
   * - Delta engine
     - ``hdc_delta``
     - The edit table (16 classes of E edits), the class valid bits, and the
       edits applied to the 64-byte template.
   * - Header assembly
     - ``hdc_assemble``
     - Prepends the edited header, realigns the payload with a seven-stage
       byte shifter, and holds the egress buffer (output register and one
       skid entry).
   * - Control
     - ``hdc_axi_slave``, ``hdc_csr``
     - AXI4-Lite slave in ``clk_axi``, registers and counters in
       ``clk_core``, and the request and acknowledge toggles between them.
   * - Wrappers
     - ``hdc_sram_64x256``, ``hdc_sram_256x128``, ``hdc_sram_256x32``,
       ``hdc_clock_gate``
     - The SRAM macros and clock gates are instantiated only inside these.

E, the number of edits per format class, is the parameter ``EDITS``. It may
be 4 to 8 and is 4 by default, the value that brings the cell count of the
first synthesis nearest 50,000 (see Sizes and margins). Software reads it from
``PARAMS``.


Cell formats
============

Plane beats
-----------

A cell is eight beats of 128 bits on one plane, and ``planeN_last`` is
asserted on the eighth. Byte k of a beat is bits 8k+7 to 8k, and cell byte
16b+k is byte k of beat b. Beat 0 is the compressed header, so cell bytes 16
to 127 carry the rest of the cell. Multi-bit fields have their least
significant bit at the lowest bit number.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 22 16 62

   * - Field
     - Bits
     - Values
   * - kind
     - 1:0
     - 0 normal, 1 refresh, 2 and 3 reserved (dropped and counted)
   * - context
     - 10:2
     - One of 512 contexts
   * - sequence
     - 26:11
     - Sequence number of the cell within its context
   * - timestamp
     - 42:27
     - Merge order across planes, compared modulo 2^16
   * - payload length L
     - 49:43
     - 0 to 112 bytes
   * - delta area
     - 127:50
     - 78 bits. Delta bit j is beat-0 bit 50+j.

A normal cell carries its L payload bytes at cell bytes 16 to 16+L-1.

A refresh cell carries a full header. Its delta area holds the header length
H in delta bits 6:0, the format class in bits 10:7 and the flags in bits
15:11, and the rest of the delta area is ignored. The header is at cell bytes
16 to 16+H-1 and the payload at 16+H to 16+H+L-1. A refresh cell is valid
when H is 14 to 64 and H+L is at most 112.

Egress framing
--------------

A cell leaves as N = H+L bytes, its H header bytes followed by its L payload
bytes. For a normal cell the header is the first H bytes of its edited
template, and for a refresh cell it is cell bytes 16 to 16+H-1. Header byte 0
is egress byte 0 of the first beat, and egress byte k of a beat is
``egress_data`` bits 8k+7 to 8k.

A cell takes one beat when N is at most 128 and two beats otherwise. N runs
from 14 to 176, and a refresh cell always takes one beat.

.. list-table:: Egress side signals
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Value
   * - ``egress_first``
     - 1 on the first beat of a cell, 0 on a second beat
   * - ``egress_last``
     - 1 on the last beat of a cell
   * - ``egress_empty``
     - 128 times the number of beats, minus N, on the last beat, and 0 on a
       first beat that is not the last

Bytes past N in the last beat are undefined and must be ignored by the
receiver. For example, a normal cell with H = 54 and L = 100 has N = 154. Its
first beat carries the header in bytes 0 to 53 and payload bytes 0 to 73 in
bytes 54 to 127, and its second beat carries payload bytes 74 to 99 in bytes 0
to 25 with ``egress_empty`` = 102.

A receiver that sees ``egress_first`` while it holds an open cell discards
the open cell. This is the only marker of a cell cut short by a core reset.


Context state and templates
===========================

Each context has a 32-bit state word and a 64-byte template. Both are held in
SRAM, banked by context bit 8, and addressed by context bits 7:0.

.. list-table:: State word
   :header-rows: 1
   :widths: 16 26 58

   * - Bits
     - Field
     - Use
   * - 15:0
     - expected sequence
     - Sequence number that the next normal cell must carry
   * - 22:16
     - header length H
     - Bytes of the template sent as header
   * - 26:23
     - format class
     - Selects the edits of the edit table
   * - 31:27
     - flags
     - Kept for software, no effect on the datapath

Each template bank is four ``fakeram_256x128``, one per 128-bit lane. Lane l
holds template bytes 16l to 16l+15, and lane bit 8j+7 to 8j is template byte
16l+j. A refresh writes all 64 template bytes from cell bytes 16 to 79. The
bytes past H are stored as well and are not sent.

Two 512-bit bitmaps are held in flops. The in-sync bitmap marks the contexts
whose state and template may be used, and the request bitmap marks the
contexts for which resync requests are sent. The state and template SRAMs
keep their contents through both resets.


Edits
=====

The delta engine edits a copy of the 64-byte template of each accepted normal
cell with the E edits of the cell's format class. The edit table holds 16
classes of E entries, each a 32-bit word.

.. list-table:: Edit entry
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - See the kinds below
   * - 4:3
     - width code
     - Field width w = code+1 bytes
   * - 10:5
     - offset o
     - Byte offset of the field in the template, 0 to 63
   * - 11
     - coverage
     - 1 when the checksum edits of the class cover this edit
   * - 19:12
     - length adjust
     - Signed 8-bit value for the length kind
   * - 31:20
     - zero
     - Read as 0, writes ignored

A field is big-endian, so template byte o is its most significant byte. Its
old value is taken from the original template, with the bytes past 63 read as
0. Its new value is written back to bytes o to o+w-1, and bytes past 63 are
dropped.

.. list-table:: Edit kinds
   :header-rows: 1
   :widths: 8 14 52 26

   * - Code
     - Kind
     - New value of the field
     - Delta bits consumed
   * - 0
     - none
     - Field unchanged, nothing written
     - 0
   * - 1
     - increment
     - Old value plus the next 8 delta bits (zero-extended), modulo
       2^(8w)
     - 8
   * - 2
     - length
     - (H + L + length adjust) modulo 2^(8w), with H from the state word
       and L from the cell
     - 0
   * - 3
     - replace
     - The next 8w delta bits
     - 8w
   * - 4
     - checksum
     - The 16-bit field at o adjusted for the covered edits, width code
       ignored
     - 0
   * - 5 to 7
     - reserved
     - Act as none
     - 0

Each edit reads the original template, not the result of an earlier edit.
Where the bytes written by two edits overlap, the edit with the higher index
decides each byte.

Delta area
----------

Edits consume the delta area in table order. Edit i starts at delta bit p,
the sum of the bits consumed by edits 0 to i-1, and a value of n bits is delta
bits p+n-1 to p, with delta bit p as its least significant bit. Delta bits at
78 and above read as 0.

Checksum adjust
---------------

The checksum kind applies the incremental update of RFC 1624 (equation 3) to
the 16-bit field HC at offset o, read from the original template:

    HC' = ~( ~HC + sum over covered edits of ( ~m + m' ) )

Here ~ is the 16-bit ones' complement and the sum is taken as an integer and
folded (the carries above bit 15 are added back) until it fits in 16 bits.
The covered edits are the edits of the class with kind 1, 2 or 3 and the
coverage bit set. A checksum edit ignores its own coverage bit and does not
cover another checksum edit.

For a covered edit, m and m' are the ones' complement sums of the 16-bit
words of a 64-byte image that holds the field's bytes at their template
offsets and zero elsewhere. Words are aligned to the checksum field: a field
byte at an offset of the same parity as o is the high byte of its word, and
any other field byte is the low byte. m is taken over the field's old bytes
and m' over its new bytes, as that edit computed them, even where a
higher-index edit overwrites some of them. Bytes past 63 take part in neither. HC' is written to bytes o
(high) and o+1 (low), and byte o+1 is dropped when o is 63.

Class valid bits
----------------

``CLASS_VALID`` holds one valid bit per class and is cleared by
``rst_core_n``. Edit entries have no reset, and their value after power-up is
guarded by the valid bit. A cell samples its class valid bit and all E
entries of its class in one cycle, the edit sample cycle (I+2 in the stage
table), so it uses each entry either before or after any register write.
Under a stall it is the last cycle of the cell in that stage. To
change a class, you clear its valid bit, write its entries, and set the bit
again.


Per-cell rules
==============

The rules are evaluated in the sequence-check cycle, in the order given. The
first rule that applies decides the cell. Each drop increments the counter
of the same name (see Counters in the interface document).

For a normal cell of context c:

1. A cell of kind 2 or 3 is dropped as DROP_KIND. This rule applies to
   refresh cells as well.
2. If c is held (``HOLD`` valid with context c), the cell is dropped as
   DROP_HELD and no request bit is set.
3. If L is above 112, the cell is dropped as DROP_LENGTH.
4. If c is not in sync, the cell is dropped as DROP_STALE and the request
   bit of c is set. This rule comes before the check of the state word,
   because the state word of a context that was never refreshed or written
   is undefined, and such a context must still raise its request.
5. If the state word's H is outside 14 to 64, the cell is dropped as
   DROP_LENGTH.
6. If the sequence differs from the expected sequence, the cell is dropped
   as DROP_GAP, the in-sync bit of c is cleared and its request bit is set.
7. Otherwise the cell is accepted, and its state word is written back with
   the expected sequence set to sequence+1 modulo 2^16.
8. In the delta engine, an accepted cell whose class valid bit is 0 is
   dropped as DROP_CLASS. Its expected sequence has already advanced. The
   other accepted cells are edited and sent.

For a refresh cell of context c, after rule 1:

1. If c is held, the cell is dropped as DROP_HELD.
2. If H is below 14 or above 64, or H+L is above 112, the cell is dropped as
   DROP_LENGTH.
3. Otherwise cell bytes 16 to 79 are written to the template of c and
   {flags, class, H, sequence+1} to its state word, the in-sync bit of c is
   set and its request bit cleared. REFRESH_OK is counted, and the cell is
   sent with its own header, without edits or a class valid check.

A dropped cell writes neither state nor template, apart from the bitmap
changes named above. Cells leave the egress bus in the order in which they
were issued, less the dropped ones.


Plane receive
=============

Each plane packs beats 0 to 3 of a cell into row 0 and beats 4 to 7 into row
1 of its buffer, through a write queue of two rows. The descriptor of the cell
(timestamp, context and kind) is written to the resequencer when beat 0 is
accepted, and the cell is complete when its row 1 is in the plane buffer.

``planeN_last`` on beat k below 7, or beat 7 without ``planeN_last``, is a
framing error. The cell is dropped and DROP_FRAMINGn counted once. It is
removed from the plane buffer and the descriptor FIFO (it is the youngest
entry), so it does not issue. After an early last beat, the next beat is a beat
0. After a beat 7 without last, beats are discarded up to and including the
next beat with ``planeN_last``, and these beats are not counted.

``planeN_ready`` is low when the plane buffer holds 32 cells or the write
queue is full. A cell holds its place in the plane buffer from its beat 0
until its row 1 is read, which a stall can delay for many cycles after the
cell issues. Reads of the plane buffer take priority over the write queue,
and plane writes continue while the pipeline is stalled.


Resequencer
===========

Timestamp a is earlier than b when (b-a) modulo 2^16 is 1 to 32767. Between
two heads, the one with the earlier timestamp comes first, and where neither
is earlier the one on the lower plane number comes first. The fabric must keep
the timestamps of the four heads within one window of 32768 consecutive
values. Outside it the order is undefined, and the block can stop issuing
until ``rst_core_n``.

The head of a plane may issue when it is complete and every other plane
either holds a head that comes after it in this order (beat 0 accepted is
enough) or is empty and idle. One cell issues per slot. An AXI access that
needs a slot is taken at the next slot boundary, ahead of any cell.

A plane is empty when its descriptor FIFO holds no cell. It becomes idle when
it has been empty for ``SKEW_TIMEOUT`` cycles, counted from the cycle in which
it went empty (with ``SKEW_TIMEOUT`` at 0 it is idle as soon as it is empty),
and it stops being idle when its next beat 0 is accepted. A lone cell on a
block whose other planes are idle therefore issues as soon as it reaches the
head, and an idle plane costs one wait of at most ``SKEW_TIMEOUT``, not one
per cell.

The rule is evaluated on the plane state of the previous cycle, and the pick
is registered. A beat 0 sampled at edge e takes part in the pick registered at
edge e+2.

Two heads with equal timestamps issue lower plane first. Cells of one context
that wait on two planes with equal timestamps are therefore taken in plane
order, not in sequence order. Where that reverses them, the cell taken first
is dropped as DROP_GAP, the other as DROP_STALE, and the context resyncs. A
plane that comes back after going idle takes part in the order again from its
next beat 0, and cells that issued while it was idle are not recalled, so
they can leave ahead of an earlier timestamp on that plane.


Resync requests
===============

The request scan visits contexts 0 to 511 in turn and wraps. It moves on by
one context per cycle while the request bit at its position is clear. At a
set bit it waits until at least ``RESYNC_INTERVAL`` cycles have passed since
the last request was accepted, and then presents the request on
``resync_data`` with ``resync_valid``. A request once presented is held until
``resync_ready`` accepts it, even if a refresh clears the bit meanwhile. If
the bit clears while the scan is still waiting for the interval, the scan
moves on without a request. A new ``RESYNC_INTERVAL`` value applies at once,
also to a wait under way. After ``rst_core_n`` the first request waits for no
interval.

``resync_data`` bits 8:0 carry the context and bits 15:9 the pass count, the
number of wraps of the scan since ``rst_core_n``, modulo 128. RESYNC_SENT
counts accepted requests. A request bit stays set until a refresh cell or the
release of a hold clears it, so a stale context is requested once per pass.

If a request is accepted at ``clk_core`` edge a, the next request's
``resync_valid`` is first sampled high at an edge b with b-a of at least
``RESYNC_INTERVAL``. Within one pass the contexts of the requests increase.

A request bit is set or cleared one cycle after the sequence check that
decides it. Only the scan reads the request bitmap, so only the position at
which the scan first sees the change depends on this cycle.


Pipeline
========

Slots
-----

The pipeline runs in slots of two ``clk_core`` cycles, a read cycle followed
by a write cycle. The state and template SRAMs are single-port, so they are
read only in read cycles and written only in write cycles. A cell issued in
slot s reads its state word and template in the read cycle of slot s and
writes them in the write cycle of slot s+1.

The cell of slot s+1 reads its context before the cell of slot s has written
it. When the contexts match, it takes the state word and template from the
forwarding registers instead of the SRAM data. The forwarding registers serve
only the slot right behind their writer. The cell of slot s+2 reads after
that write and takes the SRAM data, because a lane commit can change the
template SRAM between slots. The in-sync bitmap is held in flops and updated
in the sequence-check cycle, so the next cell sees the new bit. The state
forward between back-to-back cells of one context is a one-cycle path and has
no multicycle exception.

The plane buffer is read two rows per cell, row 0 then row 1, in consecutive
cycles. SRAM read data is captured in the cycle after each read, whether or
not the pipeline is stalled, and held until the stage that uses it moves.

Slot accesses from AXI
----------------------

A ``STATE`` read or write, a ``TEMPLATE`` read and a ``HOLD`` write each
take one slot, which the resequencer leaves empty. The access reads in the
read cycle of its slot, writes (if it writes) in the write cycle of the next
slot, takes forwarded data from the cell ahead, and forwards to the cell
behind, as a cell of the same context would. A ``STATE`` write with partial
byte strobes merges its strobed bytes into the word read in its own slot,
forwarded data included. ``STATE`` and ``TEMPLATE`` reads are served for any
context.

A ``STATE`` write takes effect only when ``HOLD`` holds its context. For any
other context it changes nothing and ends with SLVERR. A core reset clears
``HOLD`` without software seeing it, and without this rule a late write could
land on a context that a refresh had brought back into sync, so that a later
cell would be accepted with a sequence that the refresh had already used.

A ``HOLD`` write takes effect in the sequence-check cycle of its slot.
Setting ``HOLD`` clears the in-sync bit of its context in that slot. Moving
``HOLD`` to another context does not release the old one, which stays out of
sync until a refresh or its own hold and release. Releasing ``HOLD`` sets the
in-sync bit of the held context and clears its request bit, and a release
while nothing is held does nothing.

Template lane commits
---------------------

Template writes from AXI collect in a 128-bit staging register. The write of
word 3 commits the staged lane in the first template write cycle of that bank
that no refresh uses, so a commit costs no slot. A commit never uses a read
cycle, and a run of refresh cells of the same bank can delay it without
bound. A cell or template read sees the committed lane when its read cycle
comes after the commit's write cycle. Like a ``STATE`` write, a commit takes
effect only for the context that ``HOLD`` holds, and otherwise changes
nothing and ends with SLVERR.

The other register writes (edit table, ``CLASS_VALID``, ``SKEW_TIMEOUT``,
``RESYNC_INTERVAL``, ``COUNTER_FREEZE`` and counter clears) go to flops, take
effect in one cycle and take no slot. An edit-table read waits for a cycle in
which no cell uses the class select of the table, and takes no slot. A cell
frozen by the stall does not use it, so a read is served during a stall.

Stall
-----

One registered stall signal freezes all pipeline stages, the slot phase and
the SRAM read enables together. Data that an SRAM returns for a read issued
before the freeze is captured in the cycle after the read and held. Template
commits and slot accesses wait while the stall is asserted, and plane writes
go on.

The egress buffer is the output register and one skid entry. The stall is
set at the edge at which the skid entry fills, so the frozen pipeline pushes
no beat while the entry is full, and it clears at the edge at which the entry
empties. With ``egress_ready`` high the stall stays deasserted.

Stage table
-----------

The table gives the cycle schedule of the RTL. Cycle I is the issue cycle of
a cell, which is the read cycle of its slot. In cycle I-1 the resequencer
evaluates its rule on the plane state of the previous cycle and registers the
pick.

.. list-table:: Stage table
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - I
     - Pick. Plane read of row 0, state and template SRAM reads.
   * - I+1
     - SRAM data captured, whatever the stall. Plane read of row 1.
   * - I+2
     - Sequence check and per-cell rules, with the state and template
       forwards. The class valid bit and the edit entries of the class are
       sampled (edit sample cycle). The payload bytes of row 0 are held.
   * - I+3
     - State and template SRAM writes (write cycle of the next slot). Delta
       engine: delta positions, field windows and operands. Payload rotated
       by 64, 32, 16 and 8 bytes.
   * - I+4
     - Delta adders, checksum terms, per-edit and pair sums.
   * - I+5
     - Checksum totals in carry-save form. Payload rotated by 4, 2 and 1
       bytes, header mask and framing.
   * - I+6
     - End-around-carry add, write-back of the edited fields, header merge.
       First beat pushed into the egress buffer.
   * - I+7
     - ``egress_valid`` with the first beat.
   * - I+8
     - Second beat, for a cell of two beats.

The planned schedule left three of the twelve cycles for wire stages across
the die. The RTL spends one of them on the depth of the delta engine, and two
remain.

.. list-table:: Figures taken from the RTL
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Meaning
     - Value
   * - D
     - ``clk_core`` edges from t8 (defined under Latency) until the cell is
       complete at the head of an empty plane buffer
     - 2
   * - Descriptor delay
     - Edges from the beat-0 handshake until the registered pick can take
       the descriptor into account
     - 2
   * - Edit sample cycle
     - Cycle of the cell's path in which its class valid bit and edit
       entries are sampled
     - I+2
   * - AXI request delay
     - ``clk_core`` edges from the AXI handshake that completes an access to
       its slot request or commit request, with the slave idle
     - 4
   * - Stall delay and skid depth
     - Cycles from the filling of the skid entry to the freeze, and the
       beats that the egress buffer holds
     - 0, and 2 (output register and one skid entry)
   * - Latency
     - As defined below, at most 12
     - 9 in the best slot phase, 10 in the worst

Latency
-------

Let t8 be the ``clk_core`` edge that samples the eighth beat of a cell
(``planeN_valid``, ``planeN_ready`` and ``planeN_last`` high). A cell that
enters an empty plane buffer is complete at its head at edge t8+D. When the
other planes are idle, no slot access is waiting and ``egress_ready`` is high,
the first beat of the cell is sampled on the egress bus (``egress_valid``
high) at edge t8+D+latency. The latency includes the wait of up to one cycle
for the next slot boundary and must be at most 12 in either slot phase, as
the admission accounting of the egress buffer assumes. The latency run
prints the largest value it sees as ``FIGURE latency_cycles``.

In the RTL the cell is complete at its head at edge t8+2. The pick that
takes it is registered at edge t8+3, which starts cycle I when that cycle is
a read cycle and one cycle later when it is not, and ``egress_valid`` is
first sampled high at edge I+8. The latency is therefore 9 in the best slot
phase and 10 in the worst.

Rate
----

With all four planes full the block issues one cell per slot, 550 Mcells/s at
1.1 GHz. Template downloads, edit-table and register writes take no slot and
leave the rate unchanged. Each ``STATE`` access, ``TEMPLATE`` read and
``HOLD`` write costs one slot, and dropped cells take their slot as well. The
workload run counts the cells whose first egress beat is accepted over a
steady window of n cycles of period P (in ns, the ``+period_ns`` of the run)
and prints 1000 times that count, divided by n times P, as
``FIGURE mcells_per_s`` (550.05 at one cell per slot and P = 0.909). It must be at least 550.


Resets
======

Both resets are synchronous and active low, so all flops can be scan flops
(the ASAP7 scan flop has no asynchronous reset). The flops of each domain
take its reset input directly as a synchronous reset. The AXI side samples
``rst_core_n`` directly, which is a timed path because the clocks are
synchronous. The core takes ``rst_axi_n`` from a ``clk_axi`` register, which
delays its view of the reset by one ``clk_axi`` edge. It acts at the first
``clk_core`` edge after the slave has, and it then already sees the request
toggle that the reset cleared. Each domain acts on the other's reset at the
first edge at which it sees it, ahead of any toggle compare, and clears its
own toggle and copy then. The handshake outputs are flops, since
the port budgets leave no time for a path from a reset input to an output.
No port accepts a transfer while the logic behind it is in reset. The exact edges at the ports are given under Resets in the interface
document.

``rst_core_n`` alone clears the pipeline, the plane buffers (empty), the
descriptor FIFOs and idle timers, the in-sync and request bitmaps, the
request scan, the counters, ``SKEW_TIMEOUT``, ``RESYNC_INTERVAL``,
``COUNTER_FREEZE``, ``CLASS_VALID``, ``HOLD``, the template staging register
and the core copies of the toggles. Edit entries and SRAM contents are kept, so all contexts
start out of sync and each is brought back by a refresh or a hold release.
Normal cells are dropped as DROP_CLASS until software sets ``CLASS_VALID``
again. An AXI access cut by the reset ends with SLVERR, even while the reset
lasts, and is never replayed. It may or may not have taken effect before the
reset, so SLVERR after a core reset means that the outcome is unknown.
Software learns of a core reset only from SLVERR or by reading
``CLASS_VALID`` and ``HOLD``. After the reset each plane finds the next cell
boundary from ``planeN_last``, and a cell cut on the egress bus is left open
for the receiver (see Resets in the interface document).

``rst_axi_n`` alone clears the AXI slave, both toggles and their copies. An
access has started once the core has copied its address, data and strobes
into its own registers, at an edge at which it did not yet see the reset. A
started access completes in the core, its response is discarded and the
acknowledge toggle does not change, and an access not yet started is
dropped. The core takes no new request until the started one has finished.
Cells keep flowing. ``HOLD`` survives the reset, so after it software must
read ``HOLD`` and finish or release an install that was under way, because
cells of the held context are dropped without a request until then.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - The core logic is cleared at one edge. The AXI side sees the reset
       only at ``clk_axi`` edges, every second ``clk_core`` edge, and needs
       two of them, the first to clear the toggles and cut the outstanding
       access and the second to see the toggles cleared before it sends a new
       request. That takes 4 ``clk_core`` cycles in either phase, and 8
       leave the same again for the reset fanout and the port delay.
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - The AXI slave is cleared at one ``clk_axi`` edge. Through its
       register the core sees the reset from the next ``clk_core`` edge and
       needs two ``clk_core`` edges, the first to clear its toggle copies and
       the second to see them cleared. The 4 ``clk_axi`` cycles (8
       ``clk_core`` cycles) leave the rest for the reset fanout and for the
       AXI master, which shares this reset.

Both resets may be asserted together, in either order, and released in
either order.


Clocks, modes and scan
======================

Both clocks come from the chip's clock spine at the southwest corner.
``clk_core`` has a period of 909 ps and ``clk_axi`` of 1818 ps. ``clk_axi``
is divided outside the block and edge-aligned with ``clk_core``, so paths
between the domains are timed and need no synchronizers.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - 909 ps and 1818 ps
     - 0 by case analysis
   * - ``shift``
     - both 10 ns (100 MHz)
     - Left free and timed as an input within the 4 ns shift budget, so
       the change from shift to capture is timed

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. The derate
is 5% on cells and nets and 10% on the typical-only SRAM views.

All flops are scan flops. Sixteen chains are stitched by placement after the
first global placement, chains 0 to 14 on ``clk_core`` and chain 15 on
``clk_axi``, so no chain mixes clocks. Once the clock tree stands, each chain
keeps its flops and port buffers and is reordered by clock leaf, the net that
drives a flop's clock pin. The flops of one leaf follow one another by place,
and the next leaf is the nearest of those whose mean arrival lies within 5 ps
of the latest leaf left. A hop within a leaf then sees no skew, and a hop
between leaves goes to an earlier leaf or to a later one by at most 5 ps, so
the chains need few hold buffers. A chain holds at most 1,333 flops of the
design, and the spare flops that join it (Spare cells).
Wide register banks sit behind ``hdc_clock_gate``, an ASAP7 integrated clock
gate whose test enable is ``scan_en``. In the layout, a gate whose flops
number over 24 or span over 30 um is split into regional copies, one for
each compact group of its flops, placed among them. Every copy shares the
gate's clock, enable and test enable, so no clock tree stands behind a gate.

A trunk of large buffers on M6 and M7 runs from the corner to tap points at
the two plane channels, the context store, the delta engine, the control
block and the north and south halves of the egress strip, and clock-tree
synthesis builds the trees on M2 to M5 below the taps, with the clock gates
as sinks. The trunk reaches the east side through the plane corridor and the
west side through the south channel. Taps that the trunk reaches early are
delayed after their tap buffer to the latest tap's median arrival. Each SRAM
clock pin has a buffer of its own, hung on the nearby tree net whose arrival
plus the buffer's delay comes closest to the median arrival of its tap's
registers. The eight plane SRAMs aim 40 ps ahead of that median, so that the
clock carries part of the 50 ps hold time of their inputs, whose setup keeps
over 80 ps at SS. One more tree level, about 25 ps, would put the west plane
SRAMs past the skew limit. The trunk is defined by construction as the nets from each
clock port through the buffers that the trunk script places, up to the input
of each tap buffer. The trunk script names these nets, and the routed-design
check reads exactly that set. The clock ports are on M6, and the via stacks at
a trunk net's own pins are not counted as wire, where no joint of a stack is
longer than the track pitch of the layer above. The trunk nets are routed in
detail first, with every other net held, so that the tracks over each trunk
pin are free for its own stack, and are then held as fixed metal, one
track wider on each side, while the other nets route round them, so that
no wire of that route lies on the track beside a trunk. ``clk_axi`` is balanced to
``clk_core`` at the registers where they meet. Insertion delay must be at
most 350 ps and skew at most 80 ps, over every register and SRAM clock pin of
each clock at SS.


Floorplan
=========

Data flow runs west to east. The die is a rectangle of aspect ratio at most
1.5, sized so that standard cells and macros fill 54% of the core after scan
insertion (see Sizes and margins). Macros are placed in R0, MY, MX or R180
only, on the manufacturing grid, with a keep-out of 2 um on each side. Their
pins are on one vertical edge on M4, and M1 to M4 are blocked over them, so
only M6 crosses a macro eastward.

From west to east the die holds:

* A strip of 10 um along the west edge with the plane and resync port
  registers.
* The eight plane buffer SRAMs in two columns of four, all pin edges facing
  east. The west column holds planes 0 and 1 and the east column planes 2 and
  3, each plane's pair stacked, plane 0 at the south. A strip of 14.04 um
  below the columns holds the reset and scan registers, and a control strip
  of at least 20 um above them holds the control block under the AXI pins.
* East of each column, a channel of 30 um with the receive logic of its two
  planes and a select of the row being read, so only one 512-bit row per
  column crosses eastward.
* The eight template SRAMs as facing pairs, bank 0 along the south edge and
  bank 1 along the north edge, lanes from west to east, with a lane channel
  of 12 um between the pin edges of each pair. Between the two rows runs the
  corridor with the context store logic, the sequence check, the resync logic
  and the delta engine. Each state SRAM heads the template row of its bank,
  2 um west of the first lane, with its pins west towards the plane channel:
  bank 0 under the corridor's south edge and bank 1 over its north edge. So
  the corridor's whole height stays open to the eastward data flow. (The
  state SRAMs first stood as a facing pair in the corridor's west end, where
  they left only M6 to the flow over 42 of the corridor's 51 um; see run
  record R7.)
* A strip of 64.7 um along the east edge with header assembly, the payload
  delay registers and the egress registers, byte lanes in bit order from the
  south. The 64- and 32-byte stages of the byte shifter may sit further west,
  where more vertical tracks are free.

.. list-table:: Pins
   :header-rows: 1
   :widths: 26 74

   * - Ports
     - Placement
   * - ``clk_core``, ``clk_axi``
     - West edge at its south end, on M6, off the reserved tracks
   * - ``plane0_*`` to ``plane3_*``
     - West edge on M4, plane 0 southmost
   * - ``resync_*``
     - West edge on M4, north of plane 3
   * - ``egress_*``
     - East edge on M4, ``egress_data`` bit 0 at the south and the bits in
       order, the side signals north of bit 1023
   * - ``axi_*``
     - North edge on M5
   * - ``rst_core_n``, ``rst_axi_n``, ``scan_*``
     - South edge on M5, the resets nearest the corner


Manufacturability rules and power grid
======================================

One rule script, run in every layout stage from the installed kit, only
tightens the kit:

* Signals use M1 to M7, and M8 and M9 carry power.
* Clock trunks route on M6 and M7 alone.
* Every fourth M6 and M7 track, counted from the kit's track origin, is
  reserved for chip routing and holds no block metal. The kit's M6 tracks lie
  at y = 0.016 + 0.064k um and its M7 tracks at x = 0.016 + 0.064k um, and
  the tracks with k a multiple of 4 are reserved.
* Clock gates and every cell with five or more signal pins get one site
  (0.054 um) of padding on each side. The ASAP7 scan flop has five, so all
  flops are padded.

The routed-design check counts clock-trunk wire below M6, signal wire on
reserved tracks, and padded cells with a cell other than filler within one
site. All three counts must be zero.

The power grid has M1 and M2 rails, M5 straps and an M8 and M9 mesh. Its via
stacks through M6 and M7 land off the reserved tracks. The SRAMs join the
grid by M5 straps over their M4 power pins.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.27 (rows)
     - Rails along the rows
   * - M5
     - 0.12
     - 2.048
     - Straps over cells and SRAMs, the SRAMs' M4 pins joined where they
       cross
   * - M8
     - 1.6
     - 9.216
     - Horizontal mesh, fed down to M5 by one-cut stacks at each crossing
   * - M9
     - 1.6
     - 12.8
     - Vertical mesh under the bumps, and the block's supply pins

The VDD and VSS straps of each layer interleave at half the pitch. Every
pitch is a multiple of 0.256 um, the spacing of the reserved tracks, so the
stacks stay on the middle track between two reserved ones.


Sizes and margins
=================

Each figure below is derived by hand from the LEF views, the kit's track and
RC data and the register counts of the architecture, and is an estimate
unless a run is named with it.

Macros
------

.. list-table:: Macro areas from the LEF views
   :header-rows: 1
   :widths: 26 22 10 18 24

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area in all (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     - 1,556.1
     - 12,448.8
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     - 1,404.5
     - 11,235.8
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 2
     - 351.1
     - 702.2
   * - Total
     -
     - 18
     -
     - 24,386.9

Die
---

The core area follows from the standard-cell area A of the synthesized
netlist after the scan-flop swap, the macro area and the 54% utilization:

    core area = (A + 24,387 um2) / 0.54

The swap from ``DFFHQNx1`` (1.08 um wide) to ``SDFHx1`` (1.35 um) adds 0.073
um2 per flop if A is taken before it. The core height is the larger of the
height for an aspect ratio of 1.4 and 222 um, which holds the four plane
SRAMs of a column on the row grid (4 x 46.98 um), the 14.04 um south strip
and a 20 um control strip. The width is the area divided by the height, and it
must leave room for the arrangement from west to east, with the state SRAMs
heading the template rows and the egress strip at least 60 um:

    10 + 2 x (33.25 + 30) + (8.36 + 2) + (4 x 16.72 + 2 x 12 + 1) + 60 = 299.7 um

The egress strip takes what the core's width leaves, 64.7 um at the core of
303.4 um.

The aspect ratio must stay within 1.5. The height is rounded to the row
height (0.27 um) and the width to the site width (0.054 um), and the die adds
a margin of four rows (1.08 um) on each side for the pins.

From release 1.2 on, the outline is frozen with the chip's floorplan: the
core stays at release 1.1's 303.426 by 221.940 um (die 305.586 by
224.100 um) for any netlist whose cells fill it to within half a point of
54%, and the floorplan stops otherwise. Synthesized with the SRAM inputs'
transition limit, the netlist has 14 um2 more cells, which would have
widened the die by three sites, past the outline goal of 68,500 um2.

The first estimate was about 300 by 200 um, which leaves 8,013 um2 for
standard cells at 54%, and a 200 um core cannot hold the plane columns with
their strips. The register inventory below comes to about 24,800 scan flops,
9,050 um2 without padding, and with a logic allowance of about 2,500 um2 the
estimate moves to a core of about 303 by 222 um (aspect ratio 1.36). Below
A = 11,870 um2 the arrangement, not the area, sets the width, and the plane
channels are then narrowed to hold 54%.

Synthesis run S2 counted 63,447 cells
at E = 4, 69,879 at E = 6 and 76,893 at E = 8, so E is set to 4, the value
nearest 50,000. The count stays above the 50,000 of the first estimate
because of the 1024-bit egress datapath with its skid entry and the four
32-entry descriptor FIFOs. At E = 4 the area is 34,344 um2, of which 23,834.8
um2 are SRAMs, so A is about 10,509 um2 before the scan-flop swap. Synthesis
counts the SRAMs by their library area, 552 um2 less than the LEF outlines
above, and the floorplan uses the LEF figure. Placement run P3
sized the die at 305.5 by 224.1 um (aspect ratio 1.36), at 54.0% utilization
in the floorplan and 54.8% after placement. Its core, 303.4 um wide, is set by
the area. That outline, 68,482 um2, is the specification's goal of at most
68,500 um2 for the die.

.. list-table:: Die
   :header-rows: 1
   :widths: 28 24 24 24

   * - Basis
     - Standard cells A (um2)
     - Core (um)
     - Utilization
   * - First estimate
     - 8,013
     - 300 x 200
     - 54%
   * - Register inventory and logic allowance
     - about 11,550
     - 303 x 222
     - 53% at 30 um channels
   * - First synthesis, E = 4
     - 10,509 before the scan-flop swap
     - 303.4 x 221.9 (die 305.5 x 224.1)
     - 54.0%, 54.8% after placement

Regions
-------

Each region's padded cell area should stay below 70% of its space after the
keep-outs, which leaves room for buffering and timing repair. A padded scan
flop takes (1.35 + 2 x 0.054) x 0.27 = 0.394 um2. The table gives the
registers that the architecture fixes (E = 6) at a core of 303 by 222 um.

.. list-table:: Regions at the first estimate
   :header-rows: 1
   :widths: 22 14 30 14 20

   * - Region
     - Space (um2)
     - Main registers
     - Padded area (um2)
     - Register density
   * - West port strip
     - 1,780
     - Plane and resync port registers (542)
     - 213
     - 12%
   * - Control strip
     - 2,460
     - Counters, staging, AXI holders and toggles (about 800)
     - 315
     - 13%
   * - Plane channel (each)
     - 4,890
     - Two packers (768), two write queues (2,048), read row (512)
     - 1,310
     - 27%
   * - Corridor with lane channels
     - 5,910
     - Context store (2,069), delta engine with the edit table (3,057),
       descriptor FIFOs and pick (3,576), resync (552)
     - 3,643
     - 62%
   * - Egress strip
     - 16,210
     - Payload delay (2,048), shifter stage (1,408), output register
       (2,058), skid buffer (about 2,068)
     - 2,985
     - 18%

A plane channel also holds 1,536 write and read multiplexers (about 200 um2)
and about one hold cell on each of its 1,056 SRAM inputs (2,259 on the 2,112
plane SRAM inputs of run R13, about 75 um2 a channel), which bring it to
about 32%. At 70% a channel would need about 18 um, so the
30 um channels have room to spare.

The floorplan places every SRAM on a row where its M4 pins fall on the M4
tracks, which only one row in eight allows. That opens gaps of 1.8 um in the
plane columns and narrows the corridor from 53.9 um to 51.0 um and the
control strip from 20.2 um to 16.4 um, below the 20 um sized above. Run R1
placed and routed the block on that floorplan with no router violation.

The corridor holds the most. Its space is the 91 um by 50 um between the
template rows, plus the four lane channels (8 um by 84 um after keep-outs).
With the state SRAMs at the heads of the template rows the corridor is no
longer narrowed at its west end. Its registers alone fill
about 62%, so with the delta engine's logic (about 1,200 um2 estimated) it
passes 70%. It opens on the east plane channel to the west and on the egress
strip to the east, which have about 1,600 um2 and 7,000 um2 to spare at 70%,
and placement spreads the descriptor FIFOs into the first and the last stage
of the delta engine into the second. The egress strip is sized by vertical
tracks, not by area.

Placement run P3 checks these regions and the track budgets
below at the density and global-route congestion of the placed design. The
global route has no overflow and uses 20.3% of the routing resources, and its
hottest spot is 124% at (168, 140) um, in the corridor. Detailed routing
must still confirm the plane channels, the M6 crossings and the shifter
tracks.

M6 over the plane columns
-------------------------

A plane column is four macros stacked, 187.2 um high. At the M6 pitch of
0.064 um it spans 2,925 tracks. One in four is reserved, which leaves 2,193
free tracks, and the router's 25% capacity reduction leaves about 1,645.

.. list-table:: Signals crossing the east column on M6
   :header-rows: 1
   :widths: 70 30

   * - Signals
     - Count
   * - Selected read row of planes 0 and 1
     - 512
   * - Ports of planes 2 and 3 (128 data, valid, last, ready each)
     - 262
   * - Descriptors and status of planes 0 and 1 (27 + 4 each)
     - 62
   * - Resync port
     - 18
   * - Read control to the west channel
     - 4
   * - Total
     - 858

The east column therefore carries about 860 signals on 2,193 free tracks
(39%, or 52% of the router's capacity). The west column carries the four plane
ports and the resync port, 542 signals (25%). Without the row select in each
channel, two 512-bit rows would cross the east column.

The global router counts tracks only, so it packs the M6 wires that cross a
macro as densely in front of its pin edge, where the M4 pins are reached
from above, as anywhere else over the macro. Every global route of the
routing stage, the routed repair and the ECO therefore takes 30% of the M6
capacity away in a strip of 3 um inside the pin edge of each SRAM. No
track, blockage or shape is added. On R19 the tightest global-route area
reads 116% against R17's 120%, below release 1.1's 119% (run record R19),
and on R20 and R22, which share the global route, 118% (run records R20
and R22).

Vertical tracks for the byte shifter
------------------------------------

The byte lanes of the egress bus run in bit order along the east edge, so the
shifter's stages move bytes north and south. A stage that rotates by k bytes
takes k byte lanes across the mid-height line in each direction, 16k wires.
The seven stages (k = 1, 2, 4 to 64) need 16 x 127 = 2,032 crossings, and
the 64- and 32-byte stages alone need 1,536.

The vertical layers are M3 (pitch 0.036 um), M5 (0.048 um) and M7 (0.064 um,
three in four free), which give 27.8 + 20.8 + 11.7 = 60.3 tracks per um of
width, or 45.2 after the router's 25% reduction. The M5 power straps take a
further share of M5.

.. list-table:: Shifter crossings against the strip width
   :header-rows: 1
   :widths: 30 35 35

   * - Strip width
     - Usable vertical tracks
     - Crossings used
   * - 40 um
     - 1,810
     - 112%
   * - 64.7 um
     - 2,925
     - 69%
   * - 75 um
     - 3,394
     - 60%

The strip of 64.7 um leaves 31% of its vertical tracks for the straps, the
clock trunk and pin access. It was 75 um until the state SRAMs moved into
the template rows (run R7). The hottest spots of the routed layouts since
then lie at SRAM pin edges, none in the strip. Placing the 64- and 32-byte
stages further west leaves 496 crossings in the strip.

Transition limit
----------------

The SRAM views allow 227 ps at their inputs, where the cells' own views
allow 320 ps. The timer takes a pin's default limit from the first library
that it reads, so the SRAM views' limit never reaches their pins, and a
limit cannot be set on a pin. The constraints of both modes therefore set
227 ps on the design, and every pin is held to it. Placement and every
repair run against the cells' own 320 ps, and each stage that repairs ends
by repairing the pins left over 227 ps, which were none after detailed
placement and after the tree and 11 on the global routes in run R14.
Repaired against 227 ps throughout, the layout took 88,555 cells and 8,066
hold buffers, against 81,006 and 5,046 (run R14; R17 has 80,972 and
4,800, R19 80,939 and 4,875, R20 82,016 and 4,859, and R23 82,028 and
4,870, with one delay cell of the pad at TT). Synthesis reads the limit
too, which changes its netlist and area slightly, so the floorplan keeps
the core of release 1.1 (Die).

Hold repair and margins
-----------------------

Hold is repaired three times, each over the 8 ps of hold uncertainty: by
15 ps after the clock tree on placement wires, by 20 ps on the global
routes, and by 17 ps after detailed routing, on the extraction and
constraints that sign-off reads. Detailed routing takes up to about 12 ps
of the padding on the global routes at FF, and the routed repair, which may
use buffers only, added 2,894 with 15 ps there and 128 with 20 ps (run R14;
110 on R17, 112 on R19, 175 on R20 and 186 on R22 and R23). The routed repair pads only the hold ends that
miss its margin and leaves the ends that meet it as they are. Left to keep
slack in hand at every end, it padded about 1,100 ends that already met
17 ps on the routes with the M6 cut and added 1,320 buffers (run record
R19). The routed margin is the 15 ps that the
block keeps at FF plus the largest difference seen between the routed
repair's timing and sign-off's, 1.1 ps (run R12). The repair rounds time SS
and FF only. After them the stage times TT and gives each end under 27 ps of
hold at TT, the +25 ps that the block keeps there and 2 ps for the
difference to sign-off (1.4 ps on R22), a delay cell in front of its pin;
on R22 one input path read +23.7 ps at sign-off, and on R23 one cell was
added (run R23).

The first two repairs and the pad at TT may use the kit's RVT delay cells, ``HB1xp67`` to
``HB4xp67``, which give 21 to 52 ps at FF for 0.058 to 0.102 um2, where a
``BUFx2`` gives 18 ps for 0.073 um2. At SS they are about twice as slow, and
their output edge reaches 137 ps at 5.8 fF and 256 ps at 11.5 fF, against
the 227 ps limit of the SRAM inputs. Each delay cell is therefore held to
6 fF of load, and hold repair keeps 40 ps of setup slack on the paths that
it pads. The routed repair adds buffers only, the pad at TT aside, whose
delay cell drives the one register pin it pads, and keeps 30 ps of setup
slack, since it reads setup 1 to 4 ps below sign-off.

The plane SRAM inputs ask 50 ps of hold at every corner. Their clocks come
40 ps ahead of their registers at SS, which gives about two thirds of that
at FF, so each input still needs about 20 ps, one delay cell.

Clock insertion and skew
------------------------

The farthest tap is in the egress strip, about 430 um of trunk from the
corner. A trunk segment of 100 um is a ``BUFx12f`` driving 100 um of M6
(1.19 kohm and 17.6 fF from the kit's M6 RC of 11.9 ohm/um and 0.176 fF/um)
and the next buffer. The SS library gives the buffer about 29 ps at 23 fF and
20 ps input slew in LVT, and the wire adds about 11 ps, so a segment costs
about 40 ps. The trunk and tree buffers are SLVT, which is about 20% faster,
and the route to the egress taps takes three segments of about 150 um.
Behind each tap, the tree takes three buffer levels and a regional clock
gate, about 30 ps each in SLVT.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Budget (ps)
     - Derivation
   * - Trunk to the farthest tap
     - 200
     - Three segments of about 150 um and the tap's input
   * - Tree below a tap
     - 125
     - Three buffer levels and a regional clock gate of about 30 ps
   * - Margin
     - 25
     -
   * - Insertion delay
     - 350
     - Limit of the specification

.. list-table:: Skew budget at SS
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Budget (ps)
     - Derivation
   * - Tap arrival mismatch
     - 20
     - Near taps are delayed by trunk buffers to match the farthest
   * - Tree skew below the taps
     - 40
     - Registers and SRAM clock pins balanced together
   * - Margin
     - 20
     - Also covers ``clk_axi`` balanced to ``clk_core``
   * - Skew
     - 80
     - Limit of the specification

The 5% derate on the part of the tree that two registers do not share (at most
about 16 ps) is taken by timing, not by this budget. Each tap's tree is
built in a call of its own, since built together the trees were balanced
against one another and the north egress tree came 18 ps slower than
alone. The taps are then balanced to a target held through the rounds, on
estimates of the tree wires with the trunk layers' values (M6 and M7),
since the default estimate put the far egress taps about 20 ps later than
the rest. The layout of sign-off run G21 (run R23) measures 300.2 ps of
insertion delay and 51.3 ps of skew for ``clk_core`` at SS, and 289.3 ps
and 5.9 ps for ``clk_axi`` (R20, run G18: 304.6, 51.7, 294.3 and 6.2 ps;
release 1.1, run G6: 322.2, 55.8, 312.0 and
4.2 ps; the first base of release 1.2, R14: 341.0, 61.7, 326.6 and 6.7 ps;
release 1.2's base R19: 313.2, 46.5, 291.6 and 6.8 ps).
The earliest ``clk_core`` sink is the clock pin of a plane SRAM, which is
clocked ahead on purpose (Hold repair and margins), and the latest a plane
register. The trees built alone have more buffers, and the clock network
draws 10.6 mW on R23 (run G21), on R20 (run G18) and on R19 (run G16) against 10.2 mW on
R14.

IR drop and bump feed
---------------------

Static IR drop must be at most 3% per rail. Sign-off judges it at the power
analysis's typical corner, 21 mV at 0.7 V. The block is one level fed
directly from the chip's bumps, so it takes the whole 3%. Each
rail's bumps are 50 um apart, about 24 per rail on a 303 by 222 um core. Each
bump is given to the IR analysis as source points along the M9 straps of its
rail under its 16 um pad, not as a single point.

The SRAMs add 8 x 3 + 8 x 2.5 + 2 x 1 = 46 mW (estimates). The template rows
carry 24 mW of that over 11,236 um2 of macros, about 2.1 W/mm2, and are the
densest load. The standard-cell power comes from the workload run's activity.
The drop is measured by the IR run with the bump sources above, and its figure
is an estimate because it rests on the typical-only SRAM models. The SRAMs
draw 108 of the block's 145 mW in the workload, their Liberty power and the
figures above together, and the drop is highest at the state SRAMs, the
narrowest macros, at 4.1 mW each (11.7 W/mm2). Their current reaches the
mesh through the one-cut stacks where M8 crosses the M5 straps over them,
so the M8 pitch sets the drop there. M5 straps at a pitch of 2.048 um put
four straps of each rail over a state SRAM.

A tenth of the limit is kept in hand, so the drop must stay at or below
2.7% on each rail. With M8 at the M9 pitch of 12.8 um, sign-off run G3 read
2.90% on VDD. With M8 at 9.216 um and the state SRAMs at the heads of the
template rows, sign-off run G4 reads 2.01% on VDD (14.1 mV, at the state
SRAM of bank 1) and 1.98% on VSS (13.9 mV, at the plane 0 SRAM), both
estimates. ``make estimate-ir`` gives a quicker estimate of a layout stage,
which read 2.88% on VDD for the routed layout of G3 and 2.09% for the
placed layout of G4.


Spare cells
-----------

The block is placed eight times on the chip, so a logic change found after
its base layers are made would need every mask again for each copy. From
release 1.2 on, the layout therefore carries spare cells, and a small change
is brought as a metal-only ECO that reconnects them (Barbet-HDC metal-only
ECO guide).

The spares are grouped in clusters. A full cluster holds the gates that the
netlist uses most and that a late fix needs, in the drive strength that
synthesis chose for each, one scan flop for a new register and one delay cell
for hold. No clock gate is spared, since a new register takes a spare flop
with its enable in logic.

.. list-table:: Cluster contents (all RVT)
   :header-rows: 1
   :widths: 22 14 14 50

   * - Cell
     - Full cluster
     - Lane channel cluster
     - Reason
   * - ``INVx1``
     - 2
     - 1
     - Second most used gate of the netlist, and the polarity of any fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
     - Any function, and the enable of a new register
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0
     - A mux or a gated term in one cell
   * - ``AO32x1``
     - 1
     - 0
     - The netlist's most used gate
   * - ``XOR2x2``
     - 1
     - 0
     - The netlist's only XOR, for a compare or a parity
   * - ``BUFx2``
     - 1
     - 1
     - A repeater or a hold buffer
   * - ``HB1xp67``
     - 1
     - 1
     - The kit's smallest delay cell, for hold
   * - ``SDFHx1``
     - 1
     - 0
     - The design's scan flop
   * - ``TIELOx1``
     - 1
     - 1
     - Holds every input of the cluster low

A full cluster takes 1.487 um2 and a lane channel cluster 0.394 um2. About
1.5% of the routed standard-cell area of release 1.1 (13,572 um2) is spent,
200 um2, which gives 133 full clusters and the four lane channel clusters,
199.4 um2 in all.

The clusters are placed after global placement by a script that reads the
SRAMs, the rows and the trunk points from the layout. A cluster stays 2 um
clear of every SRAM, out of the 6 um band in front of each SRAM pin edge,
where the SRAM inputs and their hold cells make the hottest global-route
areas, and 5 um clear of every trunk buffer's point. Every register outside
the lane channels must have every cell of a full cluster within 25 um
(Manhattan). The script takes sites on a 2.5 um grid one at a time, each
where it reaches the most registers within 18 um of their 2.5 um bin, which
leaves room for the bin, the cluster's own extent and legalization. Once
every register is reached, a register that n sites reach counts 1/(n+1), so
the remaining clusters go where the registers are densest.

The lane channels between facing template SRAMs are 12 um wide and lie
wholly within two pin-edge bands. Each holds a small cluster halfway up, and
the registers of a channel are judged apart, by their reach to that cluster
and to the nearest full cluster, which ``make report-cells`` prints.

Every input of a cluster is tied low by its own tie cell, and every output is
left open. The gates, the tie cell and the tie net are dont_touch. The
spare flop is not, because a dont_touch flop stops the tree builder: its data
input is tied, its scan enable is ``scan_en``, and its clock pin joins the
``clk_core`` port net before the trunk is built, so that it hangs on a leaf
of the free-running tree and is clocked in every cycle. It is stitched into
the ``clk_core`` chain of the nearest flop of the design. A chain holds at
most 1,333 flops of the design, and its spare flops besides.

The spares are fixed where the first legalization of detailed placement
puts them. From the stitch to the final layout, every stage checks that each
planned spare is present with its master, in its place, tied and open as
planned, and that each spare flop is clocked from ``clk_core`` through no
clock gate and stands on a chain, and stops otherwise.

Protocol model findings
=======================

The context protocol and the context pipeline were model-checked in Murphi
before the RTL of the context store and the resync logic was written. Both
models run with ``make model``, outside CI, on four threads with a limit of
300 s, at the smallest size at which requests collide, with the fields of
idle entries left undefined.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 14 38 16 12 20

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Protocol
     - 2 contexts, sequence numbers modulo 2, 2 edit entries, at most 2
       resets per run
     - 6,107,240
     - 105 s
     - no error
   * - Pipeline
     - 2 contexts in one bank, 2 template lanes, sequence numbers modulo 2,
       2 byte strobes
     - 20,158,176
     - 111 s
     - no error

The times are from one ``make model`` run with other jobs on the machine,
and the protocol time includes its liveness proof.

The protocol model treats every cell and access as a message that the core
handles at once. It holds the expected sequence, state word, one template
lane, in-sync and request bits of each context, ``HOLD``, ``CLASS_VALID``
with one class, and the request and acknowledge toggles of the AXI crossing.
Software runs an edit-table update and a template install, and both resets
are explored alone, together and one during the other. The model checks that
no normal cell is accepted out of sequence or from a broken stream, that
none is sent with a mixed template or a half-written class, that a stale
context keeps its request bit until a refresh or a release, that the core
never runs an access that nobody issued or runs one twice, that AXI never
gets OKAY for an access that the core did not run, and that every context and
every access can always return to service. It leaves out the
planes, the resequencer and timestamps (any sequence number may follow any
other, so every loss and reordering within a context is still covered),
payloads and lengths, reserved kinds, the scan order and interval, the
counters, AXI reads and arbitration, the staging words before a commit and
the timing of a slot.

The pipeline model steps the slot phase cycle by cycle with the state SRAM
and two template lane SRAMs of one bank, the in-sync bitmap, ``HOLD``, the
forwarding registers, the SRAM outputs, the two slots in flight, the lane
commits and the registered stall, and compares every result with an atomic
reference in slot order. It checks that every read returns the value of the
last write before it in slot order, that no SRAM is asked for two accesses
in one cycle and that no captured value is an undefined SRAM output. It
leaves out the second bank, the request bitmap and the scan, the delta
engine, the egress buffer, the plane SRAMs, both resets and the toggle
crossing, and checks no liveness beyond deadlock.

The models could pass only after the following decisions, which are now
rules of this specification and of the interface document:

* A ``STATE`` write or lane commit takes effect only for the held context,
  and otherwise ends with SLVERR (Slot accesses from AXI).
* Setting ``HOLD`` clears the in-sync bit of its context, and a release
  while nothing is held does nothing (Slot accesses from AXI).
* ``HOLD`` survives ``rst_axi_n``, an access has started once the core has
  copied it, each domain acts on the other's reset before any toggle
  compare, and SLVERR after a core reset means that the outcome is unknown
  (Resets).
* The forwarding registers serve only the slot right behind their writer,
  SRAM data is captured in the cycle after the read whatever the stall, and
  a lane commit uses only a free write cycle of its bank (Pipeline).
* A request presented on ``resync_*`` is withdrawn by a core reset.

The first version of the protocol model, with two planes, timestamps and
sequence numbers modulo 4, found two counterexamples (C1 and C2). In both,
two cells of one context with equal timestamps leave in plane order, not in
sequence order, and enough cells are lost that the short sequence number
wraps, so an old or out-of-order cell is accepted. Neither is a fault at 16
bits, but the sequence check is modulo 2^16, so the block cannot see a run
of lost and overtaken cells of one context that is a multiple of 65,536 long.
That version ran past 15 minutes at sequence numbers modulo 8 and was cut
down to the present model.

Each model was also changed in a copy to see it fail, and every copy failed
within seconds: accepting writes to a context not held (P1), keeping the
in-sync bit at a hold (P2), acknowledging an access cut by ``rst_axi_n``
(P3), ignoring ``rst_core_n`` on the AXI side (P4), a stale cell without a
request (P5), taking a request during ``rst_axi_n`` (P6), no state forward
(Q1), a template forward kept past its slot (Q2), capture only when the slot
moves (Q3) and a commit in a read cycle (Q4).

.. list-table:: Directed tests derived from the models
   :header-rows: 1
   :widths: 30 52 18

   * - Test
     - Expected outcome
     - From
   * - ``equal_timestamp_refresh``
     - A refresh on plane 1 and the next cell on plane 0 with equal
       timestamps. The cell is dropped as DROP_GAP with a request, the
       refresh is sent, and the next cell is dropped and requested again.
     - C2
   * - ``equal_timestamp_cells``
     - Cells n on plane 1 and n+1 on plane 0 with equal timestamps. Cell n+1
       is dropped as DROP_GAP and cell n as DROP_STALE, with one request per
       pass until a refresh.
     - C1
   * - ``sequence_wrap``
     - A context expecting 0xFFFF takes 0xFFFF, 0x0000 and 0x0001.
     - C1, C2
   * - ``write_after_core_reset``
     - After a core reset and a refresh, a ``STATE`` write and a lane commit
       of the context end with SLVERR and change nothing.
     - P1
   * - ``hold_replaced``
     - ``HOLD`` reads valid after ``rst_axi_n``. After it moves to another
       context, the old context drops its next cell as DROP_STALE with a
       request.
     - P2
   * - ``release_without_hold``
     - A release after a core reset ends OKAY and changes nothing.
     - Release rule
   * - ``axi_reset_each_cycle``
     - ``rst_axi_n`` in each cycle of a ``STATE`` write, a lane commit and a
       ``HOLD`` set. Each access is done once or not at all, and the next
       access gets its own response.
     - P3, P6
   * - ``core_reset_each_cycle``
     - ``rst_core_n`` in each cycle of a ``STATE`` write. It ends with
       SLVERR and is never run after the reset.
     - P4
   * - ``class_valid_after_core_reset``
     - Normal cells are dropped as DROP_CLASS until ``CLASS_VALID`` is set
       again.
     - CLASS_VALID rule
   * - ``forward_after_commit``
     - A template read and a cell after a commit behind a refresh see the
       committed lane.
     - Q2
   * - ``stall_after_read``
     - A stall starting in each cycle after a read leaves the sequence check
       and the read value right.
     - Q3
   * - ``commit_under_load``
     - Lane commits complete under cells of the same bank, with and without
       stalls, and after a run of refresh cells.
     - Q4
   * - ``resync_withdrawn``
     - ``resync_valid`` falls during a core reset without ``resync_ready``.
     - Withdrawal rule


Counter freeze
==============

``COUNTER_FREEZE`` at 0x0018 lets software read the thirteen counters as one
set while cells flow.

The register and its gating sit in the control and status registers
(``hdc_csr``). The freeze bit is one flop, cleared by ``rst_core_n`` and
written in the decode cycle of its AXI write, like ``SKEW_TIMEOUT``. It
changes at the edge that ends the decode cycle, which is also the edge at
which a counter clear acts and the acknowledge toggle changes. The
thirteen event lines (``counter_increment``) are gated with the freeze bit
at one point ahead of the counters, so a frozen cycle drops its events while
the counter clears, adders and flops stay as they are. The address decode
gains 0x0018 and the read multiplexer gains bit 0. The counting cycle of
each counter and the edges at the ports are given under Counter freeze in
the interface document.

The freeze is tested in the register run (``+test=axi``). After its register
checks, which include ``COUNTER_FREEZE``, the run drains the block, applies
``rst_core_n`` and then ``rst_axi_n``, and tests a freeze in traffic, each
kind of counter event against a freeze and an unfreeze that act within a
few edges of its counting cycle, a counter clear while frozen, and the freeze
through both resets.

Release 1.2 brought the freeze into its base layout R19 as a metal-only ECO
that reconnected 53 spares (run M6, Barbet-HDC metal-only ECO guide). The
freeze is now part of the RTL and is laid out with it (runs R20 and R23), together
with the checksum alignment of Checksum adjust and the ``HOLD`` lookups of
the context store. The checksum alignment adds a byte swap of the 32-bit
total in front of each checksum edit, so the layout was made anew rather
than patched from spares.
