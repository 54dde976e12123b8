R11: scan order by clock leaf
=============================

A scan hop runs from one flop's QN straight to the next flop's SI, with only
the flop's clock-to-output delay against the skew between the two flops.
Release 1.0 stitches the 16 chains by place after global placement, before
the clock tree decides which leaf clocks each flop, so most hops cross from
one leaf to another, and half of those go to a flop whose clock comes later.
The hold sort of ``make report-cells`` on R8 puts most of the hold buffers
on scan inputs, and most of those are added by the routed repair:

.. code-block:: text

    hold 11_cts       scan input                             1652     1725
    hold 13_eco       scan input                             7916     8309

The columns are chains and buffers. At the stage after the tree, 1,693 of
the 14,116 hops between leaves carried hold buffers, against 13 of the 5,969
hops within a leaf.

The change
----------

Commit 7509a77 reorders the chains at the top of the stage after the tree
(``12_scan_order``), before its repair. Each chain is traced from its
``scan_in`` buffer to its ``scan_out`` buffer through the repeaters and keeps
its flops. The flops are grouped by leaf (the net on their clock pins), and
each group has one clock and one edge. The next group is the nearest one
whose mean early arrival, at the fast corner with placement parasitics, lies
within 5 ps of the latest group left, so a hop between leaves goes to an
earlier leaf or to a later one by at most 5 ps. Within a leaf the flops are
ordered by place. The first flop takes the ``scan_in`` buffer's output net,
the ``scan_out`` buffer's input moves to the last flop's QN, and repeaters
left without a load are removed. The stage stops on a chain that mixes
clocks or edges, on other than 16 chains, on chain 15 not on clk_axi, on a
chain over 1,333 flops and on a missing scan flop. Two of these were seen to
fail: a limit of 1,332 flops stopped the stage with "the longest chain holds
1333 flops, more than 1332", and a clk_axi flop put into chain 0 stopped it
with "chain 0 mixes clocks or edges: {clk_axi rise} {clk_core rise}". The
stage writes ``reports/scan_order.txt``, and its log reads in part:

.. code-block:: text

    scan order: 1598 leaves over 16 chains
    scan order: chain  flops leaves  crossings rising worst_ps length_um   stitched rising worst_ps length_um
    scan order:     0   1332    148        147     69      4.3      4353       1151    578     13.2      7289
    scan order:    10   1332    130        129     58      4.9      3820       1038    507     20.2      5546
    scan order:    15    115     11         10      6      2.7       714         67     34      3.4      1940
    scan order: 58 repeaters of the stitched order removed

Over the 16 chains the hops between leaves fall from 14,116 to 2,293, the
hops to a later leaf from 7,052 to 1,129, and the scan wire from 61.2 to
52.4 mm. Flop counts and chain inversions do not change, and the 32 scan
port nets of the detailed placement and the routed layout hold the same
buffers. The scan shift simulation on the routed netlist passed every chain
in 5,412 shift cycles:

.. code-block:: text

    scan: all 16 chains passed, 20101 flops

Runs
----

The trial ran at 4 threads in a build folder of its own, on the split-stage
flow that precedes the change, with the SRAM clocks of release 1.0, no delay
cells and the routed repair of release 1.0. The trial baseline is that flow
unchanged. Hold buffers are sorted by the load at the end of their chain.
Timing is the last report of the routed repair as release 1.0 made it (run
record R12 describes its faults).

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (release 1.0)
     - trial baseline
     - R11
   * - hold buffers after the tree's repair (scan input)
     - 7,846 (1,725)
     - 8,040 (1,788)
     - 6,316 (174)
   * - hold buffers after route (scan input)
     - 9,353 (not sorted)
     - 9,264 (2,040)
     - 7,550 (234)
   * - hold buffers routed
     - 15,969
     - 15,782
     - 8,294
   * - routed, by load: scan input, SRAM input, flop D, other, port
     - 8,309, 5,571, 783, 1,289, 17
     - 8,189, 5,663, 799, 1,095, 36
     - 894, 5,602, 730, 1,065, 3
   * - hold buffers added after the tree / at route / in the routed repair
     - 7,846 / 1,507 / 6,616
     - 8,040 / 1,224 / 6,518
     - 6,316 / 1,234 / 744
   * - standard cells, movable cell area (um2)
     - 90,035, 14,356
     - 90,203, 14,358
     - 82,659, 13,832
   * - setup SS, hold SS / FF, last report of the routed repair (ps)
     - +19.9, +41.9 / +20.0
     - +38.7, +45.1 / +20.1
     - +41.7, +42.3 / +20.1
   * - clk_core insertion, skew at SS (ps)
     - 323.3, 72.1
     - 325.1, 73.0
     - 327.0, 77.1

After the reorder the stage after the tree buffers 157 of the 2,293 hops
between leaves and 11 of the 17,792 within a leaf. Setup at SS after that
stage's repair moved from -30.7 to -24.1 ps (misses on functional paths such
as ``u_csr.counter[12][26]``, repaired later), the worst setup on a
``scan_out`` port is +32.7 ps, and the setup of the shift mode at SS fell
from 4,749 to 4,015 ps, far above its need. The routed layout has zero
counts on the five items of ``make check-routed`` and passes the project's
clock check. The skew of 77.1 ps comes from the SRAM clocks of release 1.0,
which run record R9 changes, and not from the reorder.

A second placement (seed 2) at the 5 ps tolerance routed clean and ended at
+20.0 ps of hold at FF with 6,598, 8,100 and 8,948 hold buffers after the
tree, route and routed repair (scan input 310, 400 and 1,034). Its route
stage added 454 hold buffers on ports of ``egress_data``.

What failed
-----------

The tolerance of 5 ps was chosen from four trials. Each began the routed
repair with 404 to 739 endpoints under its margin, but the repair inserted
733 buffers at 5 ps against 2,610 to 3,276 in the others.

.. list-table::
   :header-rows: 1

   * - Tolerance
     - Scan wire (mm)
     - Hold buffers after the tree (scan input)
     - Hold buffers routed (scan input)
   * - 0 ps
     - 119.8
     - 5,635 (7)
     - 10,019 (2,124)
   * - 2 ps
     - 57.5
     - 6,461 (188)
     - 10,762 (2,973)
   * - 5 ps
     - 52.4
     - 6,316 (174)
     - 8,294 (894)
   * - 10 ps
     - 48.9
     - 6,580 (313)
     - 10,952 (3,149)

At 0 ps the hold at FF after the stage after the tree was left at +1.5 ps.

Not checked
-----------

The equivalence of the final netlist is INCONCLUSIVE. On the routed netlist
(``make equiv-final``) the equivalence checker found no relation between the
registers after 1,177 s, left 9,113 registers without a partner and asked
for the reset to be named. The final netlist of the flow before the reorder
gave the same verdict after 1,157 s (9,071 registers without a partner), so
the proof does not reach a routed netlist of either flow. Two variants,
one that allows cloned gates and one with two reset cycles, were also
inconclusive (the second ran out of its budget at 1,518 s). The placed
netlist (``make equiv``) is proved EQUIVALENT in 18 s. No trial was signed
off, and power and IR drop were not read. The integrated layout of release
1.1 is recorded in its own record (R13), which will be written later.
