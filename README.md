# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Final layout of run R23: the SRAMs and the routed clock network](runs/r23_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration, with the hand-off views, are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

The design on main is the RTL of commit ab8ca2f laid out as run R23 and
signed off in run G21 (`make signoff SIGNOFF_ARGS=--record` on commit
49af82d, 62 minutes with the layout built): SIGNOFF PASS, and all 12
project steps passed, the routed-design check among them. No item is
pending in `signoff/pending`. It is not a release, and it misses release
1.2's targets for power and cell area, as listed below.

Against release 1.2, the RTL carries the counter freeze (`COUNTER_FREEZE`,
see the interface document), which release 1.2 brought as a metal-only
ECO, and two mends: the checksum adjust is aligned to each checksum field,
so a checksummed header at an odd template offset verifies after its
edits, and stage 2 of the context store makes the lookups of a `HOLD`
write from the merged context, so a `HOLD` write through one byte no
longer trips the design's own assertion. The checksum mend adds a byte
swap of the 32-bit total in front of each of the four checksum edits, so
the layout was made anew with release 1.2's flow and its spare clusters
(run R20) rather than patched from spares. Layout R23 is R20 with the
clock trunks routed in detail alone before every other net, which keeps
the tracks over the trunk buffer pins free for their via stacks, and then
held as fixed metal, one track wider on each side, while the other nets
route round them, and with a delay cell where hold at TT fell under the
block's 25 ps.
The testbench checks both mends and runs at any `EDITS` from 4 to 8
(`make bench SIM_EDITS=8`). The metal-only ECO flow of release 1.2 stays
in `eco/` and runs at commit f8255bf.

**Release 1.2** is commit f8255bf (base layout R19, ECO layout M6,
sign-off run G16, release run G17). **Release 1.1** is commit f6b01fe
(layout R13, sign-off run G6, release run G7), and **release 1.0** is
commit b54a7a3 (layout R8, sign-off run G4, release run G5). To rebuild
any release, clone the repository, check out its commit and run
`make signoff` in the clone. The release notes are
`doc/release_notes.rst`.

The figures below come from run G21 on R23 (RTL commit ab8ca2f, sign-off
on commit 49af82d), and the release targets are those of release 1.2.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps (release target +30 ps) | +31.3 ps (sign-off, worst mode and corner) | G21 | closed, by 1.3 ps on the target |
| Hold at SS, TT and FF | >= 0 ps (release targets +25, +25, +15 ps) | +38.2, +26.2, +16.3 ps (sign-off, both modes) | G21 | closed |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, sign-off sdc and clocks checks pass, port skew 14.0 ps | G21 | closed |
| Insertion delay, skew | <= 350 ps, <= 80 ps at SS | `clk_core` 300.2 ps, 51.3 ps; `clk_axi` 289.3 ps, 5.9 ps | G21 | closed |
| Insertion delay, skew (release targets) | <= 330 ps, <= 60 ps at SS | `clk_core` 300.2 ps, 51.3 ps (release 1.2: 313.2, 46.5), spare flops among the sinks | G21 | closed |
| SRAM input transition | <= 227 ps | held on every pin in both modes; sign-off electrical passes | G21 | closed |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL and both netlists | G21 | closed |
| Latency | <= 12 cycles | 10 cycles | G21 | closed |
| SLVT share | <= 28% of cells | 9.3% of 82,028 standard cells | G21 | closed |
| Static IR drop | <= 3% per rail, 2.1% as release target | 1.995% VDD, 2.045% VSS (estimate: typical-only SRAM views) | G21 | closed |
| Routed-design counts | 0, 0, 0 | 0 trunk wire below M6 (0 stack joints), 0, 0 | G21 | closed |
| DRC, LVS | no violation | 0 in the judged rules, LVS passes | G21 | closed |
| Die area (outline goal) | <= 68,500 um2 | 68,482 um2 (305.6 by 224.1 um), release 1.1's core kept | G21 | closed |
| Utilization at floorplan | 54% | 54.1%, 56.7% after routing | G21 | closed |
| Edits per class | 6 planned, 4 to 8 accepted after trial synthesis | 4 (the `EDITS` parameter), chosen by the trial synthesis at 4, 6 and 8 (63,447, 69,879 and 76,893 cells) | S2 | closed |
| Cells | about 50,000 (limit 100,000) | 63,632 synthesized, 82,028 placed | G21 | closed within the limit |
| Standard cells of the design (release target) | <= 80,174 (and 80,000) | 80,142, spares apart | R23 | closed on 80,174, not on 80,000 |
| Hold buffers (release target) | <= 6,000 | 4,870, and 1 delay cell of the pad at TT | R23 | closed |
| Spare cells | about 1.5% of the cell area, a full cluster within 25 um of every register outside the lane channels | 1,886 cells, 199.4 um2; worst reach 20.8 um; lane channels 45.2 um to their cluster | R23 | closed |
| Power, cell area (release targets) | below 143.7 mW and 13,572 um2 plus the spares' share | 143.8 mW, 13,783.3 um2 (spares 199.4 um2) | G21 | missed by 0.1 mW and 11.9 um2 |
| Global-route hot spot | no worse than release 1.1's 119% | 118% in the corridor between the template banks, at a template SRAM's corner, 4.2% of the die above 100% | R23 | closed (R19: 116%; R23 keeps the global route of R20) |
| Second placement | routes clean, routed repair ends at its aim | 0 violations, +17.1 ps at FF against 17 ps, 0 trunk wire below M6 | R23s2 | closed |
| Scan | 16 chains, no chain mixing clocks | 16 chains of 115 to 1,349 flops with the spare flops, shift in simulation | G21 | closed |
| Testbench | every run passes | 12 of 12 runs on RTL, synthesized and final netlists; 12 of 12 at `EDITS` 8 on the RTL (bench runs on RTL commit ab8ca2f, outside sign-off) | G21 | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | G21 | closed |
| Mutants | 85% of 30, 70% of 20 in control (release 1.1: 96.7%, 95%) | 100% (30 of 30), 90% (18 of 20) | G21 | closed; control below release 1.1's, both survivors proven equivalent outside sign-off |
| Hand-off views | load as delivered | read back within 0.13 ps of sign-off, LEF and Liberty pins agree | G21 | closed |
| Skew between the clocks at the pins | stated for the chip | `clk_axi` up to 24.6 ps later or 37.6 ps earlier than `clk_core` (read-back at FF) | G21 | closed |

The layout figures are sign-off's or the router's own, as the run records
say. Power is 143.8 mW in the workload, 108.2 mW of it in the SRAMs, an
estimate that rests on the typical-only SRAM views and the SRAM figures of
the specification.

Which scan order each check reads: the chains are stitched by place after
global placement and reordered by clock leaf after the clock tree. CI's scan
shift (`make ci-scan`), its equivalence proof and its early sign-off read
the placed netlist, in the stitched order. `make signoff` shifts through
the final netlist, in the shipped order, and the chain table of the
integration notes comes from that netlist.

Left open or noted:

* Power and cell area miss the release targets of release 1.2 (143.8 mW
  against 143.7 mW, 13,783.3 um2 against 13,771.4 um2 with the spares),
  since the RTL now carries the counter freeze and the checksum byte swap,
  and the design has 1,089 more standard cells than R19 (run records R20
  and R22).
* The clock trunks are held one track wider on each side while the other
  nets route; the routed repair after that is not held so. Crosstalk on the
  clock nets is not analyzed by sign-off or by the project.
* The bench kills 18 of 20 control mutants (release 1.1: 19 of 20). The two
  survivors, the AXI reset of `request_write` and `more_occupancy == 6` of
  plane 2, are proven equivalent on the current RTL by `make prove-mutants`
  (SymbiYosys, over-approximated harnesses), which the sign-off command
  does not read, so its figure stays 90%. The third proof of that target is
  of a survivor of a second draw (seed 2) on release 1.2's ECO
  configuration; no second draw was made on the current configuration.
* The bench is the one that release 1.2 ran on its ECO. Release 1.2's base
  bench missed a check that the interface's reset table asks for:
  `egress_first`, `egress_last` and `egress_empty` low after `rst_core_n`
  up to the first egress beat, which a core reset during a last beat with
  `egress_empty` at 60 shows at the ports. So the mutant that removes the
  reset of `egress_empty` survived there. The current bench makes the check
  and kills that mutant (mutant 6 of runs G18 to G21).
* The `HOLD` mend shows only through the design's own assertion: with the
  old lookups every port-level check passed, so a gate-level run or a build
  without assertions would not catch it.
* Setup meets its release target of +30 ps by 1.3 ps: the worst path is
  the carry of counter 2 (run G21), and the routed repair stops at its
  setup margin of 30 ps.
* Proved against the RTL, the routed netlist ended undecided (9,266
  registers without a partner on R14), because the clock gate stage splits
  each gate into regional copies. `make equiv-final` proves the routed
  netlist equal to the placed netlist, register by register with the gate
  copies taken to power up alike, and the placed netlist is proved against
  the RTL in CI. On R23 that proof ended EQUIVALENT after the sign-off
  run; it is not part of `make signoff`. The netlist proof was seen to fail
  on routed netlists with two outputs or two register inputs swapped, by
  hand; no make test holds that.
* The sign-off DRC deck ran on the windows that the command samples.
* The trunk check counts stack joints no longer than the track pitch of
  the layer above as part of a via stack; R23 has none.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement with its constraint, macro and
supply checks, the equivalence proof of the placed netlist against the RTL,
the early sign-off on the placed layout, the floorplan and bump checks, the scan shift
through the placed netlist, and the tests that make each of the project's
checks fail on a bad input. It ends with a line that counts the steps passed
and failed. Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis |
| `make layout` | floorplan to detailed placement, pictures and the floorplan check |
| `make cts`, `make scan-order` | regional clock gates, trunk and clock tree; the scan order by clock leaf and the repair after the tree |
| `make route`, `make eco` | routing, and the repair on extracted wires |
| `make final` | final DEF, netlist and GDS, and the layout pictures |
| `make views` | LEF abstract, Liberty and SDC for each mode and corner, SPEF for each corner |
| `make check-readback` | the views read into a plain OpenSTA session at every mode and corner, against the sign-off report |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks |
| `make check-routed`, `make check-clocks` | routed-design counts, and insertion delay and skew at every corner |
| `make check-slvt`, `make check-utilization` | SLVT share and utilization of the routed layout |
| `make scan-shift` | a pattern shifted through every chain of the final netlist |
| `make bench` | every testbench run in both simulators |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make equiv`, `make equiv-final` | equivalence of the placed netlist and the RTL; of the routed netlist and the placed netlist, once that is proved |
| `make early` | early sign-off on the placed layout |
| `make check-bumps` | the committed bump feed points against those of the power grid stage (`make bumps` writes them) |
| `make report-congestion`, `make estimate-ir` | global-route usage by layer with its map, and a static drop estimate of a layout stage |
| `make report-cells` | standard cells by kind and stage, from synthesis to the routed layout, hold buffers by the load at the end of their chains, and the spare cells by kind with their reach |
| `make test-check-spares` | the spare guard on spares removed, moved, resized and reconnected |
| `make FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco` | the layout from another global placement draw, in a build folder of its own (the seed is part of every stage's stamp) |
| `make model` | the Murphi models (outside CI) |
| `make prove-mutants`, `make test-prove-mutants` | proofs that the surviving mutants of the bench (two of the sign-off draw, and one of a second draw on release 1.2's ECO configuration) change nothing, and their failure on faulty copies (outside CI, about 20 minutes) |

A metal-only ECO is run as the Barbet-HDC metal-only ECO guide
(`doc/metal_only_eco.rst`) describes. Its flow stands in `eco/`, outside
the build, and runs at commit f8255bf, where `make eco-final` builds the
ECO of release 1.2 on the routed base in `build/eco` and `make
eco-signoff` signs it off with `signoff/barbet_hdc_eco.toml`.

The block is one level, so no timing is run across a hierarchy. A whole
`make signoff` takes 55 to 70 minutes on 8 threads when the layout is
built (runs G18 to G21) and needs about 30 GB of memory; the flow from synthesis
to the final layout takes about 25 minutes (run R20).

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
The proofs of the surviving mutants (`make prove-mutants`) need SymbiYosys
with the yices and z3 solvers, since the equivalence tool could not decide
them.
