H1: where the placed cells come from, and the hold margin
=========================================================

Synthesis writes 63,873 standard cells and 18 SRAMs. Layout R8, on which
sign-off run G4 was made, holds 90,035 standard cells, with 10,608 taps and
end caps and 202,482 fill and decap cells beside them (R6 held 85,957).
``make report-cells`` reads the synthesized netlist and the database of
every stage in flow order, and prints each stage's count with the cells
added and removed by kind. Taps and end caps are told by their LEF class,
fill and decap by theirs, and SRAMs as blocks. Every other cell takes a kind
from its name and master as the stage scripts and the repair commands name
them: port buffers ``inputN`` and ``outputN``; placement and setup repair
``rebufferN`` and ``load_slewN``, told apart by the stage that added them;
hold buffers ``holdN``; regional clock gates ``<gate>_regionN``; trunk and
tap buffers by the trunk stage's names; tap delay buffers ``*_delayN``; tree
buffers ``clkbuf_*``; SRAM clock buffers ``<sram>_clock_buffer``; and tie
cells by master. A cell of no kind fails the report, as does a missing
database.

.. list-table:: Net change of standard cells by kind and stage (R8)
   :header-rows: 1

   * - Kind
     - global place
     - stitch
     - detailed place
     - gates
     - trunk
     - clock tree
     - route
     - routed repair
     - in R8
   * - synthesis
     - -278
     - -17
     - -93
     -
     -
     - -62
     -
     -
     - 63,423
   * - port buffer
     -
     -
     - +1,619
     -
     -
     -
     -
     -
     - 1,619
   * - placement repair
     - +7,635
     -
     - -22
     -
     -
     - -1,058
     -
     -
     - 6,555
   * - tie cell
     -
     -
     - +3
     -
     -
     -
     -
     -
     - 3
   * - regional clock gate
     -
     -
     -
     - +998
     -
     -
     -
     -
     - 998
   * - trunk and tap buffer
     -
     -
     -
     -
     - +19
     -
     -
     -
     - 19
   * - tap delay buffer
     -
     -
     -
     -
     -
     - +18
     -
     -
     - 18
   * - tree buffer
     -
     -
     -
     -
     -
     - +509
     -
     -
     - 509
   * - SRAM clock buffer
     -
     -
     -
     -
     -
     - +18
     -
     -
     - 18
   * - setup repair
     -
     -
     -
     -
     -
     - +904
     -
     -
     - 904
   * - hold buffer
     -
     -
     -
     -
     -
     - +7,846
     - +1,507
     - +6,616
     - 15,969
   * - standard cells after the stage
     - 71,230
     - 71,213
     - 72,720
     - 73,718
     - 73,737
     - 81,912
     - 83,419
     - 90,035
     - 90,035

The floorplan, scan swap, tap and grid stages add no standard cell; the scan
swap changes the master of 20,101 flops. The block grows by 26,162 cells,
61% of them hold buffers (15,969), then placement repair (6,555), port
buffers (1,619), regional clock gates (998), setup repair (904) and the
clock tree (564 buffers of all kinds). Repair removed 433 synthesized
cells, mostly buffers and inverters, and scan stitching the 16 buffers and
the tie that held the scan outputs low.

Where the hold buffers go
-------------------------

Each hold buffer of R8 that drives no other hold buffer was sorted by its
load, in a session of the router on the routed database (a script outside
the flow):

.. list-table::
   :header-rows: 1

   * - Load at the end of the chain
     - R8
   * - scan input (SI) of a flop
     - 7,913
   * - SRAM input
     - 2,025
   * - other logic
     - 690
   * - data input (D) of a flop
     - 442
   * - port
     - 17
   * - buffers inside longer chains
     - 4,882

Two causes carry most of them. A scan hop runs from one flop's QN straight
to the next flop's SI, with only the clock-to-output delay against the skew
between the two flops, and the chains are stitched by place after global
placement, before the clock tree decides which leaf clocks each flop. The
SRAM inputs carry the flat 50 ps hold time of the kit's typical-only SRAM
views at every corner, and the chains on the eight plane SRAMs' inputs hold
5,458 buffers, against 113 on the ten other SRAMs. Stitching each chain by
clock leaf after the tree would remove most of the first kind. It was not
done in this release: the block stays within the limit of 100,000 cells,
and the change would reach into scan, equivalence and the scan shift.

The hold margin of the routed repair
------------------------------------

The routed repair keeps 20 ps of hold in hand in the router's extraction,
because G1 read hold at FF 7 ps below it. Run H1 is R6 with that margin set
to 0 ps and nothing else changed. The router read hold at +4.3 ps at the
start of the repair, so the repair found no endpoint below the margin and
changed no cell: H1 is R6 before its routed repair, filled. Its sign-off
slack was read with ``signoff run signoff/barbet_hdc.toml --only slack``,
which passed 36 of 36 items:

.. code-block:: text

    hold/func/FF   0.003477 ns, axi_wdata[11] to u_axi_slave.request_wdata[11]$_DFFE_PP_/D
    hold/func/SS   0.019031 ns, plane1_data[11] to g_plane[1].u_plane_rx.g_row[0].g_slot[1].beat_value[11]$_DFF_P_/D
    setup/func/SS  0.040508 ns, u_reseq.g_plane[3].head_entry[14]$_DFF_P_/QN to u_reseq.pick_context[5]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - H1 (margin 0 ps)
     - R6 (margin 20 ps)
   * - hold buffers added in the routed repair
     - 0
     - 4,928
   * - standard cells, area (um2)
     - 81,029, 13,733.5
     - 85,957, 14,094.0
   * - utilization, SLVT share
     - 56.6%, 10.2%
     - 57.1%, 9.6%
   * - router's extraction: setup SS, hold SS / FF (ps)
     - +23.8, +27.5 / +4.4
     - +23.6, +42.6 / +19.8
   * - sign-off setup, worst (ps)
     - +40.5 (H1 slack run)
     - +40.3 (G3)
   * - sign-off hold SS / TT / FF (ps)
     - +19.0 / +13.3 / +3.5 (H1 slack run)
     - +34.8 / +22.6 / +10.7 (G3)

The margin costs 4,928 cells on R6 (5.7% of its standard cells, 360.5 um2
and half a point of utilization), 4,158 of them on scan hops, and buys 7.2
ps of sign-off hold at FF, 9.3 ps at TT and 15.8 ps at SS. Setup does not
move. The difference between the router's extraction and sign-off at FF was
7 ps in G1, 9.1 ps in G3 and 0.9 ps in H1, each on other paths, so at 0 ps
the sign-off hold at FF rests on where that difference falls. The margin
stays at 20 ps. The figures show that about 10 ps would cover the largest
difference seen; 20 ps was kept because G3's FF hold of +10.7 ps was already
the block's smallest margin, and the cells it costs are within the limit.

Not checked
-----------

Only sign-off's slack check ran on H1; its IR drop, routing, DRC, LVS,
clock and electrical checks, the project's routed-design and clock checks,
and the equivalence proof were not run, and a margin of 10 ps was not
tried. The hold loads were sorted by a script outside the flow. The routed
repair stage's first report of the extracted wires (``routed_figures.txt``)
read hold at -47.4 ps at SS and -32.9 ps at FF in both R6 and H1, while the
same extraction after a repair that changed no cell in H1 read +27.5 and
+4.4 ps, so that first report does not describe the routed layout. Its
cause was not looked into.
