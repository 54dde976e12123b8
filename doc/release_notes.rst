===========================
Barbet-HDC release notes
===========================

Barbet-HDC is the header decompressor of one fabric egress slice. It merges
128-byte cells from four fabric planes back into timestamp order, rebuilds
the header of each cell from one of 512 stored templates and the cell's
delta fields, and sends header and payload on a 1024-bit egress bus, one cell
every two cycles at 1.1 GHz. Each release is the block hardened as one flat
level, ``barbet_hdc``, on ASAP7 with 18 SRAM macros. Releases 1.0 to 1.2 are
made from the RTL of commit 9f024f3. A release is named by its commit. To
rebuild one, check out its commit in a fresh clone and run ``make signoff``,
which builds every result from the committed files.


After release 1.2
=================

The design on main is not a release. Its RTL (commit ab8ca2f) carries the
counter freeze of release 1.2 and mends two defects of that release, and it
is laid out anew with release 1.2's flow and spare clusters, the detailed
route of the clock trunks and a hold pad at TT aside: layout R23, signed
off in run G21 (``make signoff SIGNOFF_ARGS=--record`` on commit 49af82d)
with SIGNOFF PASS and all 12 project steps passed.

Changes
-------

* The checksum adjust is aligned to each checksum field (specification,
  Checksum adjust). In release 1.2 a checksum field at an odd template
  offset got its adjust byte-swapped, so a checksummed header that starts
  at an odd offset never verified after an edit. Software that placed its
  checksummed headers at even offsets sees no change.
* Stage 2 of the context store makes the lookups of every slot from the
  context that it holds. In release 1.2 a ``HOLD`` write through one byte,
  whose data bits 8:0 differed from the merged context, made its lookups
  from the raw data and tripped the design's own forwarding assertion in
  simulation. The write itself acted as specified, and nothing changes at
  the ports.
* ``COUNTER_FREEZE`` (interface, Counter freeze) is part of the RTL and of
  the layout, where release 1.2 brought it as a metal-only ECO. The ECO flow
  of ``eco/`` is out of the build and runs at commit f8255bf.
* The clock trunks are routed in detail before every other net, which is
  held meanwhile, and are then held as fixed metal, one track wider on each
  side, while the other nets route. The first layout of this RTL, R20,
  routed them together with the signals, and two of its trunk via stacks
  stepped by a second track, which the routed-design check counts as trunk
  wire below M6 (0.119 um). R23 has none, nor any stack joint.
* The routed repair times TT after its rounds and gives each end under
  27 ps of hold at TT a delay cell in front of its pin. Without it, layout
  R22 read +23.7 ps at TT in sign-off, under the +25 ps that the block
  keeps there; R23 has one such cell.
* The testbench checks the checksum of headers at odd and even offsets,
  among them the RFC 1071 example header at offset 15, and ``HOLD`` writes
  through one byte, and runs at any ``EDITS`` from 4 to 8
  (``make bench SIM_EDITS=8``). Both new checks fail on the RTL before the
  mends.
* The bench is the one that release 1.2 ran on its ECO. Release 1.2's base
  bench did not check that ``egress_empty`` stays low after ``rst_core_n``
  up to the first egress beat, which a core reset during a last beat with
  ``egress_empty`` at 60 shows at the ports, so the mutant that removes
  that reset survived there (run record F1). The current bench makes the
  check and catches that mutant (sign-off run G21, mutant 6, in
  ``+test=ties``).
* ``make check-readback`` prints the worst slack of the register paths
  between the two clocks, which the integration notes give as the skew the
  block tolerates between its clock pins.

Figures
-------

.. list-table:: The ECO layout of release 1.2 against layout R23
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.2 (layout M6)
     - R23
     - Runs
   * - Setup slack, worst
     - +31.7 ps
     - +31.3 ps
     - G16, G21
   * - Hold slack at SS, TT, FF
     - +41.0, +28.4, +17.1 ps
     - +38.2, +26.2, +16.3 ps
     - G16, G21
   * - ``clk_core`` insertion delay and skew at SS (project check)
     - 313.2 ps, 46.5 ps
     - 300.2 ps, 51.3 ps
     - G16, G21
   * - ``clk_axi`` insertion delay and skew at SS (project check)
     - 291.6 ps, 6.8 ps
     - 289.3 ps, 5.9 ps
     - G16, G21
   * - Power in the workload at TT (estimate)
     - 143.5 mW
     - 143.8 mW
     - G16, G21
   * - Static IR drop, VDD / VSS (estimate)
     - 1.99% / 1.97%
     - 1.995% / 2.045%
     - G16, G21
   * - Standard cells of the design (spares aside)
     - 79,053, and 53 spares in use
     - 80,142
     - R19, R23
   * - Hold buffers
     - 4,875
     - 4,870, and 1 delay cell of the pad at TT
     - R19, R23
   * - Cell area
     - 13,646.5 um2
     - 13,783.3 um2, 199.4 um2 of it spare
     - G16, G21
   * - SLVT share
     - 10.1%
     - 9.3%
     - G16, G21
   * - Hottest global-route area
     - 116% (base R19)
     - 118%
     - R19, R23
   * - Routed-design counts
     - 0, 0, 0 (3 stack joints)
     - 0, 0, 0 (no stack joint)
     - G16, G21
   * - Second placement, routed repair at FF
     - +20.0 ps against 17 ps (R19s2)
     - +17.1 ps against 17 ps (R23s2), routed clean
     - R19s2, R23s2
   * - Throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles
     - G16, G21
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 100%, 90% (patched bench)
     - 100% lines, 99.6% branches; 100%, 90%
     - G16, G21
   * - Hand-off views read back
     - within 0.7 ps of sign-off
     - within 0.13 ps of sign-off
     - G16, G21

Targets not met
---------------

* Power and cell area miss release 1.2's targets (143.8 mW against
  143.7 mW, 13,783.3 um2 against 13,771.4 um2 with the spares), because the
  RTL has grown by the freeze and the checksum byte swap.
* The bench kills 18 of 20 control mutants (90%), against release 1.1's 19
  of 20. Both survivors are proven equivalent by ``make prove-mutants``,
  which the sign-off command does not read.
* Setup meets its target of +30 ps by 1.3 ps only, on the carry of counter 2.


Release 1.2
===========

Release 1.2 adds spare cells to the base layout, so that a change found
after the base masks are made can be brought in metal alone, and brings a
counter freeze (``COUNTER_FREEZE``, Barbet-HDC interface, Counter freeze) as
the block's first metal-only ECO. The RTL of the base stays that of commit
9f024f3 and the testbench stays locked; the RTL, testbench and reference
model changes are patches in ``eco/``. The release is the ECO's layout M6
on the base of run R19.

``make signoff SIGNOFF_ARGS=--record`` builds the base and signs it off with
the block's configuration, then builds the ECO on it and signs it off with
its own (``signoff/barbet_hdc_eco.toml``). Both ended in SIGNOFF PASS in run
G16, with every project step passed. Release 1.2 is commit f8255bf. A
fresh clone of it ran ``make signoff SIGNOFF_ARGS=--release`` (run G17):
it rebuilt both final layouts byte for byte and passed in one go, with
SIGNOFF PASS on both configurations and every project step passed.

Two earlier cuts of release 1.2 passed their sign-off and release runs and
stand in their run records. Commit 10f4424 (base R14, ECO M3, runs G10 and
G11) missed ``clk_core`` insertion delay and skew (341.0 and 61.7 ps against
330 and 60 ps) and setup on the ECO layout (+27.1 ps against +30 ps).
Commit 91bbb74 (base R17, ECO M5, runs G13, G14 and G15, the last a release
run that passed in one go) met those and missed only the hottest
global-route area (120% against 119%). Release 1.2 differs from 91bbb74 in
the routing stage of the base and in the ECO's binding.

Changes of the base
-------------------

* 133 full spare clusters and a small cluster in each lane channel,
  1,886 cells and 199.4 um2, placed after global placement where the
  registers are; every register outside the lane channels has a full
  cluster within 21.8 um. The spare flops are clocked from the free-running
  ``clk_core`` tree and stand on the scan chains (run R14).
* A guard in every stage from the scan stitch to the final DEF holds each
  spare to its plan: present, unmoved after the first legalization, of its
  master, tied and open as planned (run R14).
* Both modes hold every pin to the SRAM inputs' 227 ps. Placement and the
  repairs run against the cells' own 320 ps, and each repairing stage ends by
  repairing the pins left over 227 ps (run R14).
* The core of release 1.1 is kept for any netlist that fills it to 54%,
  since synthesis with the transition limit gives a netlist of 14 um2 more.
* Hold is padded by 20 ps on the global routes, where the delay cells are
  allowed, which leaves the routed repair about 110 buffers to add (runs
  R17 and R19).
* Each clock tap's tree is built in a call of its own, and the taps are
  balanced on estimates with the trunk layers' values to a target held
  through the rounds (run record R15 to R17).
* Every global route cuts 30% of the M6 capacity in a 3 um strip inside
  each SRAM's pin edge, where M6 wires that cross a macro passed over the
  GCells of its pins, and the routed repair pads only the hold ends that
  miss its margin (runs R18 and R19).
* ``make report-cells`` counts the spare cells by kind and prints their
  reach, and the final layout pictures include a map of the spares.

Changes of the ECO
------------------

* ``COUNTER_FREEZE`` at 0x0018, reset by ``rst_core_n``: while its bit 0 is
  set no counter counts and the events of those cycles are lost, and a
  clearing write still clears (interface document).
* The patch is found on the base's routed netlist, proven equal to the
  synthesis of the patched RTL with ABC, mapped onto the spare kinds and
  bound to the spares within reach: 39 cells of the patch (the flop among
  them) and 14 spare buffers, 37 moved pins, no base cell freed (run M6).
* A base signal is joined where its driver can take the new load within
  its share, or through a spare buffer, and a cell with no free spare within
  reach takes a bound cell's spare where that cell can move (run record R15
  to R17). Ties of wire go towards the load of earliest required time, with
  the bound gates that a cell drives among its loads, and the timing stage
  can ask for a binding again by measured slack (run M6).
* Only the 94 nets whose pins changed are routed again, on M2 to M5.
  M6 and M7 only lose wire of those nets, and V0, V7 to V9 and Pad are
  untouched, which the sign-off's frozen check holds against the base's
  final DEF.
* The ECO's stages, its checks and its sign-off are scripted (Barbet-HDC
  metal-only ECO guide), and each check was seen to fail on a bad input
  (``make test-eco-layout``).

Figures
-------

.. list-table:: Release 1.1 against the base and the ECO layout of release 1.2
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.1 (layout R13)
     - 1.2 base (layout R19)
     - 1.2 ECO (layout M6)
     - Runs
   * - Setup slack, worst
     - +42.9 ps
     - +31.7 ps
     - +31.7 ps
     - G6, G16
   * - Hold slack at SS, TT, FF
     - +42.1, +27.0, +18.9 ps
     - +41.5, +28.2, +17.1 ps
     - +41.0, +28.4, +17.1 ps
     - G6, G16
   * - ``clk_core`` insertion delay and skew at SS (project check)
     - 322.2 ps, 55.8 ps
     - 313.2 ps, 46.5 ps
     - 313.2 ps, 46.5 ps
     - G6, G16
   * - ``clk_axi`` insertion delay and skew at SS (project check)
     - 312.0 ps, 4.2 ps
     - 291.6 ps, 6.8 ps
     - 291.6 ps, 6.8 ps
     - G6, G16
   * - Mean clock arrival at SS, ``clk_core`` / ``clk_axi``
     - 281.4 / 302.5 ps
     - 275.0 / 279.6 ps
     - 274.7 / 279.6 ps
     - G6, G16
   * - Clock skew, port skew, clock slew (sign-off)
     - 42.2, 21.6, 38.9 ps
     - 38.5, 23.9, 42.8 ps
     - 39.0, 24.1, 42.8 ps
     - G6, G16
   * - Power in the workload at TT (estimate)
     - 143.7 mW, 35.3 mW of it in standard cells
     - 143.5 mW, 35.3 mW of it in standard cells, 0.18 mW in spares
     - 143.5 mW
     - G6, G16
   * - Static IR drop, VDD / VSS (estimate)
     - 2.01% / 1.97%
     - 1.99% / 1.97%
     - 1.99% / 1.97%
     - G6, G16
   * - Standard cells of the design (taps, end caps, fill and spares aside)
     - 80,174
     - 79,053, and 1,886 spare cells
     - the base's 79,053, and 53 spares in use
     - R13, R19, G16
   * - Hold buffers
     - 5,957
     - 4,875
     - 4,875, no spare added for hold
     - R13, R19, G16
   * - Cell area
     - 13,572.0 um2
     - 13,646.5 um2, 199.4 um2 of it spare
     - 13,646.5 um2, the base's cells
     - G6, G16
   * - SLVT share
     - 9.7%
     - 10.1%
     - 10.1%, the base's cells
     - G6, G16
   * - Utilization after routing (standard cells, with taps)
     - 56.4%, 56.8%
     - 56.5%, 56.9%
     - 56.5%, 56.9%, the base's cells
     - G6, G16
   * - Hottest global-route area
     - 119%
     - 116%
     - not measured (the ECO routes its changed nets alone)
     - R13, R19
   * - Routed-design counts
     - 0, 0, 0 (2 stack joints)
     - 0, 0, 0 (3 stack joints)
     - 0, 0, 0 (3 stack joints)
     - G6, G16
   * - Worst SRAM input transition
     - 216.1 ps, judged against 320 ps
     - within 227 ps, judged by sign-off
     - within 227 ps, judged by sign-off
     - G6, G16
   * - Second placement, routed repair at FF
     - +18.0 ps against 17 ps
     - +20.0 ps against 17 ps, routed clean
     - not applicable
     - R13s2, R19s2
   * - DRC, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
     - 0, passed, 0
     - G6, G16
   * - Throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles
     - G6, G16
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 100%, 90% (patched bench)
     - G6, G16
   * - Hand-off views read back
     - within 1.7 ps of sign-off
     - within 0.7 ps of sign-off
     - within 0.7 ps of sign-off
     - G6, G16
   * - ECO layout
     - none
     - none, base of the ECO
     - 53 spares, 94 nets routed again (97 differ), no cell added, moved or removed
     - M6, G16

Targets not met
---------------

* The patched bench kills 18 of 20 control mutants (90%) on the ECO's
  configuration, against 19 of 20 on the base's. The two survivors (the
  AXI reset of ``request_write``, ``more_occupancy == 6`` of a plane) are
  proven equivalent by ``make prove-mutants`` (Barbet-HDC metal-only ECO
  guide, Sign-off), which the sign-off command does not read. The survivor
  of a second draw (seed 2, 49 of 50 caught) is proven equivalent there as
  well.

Setup on the base meets its target of +30 ps by 1.7 ps only. The worst
path comes in from ``plane0_data[49]`` to a beat register of plane 0's
receiver, and the routed repair stops at its own setup margin of 30 ps.


Release 1.1
===========

Release 1.1 is commit f6b01fe. It keeps the RTL, the die, the floorplan, the
power grid and the limits of release 1.0, and removes most of the hold
buffers at their causes. Its layout is that of run R13, signed off in run G6
with SIGNOFF PASS in both modes at SS, TT and FF against the locked limits
and the outline goal. ``make signoff`` with the sign-off command's release
bars, run from a fresh clone of it, gave SIGNOFF PASS with every check of
the project passing and rebuilt the same final DEF (run G7).

Changes
-------

* Each SRAM clock hangs on the tree net that matches its registers'
  arrival, where the nearest-leaf rule of 1.0 had clocked a template SRAM
  51 ps early. The plane SRAMs are clocked 40 ps ahead of their registers,
  so that the clock carries part of their inputs' 50 ps hold (run R9).
* Hold repair before routing may use the kit's RVT delay cells, held to
  6 fF of load and 40 ps of setup slack (run R10).
* The scan chains are reordered by clock leaf once the clock tree stands,
  in a stage of their own followed by slew, setup and hold repair. The
  chains keep their flops, lengths, inversions and port buffers, but the
  order of the flops in the final netlist differs from release 1.0's and
  from the placed netlist's (run R11).
* The routed repair times the extraction and constraints that sign-off
  reads, which also makes the routed stage's reports describe the layout,
  and repairs hold over every end when its rounds fall short. Its hold
  margin comes down from 20 to 17 ps, and its setup margin goes up from 10
  to 30 ps (runs R12 and R13).
* ``make report-cells`` sorts the hold buffers by the load at the end of
  their chains, and ``make report-congestion`` prints the router's tightest
  area.

Figures
-------

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.0 (layout R8)
     - 1.1 (layout R13)
     - Runs
   * - Setup slack, worst
     - +32.2 ps
     - +42.9 ps
     - G4, G6
   * - Hold slack at SS, TT, FF
     - +33.8, +30.5, +18.2 ps
     - +42.1, +27.0, +18.9 ps
     - G4, G6
   * - ``clk_core`` insertion delay and skew at SS (project check)
     - 323.3 ps, 72.1 ps
     - 322.2 ps, 55.8 ps
     - G4, G6
   * - ``clk_axi`` insertion delay and skew at SS (project check)
     - 310.7 ps, 3.6 ps
     - 312.0 ps, 4.2 ps
     - G4, G6
   * - Mean clock arrival at SS, ``clk_core`` / ``clk_axi``
     - 280.2 / 300.6 ps
     - 281.4 / 302.5 ps
     - G4, G6
   * - Clock skew, port skew, clock slew (sign-off)
     - 40.1, 22.0, 41.1 ps
     - 42.2, 21.6, 38.9 ps
     - G4, G6
   * - Power in the workload at TT (estimate)
     - 144.8 mW, 36.3 mW of it in standard cells
     - 143.7 mW, 35.3 mW of it in standard cells
     - G4, G6
   * - Static IR drop, VDD / VSS (estimate)
     - 2.01% / 1.98%
     - 2.01% / 1.97%
     - G4, G6
   * - Standard cells (taps, end caps and fill aside)
     - 90,035
     - 80,174
     - H1, R13
   * - Hold buffers
     - 15,969
     - 5,957 (2,753 of them delay cells)
     - H1, R13
   * - Hold buffers on scan inputs, SRAM inputs, other ends
     - 8,309, 5,571, 2,089
     - 1,466, 2,471, 2,020
     - H1, R13
   * - Cell area
     - 14,355.7 um2
     - 13,572.0 um2
     - G4, G6
   * - SLVT share
     - 9.5%
     - 9.7%
     - G4, G6
   * - Utilization after routing (standard cells, with taps)
     - 57.5%, 58.0%
     - 56.4%, 56.8%
     - G4, G6
   * - Hottest global-route area
     - 118% at a template SRAM pin edge
     - 119% at a plane SRAM pin edge
     - R8, R13
   * - Routed-design counts
     - 0, 0, 0 (2 stack joints)
     - 0, 0, 0 (2 stack joints)
     - G4, G6
   * - Second placement, routed repair at FF
     - +10.8 ps, round 2 undone
     - +18.0 ps against 17 ps, every round kept; sign-off hold +17.9 ps at
       FF, +29.5 ps at TT
     - R8s2, R13s2
   * - DRC, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
     - G4, G6
   * - Throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles
     - G4, G6
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 96.7%, 95%
     - G4, G6
   * - Hand-off views read back
     - within 0.6 ps of sign-off
     - within 1.7 ps of sign-off
     - G4, G6
   * - Release run from a fresh clone
     - SIGNOFF PASS, 29 checks, 12 of 12 project steps, 42 minutes
     - SIGNOFF PASS, 29 checks, 12 of 12 project steps, 60 minutes
     - G5, G7

Targets not met
---------------

* Standard cells: 80,174 against the target of 80,000. Hold buffers are
  down to 5,957; the rest of the growth from synthesis is placement repair
  (6,913), port buffers (1,619), regional clock gates (998), setup repair
  (683) and clock buffers (564), which this release did not change. Three
  attempts are in run record R13: the flow with release 1.0's margins
  (82,135), a lower routed margin alone (80,250), and the same with more
  hold padding on the global routes (80,174). A fourth, more padding after
  the clock tree, added over 10,000 delay cells and was stopped.
* Hottest global-route area: 119% at the pin edge of a plane SRAM, with
  7.2% of the die above 100%. There M1 to M4 are blocked but for the pins,
  and nearly every plane SRAM input carries a hold cell. Detailed routing
  ends clean on both placement draws (run record R13).
* The TT hold of +27.0 ps is 3.5 ps below release 1.0's +30.5 ps, above
  the +25 ps that the block keeps. No typical corner is timed in the flow.

Release 1.0
===========

Release 1.0 is commit b54a7a3. It is the RTL of commit 9f024f3 laid out by
the flow of that release in run R8, whose sign-off run G4 gave SIGNOFF PASS
in both modes at SS, TT and FF against the locked limits and the outline
goal. ``make signoff`` with the sign-off command's release bars, run from a
fresh clone of it, gave SIGNOFF PASS with every check of the project passing
(run G5).


Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Contents
   * - RTL
     - Thirteen SystemVerilog modules, one per file, with the SRAMs and clock
       gates behind wrappers. ``EDITS`` is 4.
   * - Verification
     - The self-checking testbench with its reference model and twelve runs,
       the scan shift testbench, and the Murphi models of the context
       protocol and the context pipeline.
   * - Constraints
     - Modes ``func`` and ``shift``, and the port drivers.
   * - Flow
     - One Tcl script per stage, driven by make, from synthesis through the
       floorplan, scan insertion, power grid, placement, regional clock
       gates, clock trunk and tree, routing and repair to the final layout,
       with the manufacturability rules and the sign-off configuration.
   * - Views
     - GDS, DEF, the netlist with its scan chains, the LEF abstract with the
       reserved tracks open, Liberty and SDC for each mode and corner, and
       SPEF for each corner. ``make final`` and ``make views`` build them,
       ``make check-readback`` reads them back against sign-off, and none
       is committed. The integration notes list them.
   * - Documents
     - The specification, the interface document, the integration notes,
       the design review, the run records and these notes.

``make signoff`` rebuilds all of it from a clean checkout and runs the
sign-off command and the project's own checks. It takes about 41 minutes on
8 threads and needs about 30 GB of memory. The tools and their versions are
described in ``tools/``.


Results
-------

.. list-table:: Results of release 1.0
   :header-rows: 1
   :widths: 24 22 38 16

   * - Figure
     - Limit
     - Result
     - Run
   * - Setup slack
     - at least 0
     - +32.2 ps (``func`` at SS), +4,330.1 ps in ``shift``
     - G4
   * - Hold slack
     - at least 0
     - +33.8 ps at SS, +30.5 ps at TT, +18.2 ps at FF
     - G4
   * - Insertion delay and skew at SS
     - 350 ps and 80 ps
     - ``clk_core`` 323.3 ps and 72.1 ps, ``clk_axi`` 310.7 ps and 3.6 ps
     - G4, project check
   * - Throughput
     - at least 550 Mcells/s
     - 550.05 Mcells/s
     - G4
   * - Latency
     - at most 12 cycles
     - 10 cycles
     - G4
   * - SLVT share
     - at most 28% of cells
     - 9.5% of 90,035 standard cells
     - G4, project check
   * - Static IR drop
     - at most 3% per rail
     - 2.01% on ``VDD``, 1.98% on ``VSS`` (estimate)
     - G4
   * - Power in the workload
     -
     - 144.8 mW at TT, 108.5 mW of it in the SRAMs (estimate)
     - G4
   * - Routed-design counts
     - 0, 0 and 0
     - 0 trunk wire segments below M6 (2 stack joints), 0 shapes on
       reserved tracks, 0 missing padding
     - G4, project check
   * - DRC and LVS
     - no violation
     - 0 in the judged rules, LVS passed
     - G4
   * - Die
     - at most 68,500 um2, aspect ratio at most 1.5
     - 305.6 by 224.1 um (68,481.8 um2), aspect ratio 1.36
     - G4
   * - Utilization
     - 54% at the floorplan
     - 54.0% at the floorplan, 57.5% after routing
     - G4, project check
   * - Cells
     - at most 100,000
     - 63,873 synthesized, 90,035 standard cells placed
     - G4
   * - Scan
     - 16 chains, none mixing clocks
     - 16 chains of 115 to 1,333 flops (20,101 in all) shift in simulation
     - G4, project check
   * - Testbench
     - every run passes
     - 12 of 12 runs on the RTL and on the synthesized and final netlists
     - G4
   * - Coverage
     - 90% of lines and of branches
     - 100% of lines, 99.6% of branches
     - G4
   * - Mutants
     - 85% in all, 70% in control logic
     - 96.7% (29 of 30), 95% (19 of 20)
     - G4
   * - Hand-off views
     - read back as sign-off times them
     - within 0.6 ps of sign-off in every mode and corner, LEF and Liberty
       pins agree
     - G4, project check

The rows marked as a project check come from the project's own scripts in
the same ``make signoff`` run, and the others from the sign-off command.
In run G4 the scan shift first failed in the project's chain tracer, which
did not know the kit's clock inverters; after the tracer's fix the shift
passed on the same netlist (run record G4).

Figures that rest on the typical-only views of the SRAMs are estimates. They
are the power, the IR drop and the timing of every path through an SRAM,
which carries a 10% derate at every corner. The SRAM power adds the
specification's figures of 3, 2.5 and 1 mW for each 256x128, 64x256 and
256x32 macro to what the views state. The kit ships no layout of the SRAMs,
so the GDS holds them as empty cell references, to be filled from your own
SRAM layouts.


Known limits
------------

* No layout brought the hottest global-route GCell below 100% of what
  detailed routing fills with ease: 118% in R8, at a template SRAM's pin
  edge. The SRAM pin edges and the hold buffers on the plane SRAM inputs set
  it (run record R7). Detailed routing ended clean on two placement draws
  (run record R8).
* The skew of ``clk_core`` is 72.1 ps against the limit of 80 ps, set by an
  early template SRAM clock (run record G4).
* The routed-design check counts as part of a via stack the joints no
  longer than the track pitch of the layer above; R8 has two, of 0.045 and
  0.039 um on M3 (run record R8).
* Hold buffers are 61% of the cells that layout adds, most of them on scan
  hops stitched before the clock tree and on the plane SRAM inputs (run
  record H1).
* Two mutants survive, both on reset conditions (run record F1). The one
  that removes the reset of ``egress_empty`` shows at the ports after a core
  reset during a last beat with ``egress_empty`` at 60, which the bench does
  not check. The other, the request kind that ``rst_axi_n`` leaves in the
  AXI slave, shows at no port.
* The sequence check works modulo 2^16, so a run of lost and overtaken cells
  of one context that is a multiple of 65,536 long is not seen. Cells of one
  context with equal timestamps on two planes are taken in plane order, and
  their context resyncs (specification, Resequencer and Protocol model
  findings).
* A run of refresh cells of one template bank can delay a template lane
  commit without bound (interface document, Template writes).
* The block can be placed in R0 only (integration notes, Placement and
  pins).


Not run
-------

* The sign-off DRC deck ran on 143 of the die's 713 windows, the sample that
  the command draws. The 118,250 markers in the 13 rules that stock blocks
  break too are not judged.
* The kit has no antenna rules, and no antenna check was made.
* The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the pins of the cells and extracted no devices, and it took the SRAMs as
  their LEF pins.
* Nets with a non-default rule were checked against the LEF spacing, not
  against that rule's. Fanout was not checked, because neither the Liberty
  views nor the constraints limit it.
* The IR drop is static only, with ideal supplies at the bump points.
  Glitch power is left out, because the power comes from an activity run
  without cell delays.
* No chip-level route over the abstract has been made, and neither DRC nor
  timing has been run across the block's outline in a chip.
* Only the scan shift was simulated. No test patterns were generated and no
  capture was simulated.
* The Murphi models run at a reduced size and leave out parts of the design,
  as the specification says (Protocol model findings). They run with
  ``make model``, outside CI.
