R13: the layout of release 1.1
==============================

Runs R9 to R12 each changed one cause of the hold buffers in a build folder
of its own, at 4 threads. R13 puts them together in the flow of the main
branch at 8 threads, from synthesis, and judges the hold margins on the
result. Every run below routed with no violation and no antenna violation.

The integrated flow
-------------------

Run I4 is the flow of commit 7509a77: SRAM clocks in the tree's balance with
the plane SRAMs 40 ps ahead (R9), delay cells in hold repair before routing
(R10), the chains reordered by clock leaf (R11), and the routed repair on
sign-off's extraction and constraints (R12), with the hold margins of
release 1.0 (15 ps after the tree, 10 ps on the global routes, 20 ps
routed). ``make report-cells`` reads:

.. code-block:: text

    hold 12_scan_order   2053 hold buffers, 1991 ending chains, 62 inside chains
    hold 14_eco         7918 hold buffers, 6351 ending chains, 1567 inside chains
    hold 14_eco       scan input                             3132     3207
    hold 14_eco       SRAM input                             2029     2551

The routed stage's first report, now on sign-off's extraction, read hold at
+8.5 ps at FF, and the routed repair added 4,488 buffers to reach 20 ps. It
cannot use the delay cells (R10), so it builds chains of buffers, and most
of them land on scan hops (192 scan-input buffers after the tree, 3,207
routed) that were a few picoseconds short of its margin.

Margin trials
-------------

Each trial started from a database of I4 and ran the stages after it
directly, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margins: after the tree, global routes, routed (ps)
     - Hold buffers
     - Standard cells
     - Router at the end: setup SS, hold SS / FF (ps)
   * - I4
     - 15, 10, 20
     - 7,918
     - 82,135
     - +33.0, +35.4 / +20.1
   * - E1
     - 25, 20, 20
     - stopped: 10,281 delay cells after the tree
     - not reached
     - not reached
   * - E2
     - 15, 10, 17
     - 6,033
     - 80,250
     - +33.6, +40.9 / +17.5
   * - E3 (R13)
     - 15, 15, 17
     - 5,957
     - 80,174
     - +36.1, +42.1 / +18.9

E1 padded hold harder before routing, where the delay cells are allowed, in
the hope that the routed repair would have less to do. Most endpoints lie
between 15 and 25 ps on placement wires, so the repair after the tree placed
10,281 delay cells, and the trial was stopped at the global routes with
10,995.

E2 lowers only the routed margin. The routed repair's hold had read within
1.1 ps of sign-off's on two layouts (R12), so the 20 ps of release 1.0, which
covered a difference of up to 9.1 ps, came down to the 15 ps that the block
keeps at FF plus that difference, rounded up. A slack-only sign-off run on
E2's final DEF passed 36 of 36 items:

.. code-block:: text

    figures: period_ns=0.909 setup_slack_ns=0.034202 hold_slack_ns=0.017497

with hold at +42.9 ps at SS, +27.5 ps at TT and +17.5 ps at FF, the router's
+17.5 ps at FF matching sign-off's. E3 pads hold by 15 ps on the global
routes as well, which took the routed repair from 2,603 to 2,564 cells.
Commit f5721d8 makes E3's margins the flow's, and the main branch at that
commit rebuilt E3's layout exactly: R13 is that layout.

R13 against release 1.0
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (``make report-cells``)
     - R8 (release 1.0)
     - R13
   * - hold buffers after the tree's repair
     - 7,846
     - 2,053
   * - hold buffers, routed
     - 15,969
     - 5,957
   * - on scan inputs
     - 8,309
     - 1,466
   * - on SRAM inputs (plane SRAMs)
     - 5,571 (5,458)
     - 2,471 (2,259)
   * - on flop data inputs, other logic, ports
     - 783, 1,289, 17
     - 1,031, 989, 0
   * - inside longer chains
     - 4,882
     - 1,334
   * - standard cells
     - 90,035
     - 80,174

Beside the hold buffers, the account of ``make report-cells`` holds 6,913
placement repair buffers, 1,619 port buffers, 998 regional clock gates,
683 setup repair cells and 564 clock buffers of all kinds. The standard
cells miss the target of 80,000 by 174. ``make report-congestion`` reads:

.. code-block:: text

    congestion: router: Tightest area (104.9, 91.2) (107.2, 93.5) um: 119% of what detailed routing can fill; 7.2% of the die is above 100%.

That area lies on the pin edge of the low SRAM of planes 2 and 3, where M1
to M4 are blocked but for the pins and nearly every input carries a hold
cell. Release 1.0 read 118% at a template SRAM pin edge with 7.3% of the
die above 100%.

Second placement
----------------

R13s2 is the flow of commit f5721d8 with ``FLOW_PLACE_SEED=2``, in a build
folder of its own. It routed with no violation in 77 s, and ``make
check-routed`` passed with 0 trunk wire segments, 0 stack joints, 0 shapes on
reserved tracks and 0 missing padding. The routed repair started at +9.2 ps
at FF and ran all its rounds, ending at the hold it aims at:

.. code-block:: text

    routed: func_ff   setup WNS    190.6 TNS        0.0  hold WNS      9.2 TNS        0.0
    eco: func_ss   setup WNS     32.4 TNS        0.0  hold WNS     43.3 TNS        0.0
    eco: func_ff   setup WNS    188.9 TNS        0.0  hold WNS     18.0 TNS        0.0

It holds 7,152 hold buffers and 81,536 standard cells. 1,201 of its hold
buffers stand on ``egress_data`` outputs for the port budgets' output hold,
where R13 has none, so the port end of the egress strip falls differently
between the two draws. The fallback hold repair of the routed stage (R12)
did not fire. A slack-only sign-off run on its final DEF passed 36 of 36
items:

.. code-block:: text

    figures: period_ns=0.909 setup_slack_ns=0.033453 hold_slack_ns=0.017945

with hold at +43.3 ps at SS, +29.5 ps at TT and +17.9 ps at FF, against the
router's +43.3 and +18.0 ps.

Not checked
-----------

The margin trials were judged at the routed stage only, E2 with a slack-only
sign-off run. R13s2 was not signed off in full: only its slack was read. Whether another order of the scan chains or another plane SRAM
advance would bring the standard cells under 80,000 was not tried.
