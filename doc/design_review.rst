========================
Barbet-HDC design review
========================

The plan of Barbet-HDC was reviewed against the requirements before design
work started, by readers who had no part in it and who worked concrete cases
through it. Rows 1 to 12 come from that review, rows 13 to 17 from a second
reading of the plan, rows 18 and 19 from the protocol model, rows 20 to
23 from the closure of the routed layout, rows 24 to 29 from the rework of
the hold buffers for release 1.1, and rows 30 to 34 from a review of that
rework's plan, rows 35 to 38 from the spare cells and the transition limit
of release 1.2, rows 39 to 43 from a review of that release's plan, and
rows 44 to 49 from the closure of its base and ECO layouts, and rows 50
and 51 from two defects found in release 1.2. Each fix is
now part of the specification. A row stays open until the test or run that
covers it has passed, and rows covered by a layout stage stay open until that
stage is run. A closed row names the RTL commit on which its runs passed.

Testbench runs are named by their plusargs, as the bench is run with them
(``+test=workload``, ``+test=latency``, ``+test=traffic +seed=1``,
``+test=traffic +part=planes``, ``+test=resync``, ``+test=axi``,
``+test=ties``, ``+test=resets +part=core``, ``+test=resets +part=axi``,
``+test=resets +part=both +seed=3``, ``+test=formats`` and
``+test=traffic +seed=2``). The protocol model and the pipeline model are the
Murphi models run by ``make model``. The layout runs are named by their
stage and run record. Rows 8, 9 and 10 were judged at placement run P3,
whose global route has no overflow, uses 20.2% of the routing resources and
is hottest at 119% at (162, 87) um, in the corridor, and detailed routing
in run R1 ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - One cell arrives at an idle block. The resequencer waits the whole
       skew timeout T before it issues, so the first beat leaves T+8 cycles
       after the head and any T above 4 breaks the 12-cycle bound. With one
       plane idle, every pick waits T again and the rate falls to one cell
       per T+2 cycles.
     - high
     - An idle timer per plane. A plane empty for T cycles is idle and is
       not waited for until its next beat 0. Latency counts from the cycle in
       which the rule allows the cell to issue.
     - ``+test=latency``, and ``+test=traffic +part=planes`` (one plane
       idle, a late plane)
     - closed: its runs pass on RTL commit 9f024f3
   * - 2
     - Cell A of context 5 reads in cycle 2k and writes in 2k+3. An AXI state
       write in the next slot also writes in 2k+3 on the single-port macro,
       or, moved to 2k+2, is overwritten by A. An AXI template
       read-modify-write after a refresh of the context reads the old
       template and writes 12 stale bytes over the new header.
     - high
     - State accesses and template reads travel the pipeline as cells, with
       forwarding from the cell ahead and to the cell behind. Template writes
       collect in a lane staging register and commit whole lanes, with no
       read-modify-write.
     - pipeline model, and ``+test=axi`` (state writes in traffic, a refresh
       then an AXI write, an AXI write then a cell, same and other bank)
     - closed: its runs pass on RTL commit 9f024f3
   * - 3
     - Four full planes use every slot. A 16-word template download took 16
       slots, about four per AXI write, and the block ran near 410 Mcells/s
       while the plane buffers filled.
     - high
     - Lane commits use free template write cycles, and edit-table and
       register writes go to flops, so neither takes a slot. Only state
       accesses, template reads and hold writes take one.
     - ``+test=workload`` with a template download mid-run, printing at
       least 550 Mcells/s
     - closed: its runs pass on RTL commit 9f024f3
   * - 4
     - ``rst_core_n`` alone after the AXI side has flipped its request clears
       the core copy, so the AXI side sees request equal to acknowledge and
       answers OKAY for a write that was never done. ``rst_axi_n`` alone
       flips the request back and the core runs an access that nobody issued.
       The slave accepts transfers while the core is in reset.
     - high
     - Each domain samples the other's reset. Either reset clears both
       toggles and their copies, the AXI readies are low while either is in
       effect, and a cut access ends with SLVERR and is never replayed.
     - ``+test=resets +part=core``, ``+test=resets +part=axi`` and
       ``+test=resets +part=both +seed=3``, and protocol model
     - closed: its runs pass on RTL commit 9f024f3
   * - 5
     - ``rst_core_n`` clears the in-sync bitmap while the expected sequences
       survive in SRAM. The next cell of context 5 carries exactly the
       expected sequence, so no gap is seen, no request is sent, and every
       cell of the context is dropped until a refresh comes unasked.
     - high
     - A normal cell of a context that is out of sync for any reason is
       dropped and sets the request bit of its context.
     - ``+test=resets +part=core``, ``+test=resync`` and protocol model
     - closed: its runs pass on RTL commit 9f024f3
   * - 6
     - The plane port had no framing. With beats 0 to 3 accepted when
       ``rst_core_n`` is asserted, the fabric's beat 4 is taken as a beat 0
       after the reset, and the plane stays four beats off for good, writing
       garbage templates and header lengths.
     - high
     - ``planeN_last`` marks beat 7. After a core reset each plane discards
       beats up to and including the next last beat, and a cell whose last
       beat is not its eighth is dropped and counted.
     - ``+test=resets +part=core`` (core reset in each beat of a cell on
       each plane), and ``+test=formats`` (framing errors)
     - closed: its runs pass on RTL commit 9f024f3
   * - 7
     - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift`` fails the
       check that an inserted enable may not be constant in every mode, and
       the change from shift to capture on over 10,000 scan-enable pins and
       every clock-gate test pin is timed nowhere.
     - high
     - ``shift`` leaves ``scan_en`` free and times it as an input within the
       4 ns shift budget, and ``func`` holds it at 0.
     - sign-off timing in both modes, a later layout stage, and the early
       sign-off check in CI
     - closed: sign-off run G3 times ``shift`` with ``scan_en`` free (setup
       +4.54 ns, hold +10.7 ps at FF) and its sdc and constrained checks pass,
       on RTL commit 9f024f3
   * - 8
     - A channel of 15 to 20 um beside one plane SRAM row (46.8 um) holds
       about 750 um2 after keep-outs, while the write queue, row packer and
       descriptor FIFO of one plane come to about 2,272 padded scan flops
       (894 um2), before multiplexers, taps and hold buffers.
     - high
     - The descriptor FIFOs move to the resequencer. Each column holds two
       planes' pairs stacked with all pin edges east, and one channel east of
       each column serves both planes. The specification derives the 30 um
       channel at about 37% with its multiplexers and hold buffers (Sizes and
       margins).
     - floorplan derivation and placement run P3 (density and
       global route), covered at placement, then detailed routing
     - closed: placed in run P3 and routed with no router violation in runs
       R1, R2 and R6, DRC clean in sign-off runs G1 and G3
   * - 9
     - Only M6 crosses a macro eastward. Per SRAM row, 548 free M6 tracks
       met 544 signals of plane read data (99%, 132% after the router's
       capacity reduction).
     - high
     - Each channel selects the row being read, so one 512-bit row per
       column crosses. The east column then carries about 860 signals on
       2,193 free tracks (39%).
     - global route of placement run P3, then the M6 use over
       the east column in detailed routing
     - closed: routed with no router violation in runs R1, R2 and R6, DRC
       clean in sign-off runs G1 and G3
   * - 10
     - The egress realignment rotates over 128 byte lanes spread along the
       east edge. In a 40 um strip its seven stages need 2,032 vertical
       crossings of the mid-height line against about 1,810 usable vertical
       tracks (112%), before straps, the trunk and pin access.
     - high
     - An egress strip of about 75 um (60%), or the 64- and 32-byte stages
       placed further west.
     - global route of placement run P3 and its layout
       picture, covered at placement, then detailed routing
     - closed: placed in run P3 and routed with no router violation in runs
       R1, R2 and R6, DRC clean in sign-off runs G1 and G3
   * - 11
     - With the trunk defined as the clock nets whose loads are all buffers,
       all intermediate tree levels below the egress tap and all clock gate
       outputs driving buffers count as trunk, yet are routed on M2 to M5,
       and each trunk load pin on M1 adds wire below M6.
     - high
     - The trunk is defined by construction, from each clock port through
       the buffers that the trunk script places to each tap buffer's input,
       and named. The clock ports are on M6, and the via stacks at a trunk
       net's own pins are not counted as wire.
     - routed-design check on the routed design, a later layout stage,
       seen to fail once on a bad input
     - closed: the routed-design check reads 0 on runs R1, R2 and R6 and
       fails on its bad input
   * - 12
     - The template row carries 24 mW of SRAM estimate over about 12,900
       um2 (1.86 W/mm2). With one source point per bump, the static drop
       estimated for that density is about 3.1%, over the 3% limit.
     - medium
     - Each bump is given as source points along the M9 straps under its
       16 um pad.
     - IR run with bump sources on the power of ``+test=workload``, a later
       layout stage
     - closed: sign-off run G3 reads 2.90% on VDD and 2.39% on VSS with the
       bump sources, after the M5 straps were brought to 2.048 um (run G1
       read 4.67%)
   * - 13
     - Planes 0 and 1 each hold a complete head with timestamp 100, and
       planes 2 and 3 hold timestamp 101. Neither of the first two is later
       than the other, neither plane is empty, so the timeout never helps.
       All four buffers fill and the block hangs until reset.
     - high
     - A head issues when no other head comes before it and each empty
       plane is idle. Equal timestamps go lower plane first, and the
       reference model uses the same order.
     - ``+test=ties``, ``+test=traffic +seed=1`` and
       ``+test=traffic +seed=2``
     - closed: its runs pass on RTL commit 9f024f3
   * - 14
     - Two-beat cells issue in cycles 0, 2, 4 and 6 and ``egress_ready``
       falls when the first beat appears in cycle 8. Three more cells (six
       beats, or ten with the wire stages) are already behind the output
       register, and no stall is defined for the plane reads, context slots,
       forwarding or delta engine, so cells are lost or the read and write
       slots slip.
     - high
     - One registered stall freezes all pipeline stages, the slot phase and
       the SRAM read enables together. SRAM data is captured in the cycle
       after each read, and the skid buffer is sized for the stall's delay.
     - ``+test=traffic +seed=1`` and ``+test=traffic +seed=2`` (egress
       backpressure), and pipeline model with the stall
     - closed: its runs pass on RTL commit 9f024f3
   * - 15
     - After ``rst_core_n`` alone, contexts recover by resync and refresh
       without software, and the next normal cell leaves with a header from
       an unprogrammed or random edit table, with a wrong length and
       checksum and no error counted. A class rewritten live is used half
       written by the cells between its writes.
     - high
     - ``CLASS_VALID`` holds a valid bit per class, cleared by the core
       reset. Software clears the bit, writes the entries and sets it last.
       Normal cells of an invalid class are dropped and counted.
     - ``+test=resets +part=core`` (DROP_CLASS until the bit is set again),
       and ``+test=axi`` (class change under traffic)
     - closed: its runs pass on RTL commit 9f024f3
   * - 16
     - Software loads the template lanes and state of context 5 after reset,
       but only a refresh sets the in-sync bit, so the first normal cell is
       dropped and the refresh that follows overwrites the download. With
       the context in sync, a cell after the first lane commits leaves with
       bytes 0 to 31 new and 32 to 63 old.
     - high
     - A ``HOLD`` register (context and valid). Cells of the held context,
       refreshes included, are dropped without a request, and releasing the
       hold after the template and state are written sets the in-sync bit.
     - ``+test=axi`` (install under traffic), and protocol model
     - closed: its runs pass on RTL commit 9f024f3
   * - 17
     - A 150-byte cell has sent its first beat when ``rst_core_n`` is asserted
       alone, and its second beat is lost. The first cell after the reset is a
       60-byte refresh in one beat with ``egress_last``. A receiver that was
       not reset joins the two into one 188-byte cell and passes it on as
       good.
     - high
     - ``egress_first`` marks the first beat of each cell, and the receiver
       discards any open cell when it sees it. The testbench receiver keeps
       running through the reset.
     - ``+test=resets +part=core``
     - closed: its runs pass on RTL commit 9f024f3
   * - 18
     - Software has set ``HOLD`` on context 1 for an install. ``rst_core_n``
       comes between two accesses and clears ``HOLD``. A refresh brings
       context 1 back into sync, then the late ``STATE`` write lands and
       resets the expected sequence, so the next cell is accepted with a
       sequence that the refresh had already used (seeded run P1).
     - high
     - A ``STATE`` write or lane commit takes effect only for the held
       context, and otherwise changes nothing and ends with SLVERR.
     - protocol model, and the directed test ``write_after_core_reset``
       for ``+test=resets +part=core``
     - closed: its runs pass on RTL commit 9f024f3
   * - 19
     - Context 1 is in sync. Its ``HOLD`` set completes in the core after
       ``rst_axi_n`` cut its response, and software then installs context 0.
       The hold moves to context 0, and context 1, no longer held but still
       in sync, accepts its next cell without a refresh (seeded run P2).
     - high
     - Setting ``HOLD`` clears the in-sync bit of its context, so a hold
       that is moved or lost leaves the context to a refresh.
     - protocol model, and the directed test ``hold_replaced`` for
       ``+test=resets +part=axi``
     - closed: its runs pass on RTL commit 9f024f3
   * - 20
     - The state SRAM pair stands in the corridor's west end and takes 42 of
       its 51 um. Every eastward net there has only M6 over the SRAMs, which
       reads 83% used; global routing peaks at 138% of what detailed routing
       can fill over them (R6), and a 4 um move of one tap buffer leaves 44
       routing violations there (R5).
     - high
     - Each state SRAM heads its bank's template row, pins west, bank 0
       under the corridor and bank 1 over it. The egress strip narrows to
       64.7 um within the same die. The floorplan check holds the placement.
     - runs R7 and R8: no hot spot at the state SRAMs, detailed routing
       clean on two placement draws (R8, R8s2); the hottest GCell, 118% to
       119% at SRAM pin edges, stays above 100%
     - closed for the state SRAMs by run G4 on RTL commit 9f024f3, open
       for the pin edges
   * - 21
     - The static drop at the state SRAMs reads 2.90% on VDD against the 3%
       limit, 0.1 point in hand, on SRAM power that is an estimate (G3). The
       committed bump points hold a column of VSS pads past the east edge.
     - medium
     - M8 at 9.216 um instead of 12.8 um, so more one-cut stacks carry the
       SRAM current to M5; bump points written again from the grid and
       checked by ``make check-bumps``.
     - sign-off run G4: 2.01% on VDD, 1.98% on VSS; run R7 for the pitch
     - closed: run G4 on RTL commit 9f024f3
   * - 22
     - The routed-design check takes every trunk shape within 0.5 um of a
       pin as its via stack, so 8 wire segments of 0.663 um at trunk pins
       pass on R6. Where a pin spans only two free M6 tracks, the trunk
       reaches it by a jog on M4 or M5.
     - medium
     - The check counts wire segments apart from via landings, by layer,
       and fails on any. Trunk buffers keep clear of strap spacing and stand
       in rows with three free M6 tracks over each trunk pin; the trunks are
       routed first with vias kept inside their pins.
     - ``make test-check-routed`` (two bad cases), run R8: 0 wire segments
     - closed: run G4 on RTL commit 9f024f3
   * - 23
     - The placed layout holds 85,957 standard cells against 63,873
       synthesized, and nothing accounts for the growth or for the cost of
       the routed repair's 20 ps hold margin.
     - low
     - None to the design: ``make report-cells`` accounts for the cells by
       kind and stage. The margin stays at 20 ps.
     - run H1: 61% of the growth is hold buffers, mostly on scan hops and
       plane SRAM inputs; the margin costs 4,928 cells and buys 7.2 ps of
       sign-off hold at FF
     - closed: runs H1 and G4 on RTL commit 9f024f3
   * - 24
     - Each SRAM clock was hung on the parent of its nearest tree leaf, but
       the tree builder reaches clock gates early by their own delay, so
       some leaves sit one to three levels above the registers. Template
       lane 3 of bank 0 was clocked at 251.2 ps against 282.6 to 317.3 ps
       for its tap's registers, and set the skew of 72.1 ps.
     - medium
     - Each SRAM buffer hangs on the nearby tree net whose arrival plus the
       buffer's delay comes closest to the median of its tap's registers.
     - run R9; sign-off run G6: ``clk_core`` skew 55.8 ps at SS, insertion
       322.2 ps, earliest sink a plane SRAM
     - closed: run G6 on RTL commit 9f024f3
   * - 25
     - The scan chains were stitched by place before the clock tree, so most
       hops crossed between leaves with only the clock-to-output delay
       against their skew: 8,309 routed hold buffers on scan inputs (R8).
     - medium
     - A stage after the tree reorders each chain by clock leaf, later
       leaves first within 5 ps, nearest first, and by place within a leaf,
       keeping the flops, port buffers and port nets.
     - runs R11 and R13: 1,466 hold buffers on scan inputs; the scan shift
       of the final netlist in run G6
     - closed: run G6 on RTL commit 9f024f3
   * - 26
     - Hold repair could not use the kit's delay cells, which the flow bars
       with every ``xp`` cell, so it built chains of two-fold buffers (4,882
       inside chains in R8).
     - low
     - Hold repair before routing may use the RVT delay cells, each held to
       6 fF of load, keeping 40 ps of setup on the paths it pads. The routed
       repair keeps them barred.
     - runs R10 and G6: 2,765 delay cells, 1,334 buffers inside chains,
       electrical checks pass
     - closed: run G6 on RTL commit 9f024f3
   * - 27
     - The routed stage's reports misstated the layout. Its first report
       timed no wires (hold -58.7 ps at SS on R8), its last read the
       repair's working parasitics, and the port budgets were taken from
       the layout without wires.
     - medium
     - The stage extracts the layout as sign-off does, reads the
       constraints again on those wires, and reports and repairs on them.
     - run R12: hold within 1.1 ps of sign-off on two layouts; run G6 with
       the read-back within 1.7 ps
     - closed: run G6 on RTL commit 9f024f3
   * - 28
     - On the second placement of release 1.0 the routed repair undid its
       second round, whose hold repair left the worst scan hop untouched,
       and ended at +10.8 ps at FF against its 20 ps margin.
     - medium
     - The routed rounds run on sign-off's extraction, and where they end
       more than 1 ps under the margin, one hold repair over every end and
       a second set of rounds follow.
     - run R12 (forced case ended at +20.1 ps); run R13s2 ended at +18.0
       ps against 17 ps without the fallback
     - closed: run R13 on RTL commit 9f024f3
   * - 29
     - The routed repair padded hold to 20 ps on the router's own
       extraction, 7.1% above sign-off's in wire capacitance, and added
       over 6,000 buffers, mostly on scan hops.
     - low
     - The repair times sign-off's extraction, and its margin is the 15 ps
       kept at FF plus the 1.1 ps difference seen, rounded up to 17 ps.
     - run R13: 5,957 hold buffers against 7,918 at 20 ps
     - closed: run G6 on RTL commit 9f024f3
   * - 30
     - Lowering the routed hold margin lets sign-off hold at FF fall to
       about +1 ps on a layout whose router and sign-off differ as in G3
       (+19.8 against +10.7 ps).
     - high
     - The margin comes down only by the difference removed at its cause
       and shown on two layouts (row 29), and sign-off's hold at FF is read
       beside the router's on each layout.
     - run G6: sign-off +18.9 ps at FF, router +18.9 ps (R13); run R13s2:
       sign-off +17.9 ps, router +18.0 ps
     - closed: runs G6 and R13s2 on RTL commit 9f024f3
   * - 31
     - A reorder after the tree that reuses the placement stitch ties
       ``scan_in`` straight to its port net, removes the buffers that drive
       ``scan_out``, and leaves the new hops without slew and setup repair.
     - high
     - The reorder keeps each chain's port buffers and their port nets,
       moves only the first flop's input and the output buffer's input, and
       is followed by slew, load, setup and then hold repair.
     - run G6: sign-off electrical (13 of 13, port buffers included) and
       clock port checks pass, ``scan_out`` setup +112.6 ps in ``func`` at
       SS, the scan shift of the final netlist passes
     - closed: run G6 on RTL commit 9f024f3
   * - 32
     - Clock advance at the plane SRAMs is bounded by the skew limit, and at
       FF it gives only about two thirds of what it costs at SS.
     - medium
     - The lane 3 fix first brought the skew to 44.9 ps, and the plane SRAMs
       then take 40 ps, one tree level short of the limit.
     - run R9: advance 0.56 to 0.68 of the SS figure at FF, a 50 ps advance
       breaks the skew; run G6: skew 55.8 ps at SS, 29.2 ps at FF, 2,259
       hold buffers left on plane SRAM inputs
     - closed: run G6 on RTL commit 9f024f3
   * - 33
     - A release with a sign-off item open fails its release bars.
     - high
     - No sign-off item stands in ``signoff/pending`` at the release, and
       every target missed is listed in the README and the release notes
       instead.
     - run G7: the fresh-clone release run of release 1.1 passed the
       release bars with nothing pending
     - closed: run G7 on RTL commit 9f024f3
   * - 34
     - Delay cells judged at FF alone could break slew and setup at SS, where
       they are about twice as slow and their edge reaches 256 ps at 11.5 fF.
     - medium
     - A delay cell over 6 fF is changed to a buffer, and hold repair keeps
       40 ps of setup on the paths it pads.
     - run R10; run G6: worst setup through a delay cell +42.4 ps, worst
       delay cell edge 146.2 ps, sign-off electrical passes at SS
     - closed: run G6 on RTL commit 9f024f3
   * - 35
     - The block is placed eight times on the chip. A logic change found
       after its base layers are made would need every mask again for each
       copy.
     - high
     - 133 full clusters of spare gates, a scan flop and a delay cell, and a
       small cluster in each lane channel, 199.4 um2, placed after global
       placement where the registers are, with every register outside the
       lane channels within 25 um of a full cluster.
     - run R14: worst reach 21.8 um over 19,433 registers, lane channels
       45.3 um to their cluster; sign-off run G9
     - closed: run G9 on RTL commit 9f024f3
   * - 36
     - A later stage could move, resize, remove or reconnect a spare without
       notice, and the base would then not hold the cells that an ECO binds.
     - high
     - The spares are fixed after the first legalization, the gates, ties
       and tie nets are dont_touch, and every stage from the stitch to the
       final DEF checks every spare against its plan and stops otherwise.
     - ``make test-check-spares`` (five faults, each caught); run R14: the
       guard line of every stage
     - closed: run R14
   * - 37
     - The SRAM views' 227 ps input limit reached neither the flow's repair
       nor sign-off's electrical check, which held the SRAM inputs to the
       cells' 320 ps. The worst SRAM input read 216.1 ps in release 1.1.
     - medium
     - Both modes set 227 ps on the design. Placement and every repair run
       against the cells' 320 ps, and each repairing stage ends by repairing
       the pins left over 227 ps.
     - run R14: no pin over 227 ps after each repairing stage; sign-off run
       G9: electrical passes at SS and FF in both modes
     - closed: run G9 on RTL commit 9f024f3
   * - 38
     - Repaired against 227 ps throughout, the layout took 88,555 cells and
       8,066 hold buffers, and synthesis with the limit would have widened
       the die past the outline goal.
     - medium
     - The repairs run against the cells' limits as row 37 says, the core of
       release 1.1 is kept, and the global routes are padded by 20 ps.
     - run R14: 79,120 cells of the design, 5,046 hold buffers, die
       305.586 by 224.100 um; run R17: 79,086 and 4,800; run R19: 79,053
       and 4,875
     - closed: runs G9, G13 and G16 on RTL commit 9f024f3
   * - 39
     - Spare flops left off the chains fail the locked scan tracer ("scan
       flops are on no chain") and stop the stitch and reorder stages, and
       spare flops or clock gates with their clock tied low are unclocked
       registers that stop the flow's placement checks and the project's
       clock check.
     - high
     - Each spare flop is clocked from the ``clk_core`` port net before the
       trunk and stitched into the chain of the nearest flop of the design;
       no clock gate is spared.
     - sign-off runs G9 and G13: the scan shift of the final base netlist
       with the spare flops on the chains, and the clock check with them
       among the sinks
     - closed: runs G9 and G13 on RTL commit 9f024f3
   * - 40
     - Routing the changed nets on M1 to M5 with M6 to M9 frozen fails where
       a changed net already has M6 or M7 wire or must cross a macro.
     - medium
     - A changed net may lose its old wire on any layer, and gets M6 or M7
       only where it must cross an SRAM, on tracks that are not reserved.
       The ECO lists every layer that it changed, and its [frozen] table
       names the rest.
     - run M3: 91 changed nets on M2 to M5, M6 and M7 only lose old wire;
       run M5: 94; sign-off runs G10 and G13: frozen passes with V0, V7, M8,
       V8, M9, V9 and Pad unchanged
     - closed: runs G10 and G13
   * - 41
     - A keep-out from every SRAM pin edge leaves the template lane channels
       without a cluster within reach.
     - medium
     - A small cluster halfway up each lane channel, and a reach figure of
       the channels' own.
     - run R14: 668 registers in the channels, worst reach 45.3 um to their
       cluster; the congestion map of run R14 (hottest area 119%, at a
       plane SRAM pin edge) and of run R17 (120%, inside a template SRAM's
       pin edge, not in a channel; row 48)
     - closed: runs R14 and R17
   * - 42
     - An ECO signed off with the function checks left out never tests its
       new register, and ``make signoff`` could not end in SIGNOFF PASS.
     - high
     - The ECO's own sign-off configuration runs the patched bench,
       gate-level simulation of the ECO's final netlist, equivalence and
       RTL checks.
     - sign-off runs G10 and G13 of ``signoff/barbet_hdc_eco.toml``: bench
       (12 runs), gate-level simulation, equivalence and RTL checks pass on
       the ECO layout, which ends in SIGNOFF PASS
     - closed: runs G10 and G13
   * - 43
     - A spare flop behind a regional clock gate would clock a new register
       only when that gate opens.
     - medium
     - The spare flops hang on the free-running ``clk_core`` tree, and the
       guard stops any stage that puts a clock gate on a spare flop's clock.
     - the guard line of every stage in run R14; the clock of each spare
       flop in the integration notes; sign-off run G10: the freeze tests of
       the ``axi`` run pass in gate-level simulation of the ECO's final
       netlist, whose freeze register is ``spare_full065_flop`` (M3) and
       ``spare_full072_flop`` (M5, sign-off run G13)
     - closed: runs G10 and G13
   * - 44
     - The spares are x1 cells. Bound by distance alone, the freeze bit
       reached its thirteen event lines through one spare inverter, and
       each gated event line ran back to the registers from a spare NOR2
       and inverter: 22.8 fF at 346 ps, setup -215 ps.
     - high
     - The binding holds each new net to 65% of the load at which its spare
       reaches 227 ps, with one level of spare buffers, and places a gate by
       its inputs when it has many loads spread far. The ECO's timing stage
       stops on any pin over the transition limit.
     - run M3: 13 spare buffers, no pin over 227 ps; sign-off run G10:
       electrical passes, setup +27.1 ps; run M5 with row 47's rules: 14
       buffers, sign-off run G13: setup +37.7 ps
     - closed: run G13, the setup target of +30 ps met on release 1.2's
       layout
   * - 45
     - With its timing on, the router moved a changed net at its limit of
       slew or load onto M6, against the layers that the ECO allows.
     - medium
     - The ECO's route runs without timing, and its timing stage checks
       slew and load.
     - run M3: every changed net on M2 to M5 by the route check
     - closed: run M3
   * - 46
     - Built in one call, the taps' clock trees were balanced against one
       another, and the clock tree stage balanced the taps on an estimate
       that put the far egress taps 20 ps later than the rest, so every tap
       was delayed to the north egress tap: ``clk_core`` 341.0 ps of
       insertion and 61.7 ps of skew at SS.
     - medium
     - Each tap's tree built alone, the taps balanced on estimates with the
       trunk layers' values to a target held through the rounds.
     - run R17: 311.0 ps and 42.0 ps at SS by the project's clock check;
       the ECO closes on R17 only with new rules of the binding (run M5);
       sign-off run G13 of both
     - closed: run G13
   * - 47
     - The ECO's binding joins a base signal at the copy nearest to the
       spare and does not weigh its driver, so a weak driver in the base
       takes a new load far away. On R17 a register's QN and an INVx1
       reached 244 to 250 ps against 227 ps.
     - high
     - A base input joins a copy whose driver can take the new load within
       the load share, or a spare BUFx2 drives it; ties of wire go towards
       the load of least slack, and the buffers beside a driver are split
       by load. A cell with no free spare within reach takes a bound cell's
       spare where that cell can move.
     - run M5: no pin over 227 ps, setup +36.1 ps on R17; the first ECO of
       release 1.2 (M3) unchanged on R14; sign-off run G13: setup +37.7 ps
     - closed: run G13
   * - 48
     - On R17 the router's hottest area reads 120% against release 1.1's
       119% (R14: 119% at a plane SRAM's pin edge), inside the west pin edge of
       the lower bank's fourth template SRAM, where M6 wires that cross the
       macro pass over the GCells of its pins.
     - medium
     - A cut of 30% of the M6 capacity in a 3 um strip inside every SRAM pin
       edge, with the routed repair padding only the hold ends that miss its
       margin. The cut alone made the repair pad about 1,100 ends that
       already met it.
     - run R18 (the cut alone): 116%, but 6,083 hold buffers and 80,261
       standard cells of the design; run R19: 116%, 4,875 hold buffers and
       79,053 standard cells, setup +31.7 ps at sign-off (run G16)
     - closed: run R19, signed off in run G16
   * - 49
     - The ECO's binding put a gate near the load of least base slack. Two
       loads of the gating inverter of counter 0 shared their slack to
       0.0001 ps, since both lie on the base signal's path, and on R19 the
       inverter went near the one whose required time is 150 ps later,
       behind a tree buffer: setup -103.0 ps at func_ss.
     - high
     - The binding ranks a gate's loads by their required time (base arrival
       plus base slack, over the paths that the patch leaves), counts the
       bound gates that a gate drives among its loads, and the timing stage
       can ask for a binding again by the measured slack under the setup
       target.
     - run M6: worst pin of the patch +37.1 ps on R19, and M5's binding pin
       for pin on R17; sign-off run G16: setup +31.7 ps on the ECO layout
       (a base path)
     - closed: run G16
   * - 50
     - A checksum field at an odd template offset got its adjust
       byte-swapped, because the terms of the covered edits were aligned to
       even offsets and every checksum edit added the same total. An IPv4
       header at template offset 15 never verified after an edit (RFC 1071
       example with its identification replaced: 0xB0E6 in place of
       0xB1E5).
     - high
     - Words are aligned to the checksum field (Checksum adjust), and each
       checksum edit swaps the total by the parity of its own offset.
     - ``+test=formats`` (the known answer, and headers at odd and even
       offsets that verify after increment, length and replace edits) at
       EDITS 4 and 8; fails on the RTL before the mend
     - closed: RTL commit ab8ca2f, layout R20, sign-off run G18
   * - 51
     - A ``HOLD`` write through byte 3 alone made stage 2's lookups from the
       raw write data while it held the merged context, so the design's own
       forwarding assertion fired on a legal write after a ``STATE`` write
       of that context.
     - medium
     - Stage 2 makes the lookups of every slot from the context that it
       holds.
     - ``+test=axi`` (a release, a set and moves through one byte, with data
       bits 8:0 other than the merged context) at EDITS 4 and 8; fails on
       the RTL before the mend
     - closed: RTL commit ab8ca2f, sign-off run G18
   * - 52
     - Routed together with the signals, as the nets that give way last,
       a trunk net found the M2 and M4 tracks over a trunk buffer pin taken
       by signals, or the M6 track beside its landing taken by the trunk of
       the buffer's other pin, and stepped its via stack by a second track:
       0.051 um on M3 and 0.068 um on M5 on layout R20, 0.054 um on R20s2,
       which the routed-design check counts as trunk wire below M6.
     - high
     - The detailed route routes the trunk nets first with every other net
       held, so every track over their pins is free, and then holds the
       trunks as fixed metal, one track wider on each side, while the other
       nets route round them. Held at their own width (layout R21), the
       trunks got signals on the tracks beside them and up to 48% more wire
       capacitance.
     - ``make check-routed`` (fails on R20): 0 trunk wire segments and 0
       stack joints below M6 on R21, R21s2, R22, R22s2 and R23
     - closed: layout R22, sign-off runs G20 and G21
   * - 53
     - No typical corner is timed in the flow, and on layout R22 hold at TT
       came to +23.7 ps, under the +25 ps that the block keeps there, on the
       input path from ``plane3_last`` to the discard register of plane 3.
     - medium
     - The routed repair stage times TT after its rounds and gives each end
       under 27 ps of hold at TT a delay cell in front of its pin, and
       stops if an end is still under 26 ps.
     - sign-off run G20 (R22, +23.7 ps at TT), run R23 (one end padded),
       sign-off run G21
     - closed: layout R23, sign-off run G21

The review also recomputed the following and found them sound: the beat-0
fields total 128 bits, an egress cell takes one or two beats with a 7-bit
``egress_empty``, the realignment of -16 to +48 bytes fits seven shifter
stages, the one-behind state forward closes in one cycle, the SRAM capacities
hold, a plane SRAM is busy 4 cycles in 8 at full load, SRAM clock-to-output
and setup fit the slots, the pin pitch suffices on every edge, the port
budgets hold after uncertainty, and the insertion delay from the corner comes
to about 300 to 340 ps in LVT, within 350 ps.
