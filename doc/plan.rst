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
(SS, 0.63 V, 100 C). It holds about 50,000 standard cells (estimate) and 18
SRAM macros. Its ports and registers, and the outcome wherever two requests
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
       byte shifter, and holds the egress output register and skid buffer.
   * - Control
     - ``hdc_axi_slave``, ``hdc_csr``
     - AXI4-Lite slave in ``clk_axi``, registers and counters in
       ``clk_core``, and the request and acknowledge toggles between them.
   * - Wrappers
     - ``hdc_sram_64x256``, ``hdc_sram_256x128``, ``hdc_sram_256x32``,
       ``hdc_clock_gate``
     - The SRAM macros and clock gates are instantiated only inside these.

E, the number of edits per format class, is the parameter ``EDITS``. Six are
planned and four to eight are allowed. It is set after the first synthesis to
bring the cell count nearest 50,000, and software reads it from ``PARAMS``.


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

For a covered edit, m and m' are the ones' complement sums of the 32 words of
a 64-byte image that holds the field's bytes at their template offsets and
zero elsewhere. Word j is byte 2j times 256 plus byte 2j+1, so a field byte
at an even offset is the high byte of its word and one at an odd offset is
the low byte. m is taken over the field's old bytes and m' over its new
bytes, as that edit computed them, even where a higher-index edit overwrites
some of them. Bytes past 63 take part in neither. HC' is written to bytes o
(high) and o+1 (low), and byte o+1 is dropped when o is 63.

Class valid bits
----------------

``CLASS_VALID`` holds one valid bit per class and is cleared by
``rst_core_n``. Edit entries have no reset, and their value after power-up is
guarded by the valid bit. A cell samples its class valid bit and all E
entries of its class in one cycle, so it uses each entry either before or
after any register write. To change a class, you clear its valid bit, write
its entries, and set the bit again.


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
3. If L is above 112, or the state word's H is outside 14 to 64, the cell is
   dropped as DROP_LENGTH.
4. If c is not in sync, the cell is dropped as DROP_STALE and the request
   bit of c is set.
5. If the sequence differs from the expected sequence, the cell is dropped
   as DROP_GAP, the in-sync bit of c is cleared and its request bit is set.
6. Otherwise the cell is accepted, and its state word is written back with
   the expected sequence set to sequence+1 modulo 2^16.
7. In the delta engine, an accepted cell whose class valid bit is 0 is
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
queue is full. Reads of the plane buffer take priority over the write queue,
and plane writes continue while the pipeline is stalled.


Resequencer
===========

Timestamp a is earlier than b when (b-a) modulo 2^16 is 1 to 32767. Between
two heads, the one with the earlier timestamp comes first, and where neither
is earlier the one on the lower plane number comes first. The fabric must keep
the timestamps of the four heads within one window of 32768 consecutive
values. Outside it the order is undefined.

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

Two heads with equal timestamps issue lower plane first. A plane that comes
back after going idle takes part in the order again from its next beat 0, and
cells that issued while it was idle are not recalled, so they can leave ahead
of an earlier timestamp on that plane.


Resync requests
===============

The request scan visits contexts 0 to 511 in turn and wraps. It moves on by
one context per cycle while the request bit at its position is clear. At a
set bit it waits until at least ``RESYNC_INTERVAL`` cycles have passed since
the last request was accepted, and then presents the request on
``resync_data`` with ``resync_valid``. A request once presented is held until
``resync_ready`` accepts it, even if a refresh clears the bit meanwhile. If
the bit clears while the scan is still waiting for the interval, the scan
moves on without a request.

``resync_data`` bits 8:0 carry the context and bits 15:9 the pass count, the
number of wraps of the scan since ``rst_core_n``, modulo 128. RESYNC_SENT
counts accepted requests. A request bit stays set until a refresh cell or the
release of a hold clears it, so a stale context is requested once per pass.

If a request is accepted at ``clk_core`` edge a, the next request's
``resync_valid`` is first sampled high at an edge b with b-a of at least
``RESYNC_INTERVAL``. Within one pass the contexts of the requests increase.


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
forwarding registers instead of the SRAM data. The cell of slot s+2 reads
after that write and needs no forward. The in-sync and request bitmaps are
flops and are updated in the sequence-check cycle, so the next cell sees the
new bits. The state forward between back-to-back cells of one context is a
one-cycle path and has no multicycle exception.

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
forwarded data included. A ``HOLD`` write takes effect in the sequence-check
cycle of its slot.

Template lane commits
---------------------

Template writes from AXI collect in a 128-bit staging register. The write of
word 3 commits the staged lane in the first template write cycle of that bank
that no refresh uses, so a commit costs no slot. A cell or template read sees
the committed lane when its read cycle comes after the commit's write cycle.
The other register writes (edit table, ``CLASS_VALID``, ``SKEW_TIMEOUT``,
``RESYNC_INTERVAL`` and counter clears) go to flops, take effect in one
cycle and take no slot.

Stall
-----

One registered stall signal freezes all pipeline stages, the slot phase and
the SRAM read enables together. Data that an SRAM returns for a read issued
before the freeze is captured in the cycle after the read and held. Template
commits and slot accesses wait while the stall is asserted, and plane writes
go on. The stall is set by the egress skid buffer, which holds at least as
many beats as can reach it after it asks for the stall, so that no beat is
lost. With ``egress_ready`` high the stall stays deasserted.

Planned schedule
----------------

The cycles below are counted from the pick of a cell at the head of its
plane, with nothing contending.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Pick from the descriptor flops. Plane read of row 0, state and
       template reads issued.
   * - 1
     - Row 0, state word and template return. Plane read of row 1.
   * - 2
     - Sequence check with forwarding, per-cell rules.
   * - 3
     - State and template written (write cycle of the next slot). Delta
       engine, first stage.
   * - 4
     - Delta engine, second stage.
   * - 5, 6
     - Header assembly and byte shifter.
   * - 8
     - First egress beat valid.

This leaves three of the twelve cycles for wire stages across the die. The
implementation may spend them, and lists the stages it adds in the stage
table.

Stage table
-----------

This section is completed from the RTL of the pipeline. The stage table and
the figures below are entered when that RTL is built, and until then no
value is given for them.

.. list-table:: Figures taken from the RTL
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Meaning
     - Value
   * - D
     - ``clk_core`` edges from t8 (defined under Latency) until the cell is
       complete at the head of an empty plane buffer
     - from the RTL
   * - Descriptor delay
     - Edges from the beat-0 handshake until the pick sees the descriptor
     - from the RTL
   * - Edit sample cycle
     - Cycle of the cell's path in which its class valid bit and edit
       entries are sampled
     - from the RTL
   * - AXI request delay
     - ``clk_core`` edges from the AXI handshake that completes an access to
       its slot request or commit request
     - from the RTL
   * - Stall delay and skid depth
     - Cycles from the skid buffer's request to the freeze, and its depth
       in beats
     - from the RTL
   * - Latency
     - As defined below, at most 12
     - from the RTL and the latency run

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

Rate
----

With all four planes full the block issues one cell per slot, 550 Mcells/s at
1.1 GHz. Template downloads, edit-table and register writes take no slot and
leave the rate unchanged. Each ``STATE`` access, ``TEMPLATE`` read and
``HOLD`` write costs one slot, and dropped cells take their slot as well. The
workload run counts the cells whose first egress beat is accepted over a
steady window of n cycles and prints 1100 times that count, divided by n, as
``FIGURE mcells_per_s``. It must be at least 550.


Resets
======

Both resets are synchronous and active low, so all flops can be scan flops
(the ASAP7 scan flop has no asynchronous reset). The flops of each domain
take its reset input directly as a synchronous reset, and the flops of the
other domain that must react to it sample it too, which is a timed path
because the clocks are synchronous. The handshake outputs are flops, since
the port budgets leave no time for a path from a reset input to an output.
No port accepts a transfer while the logic behind it is in reset. The exact edges at the ports are given under Resets in the interface
document.

``rst_core_n`` alone clears the pipeline, the plane buffers (empty), the
descriptor FIFOs and idle timers, the in-sync and request bitmaps, the request
scan, the counters, ``SKEW_TIMEOUT``, ``RESYNC_INTERVAL``, ``CLASS_VALID``,
``HOLD``, the template staging register and the core copies of the toggles.
Edit entries and SRAM contents are kept, so all contexts start out of sync
and is brought back by a refresh or a hold release. An AXI access cut by the
reset ends with SLVERR and is never replayed. After the reset each plane
finds the next cell boundary from ``planeN_last``, and a cell cut on the
egress bus is left open for the receiver (see Resets in the interface
document).

``rst_axi_n`` alone clears the AXI slave, both toggles and their copies. An
access that the core has already started completes in the core and its
response is discarded, and an access not yet started is dropped. Cells keep
flowing.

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
     - The AXI slave is cleared at one ``clk_axi`` edge. The core needs two
       ``clk_core`` edges, the first to clear its toggle copies and the
       second to see them cleared. The 4 ``clk_axi`` cycles (8 ``clk_core``
       cycles) leave the rest for the reset fanout and for the AXI master,
       which shares this reset.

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

All flops are scan flops. Sixteen chains are stitched by placement, chains 0
to 14 on ``clk_core`` and chain 15 on ``clk_axi``, so no chain mixes clocks.
Wide register banks sit behind ``hdc_clock_gate``, an ASAP7 integrated clock
gate whose test enable is ``scan_en``.

A trunk of large buffers on M6 and M7 runs from the corner to tap points at
the two plane channels, the context store, the delta engine, the control
block and the egress strip, and clock-tree synthesis builds the trees on M2 to
M5 below the taps. The trunk is defined by construction as the nets from each
clock port through the buffers that the trunk script places, up to the input
of each tap buffer. The trunk script names these nets, and the routed-design
check reads exactly that set. The clock ports are on M6, and the via stacks at
a trunk net's own pins are not counted as wire. ``clk_axi`` is balanced to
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
  and the delta engine. The two state SRAMs stand as a facing pair (8 um
  apart) at the west end of the corridor, at mid-height, next to the
  resequencer and its descriptor FIFOs.
* A strip of 75 um along the east edge with header assembly, the payload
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


Sizes and margins
=================

Each figure below is derived by hand from the LEF views, the kit's track and
RC data and the register counts of the architecture. Until the runs named in
each subsection exist, the figures here are estimates.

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
must leave room for the arrangement from west to east:

    10 + 2 x (33.25 + 30) + (4 x 16.72 + 2 x 12) + 75 = 302.4 um

The aspect ratio must stay within 1.5. The height is rounded to the row
height (0.27 um) and the width to the site width (0.054 um), and the die adds
a margin of four rows (1.08 um) on each side for the pins.

The first estimate was about 300 by 200 um, which leaves 8,013 um2 for
standard cells at 54%, and a 200 um core cannot hold the plane columns with
their strips. The register inventory below comes to about 24,800 scan flops,
9,050 um2 without padding, and with a logic allowance of about 2,500 um2 the
estimate moves to a core of about 303 by 222 um (aspect ratio 1.36). Below
A = 11,870 um2 the arrangement, not the area, sets the width, and the plane
channels are then narrowed to hold 54%. The area from the first synthesis
replaces this estimate in the table below.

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
   * - First synthesis
     - entered from the run
     - entered from the run
     - 54%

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
and up to five hold buffers on each of its 1,056 SRAM inputs (about 310 um2),
which bring it to about 37%. At 70% a channel would need about 18 um, so the
30 um channels have room to spare.

The corridor holds the most. Its space is the 91 um by 50 um between the
template rows, less the state pair (about 1,320 um2 with keep-outs), plus the
four lane channels (8 um by 84 um after keep-outs). Its registers alone fill
about 62%, so with the delta engine's logic (about 1,200 um2 estimated) it
passes 70%. It opens on the east plane channel to the west and on the egress
strip to the east, which have about 1,600 um2 and 7,000 um2 to spare at 70%,
and placement spreads the descriptor FIFOs into the first and the last stage
of the delta engine into the second. The first global placement density map
checks this. The egress strip is sized by vertical tracks, not by area.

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
   * - 75 um
     - 3,394
     - 60%

The 75 um strip leaves 40% of its vertical tracks for the straps, the clock
trunk and pin access. Placing the 64- and 32-byte stages further west leaves
496 crossings in the strip.

Clock insertion and skew
------------------------

The farthest tap is in the egress strip, about 380 um of trunk from the
corner. A trunk segment of 100 um is a ``BUFx12f`` driving 100 um of M6
(1.19 kohm and 17.6 fF from the kit's M6 RC of 11.9 ohm/um and 0.176 fF/um)
and the next buffer. The SS library gives the buffer about 29 ps at 23 fF and
20 ps input slew in LVT, and the wire adds about 11 ps, so a segment costs
about 40 ps.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Budget (ps)
     - Derivation
   * - Trunk to the farthest tap
     - 160
     - Four segments of about 40 ps
   * - Tree below a tap
     - 160
     - A clock gate and three buffer levels of about 40 ps
   * - Margin
     - 30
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
about 16 ps) is taken by timing, not by this budget. These figures are
estimates until the clock-tree run measures them.

IR drop and bump feed
---------------------

Static IR drop must be at most 3% per rail, 18.9 mV at 0.63 V. The block is
one level fed directly from the chip's bumps, so it takes the whole 3%. Each
rail's bumps are 50 um apart, about 24 per rail on a 303 by 222 um core. Each
bump is given to the IR analysis as source points along the M9 straps of its
rail under its 16 um pad, not as a single point.

The SRAMs add 8 x 3 + 8 x 2.5 + 2 x 1 = 46 mW (estimates). The template rows
carry 24 mW of that over 11,236 um2 of macros, about 2.1 W/mm2, and are the
densest load. The standard-cell power comes from the workload run's activity.
The drop is measured by the IR run with the bump sources above, and its figure
is an estimate because it rests on the typical-only SRAM models.


Protocol model findings
=======================

The context protocol and the context pipeline are model-checked in Murphi
before the RTL of the context store and the resync logic is written. Both
models run with ``make model``, outside CI, at the smallest size at which
requests collide, and the fields of idle entries are left undefined.

The protocol model treats the fabric cells (normal and refresh, with sequence
numbers) of each context, the resync requests, the AXI state, template and
hold updates, and both resets as messages. A message that a state does not
expect is an error. It checks that:

* No normal cell leaves out of sequence, or from a context that is out of
  sync or held.
* A cell leaves with the template and state of the last refresh or the last
  completed install of its context.
* Every out-of-sync context that receives a cell gets a request until a
  refresh or a hold release arrives.
* An AXI access cut by a reset gets SLVERR or no response, and is never
  performed after the reset.
* No reachable state leaves a message that cannot be taken (deadlock).

The pipeline model steps the slot phase cycle by cycle with the state and
template SRAMs, the forwarding registers, the AXI slot accesses, the template
lane commits, the refresh writes and the stall, and with no other stall or
bypass. It checks that each read by a cell or an AXI access returns the value
of the last write before it in slot order, that no SRAM sees two accesses in
one cycle, that a commit does not share a write cycle with a refresh of its
bank, and that no write is lost across a stall.

The sizes of the models, their run times, what each leaves out, and the
points their writer had to decide are entered here with the model results.
Each counterexample that a model finds becomes a testbench test.
