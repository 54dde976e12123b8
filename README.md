# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Final layout of run R13: the SRAMs and the routed clock network](runs/r13_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration, with the hand-off views, are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

**Release 1.1** is commit f6b01fe, the layout of run R13. Its sign-off run
G6 (`make signoff SIGNOFF_ARGS=--record`) gave SIGNOFF PASS in both modes at
SS, TT and FF against the locked limits with the outline goal, and the
project's 12 steps passed. `make signoff` with the sign-off command's release
bars (`SIGNOFF_ARGS=--release`), run from a fresh clone of that commit with
an empty build folder, gave SIGNOFF PASS with 29 checks passed and the
project's 12 steps passed, and rebuilt the same final DEF (run G7, 60
minutes). Release 1.1 removes most of the hold buffers of release 1.0 at
their causes, with the RTL, die, floorplan, grid and limits unchanged. The release notes are `doc/release_notes.rst`. The figures below
come from commit f6b01fe (run G6).

**Release 1.0** is commit b54a7a3 (layout R8, sign-off run G4, release run
G5). To rebuild either release, clone the repository, check out its commit
and run `make signoff` in the clone.

The RTL is frozen at commit 9f024f3, the last commit that changed `rtl/`.
The closure runs since then called for no RTL change. An RTL change needs a
reason from a report, a review or a failing test. No item is pending in
`signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps (release target +30 ps) | +42.9 ps (sign-off, worst mode and corner) | G6 | closed |
| Hold at SS, TT and FF | >= 0 ps (release targets +25, +25, +15 ps) | +42.1, +27.0, +18.9 ps (sign-off, both modes) | G6 | closed |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, sign-off sdc and clocks checks pass, port skew 21.6 ps | G6 | closed |
| Insertion delay, skew | <= 350 ps, <= 80 ps at SS | `clk_core` 322.2 ps, 55.8 ps; `clk_axi` 312.0 ps, 4.2 ps | G6 | closed |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL and both netlists | G6 | closed |
| Latency | <= 12 cycles | 10 cycles | G6 | closed |
| SLVT share | <= 28% of cells | 9.7% of 80,174 standard cells | G6 | closed |
| Static IR drop | <= 3% per rail, 2.7% kept as margin | 2.01% VDD, 1.97% VSS (estimate: typical-only SRAM views) | G6 | closed |
| Routed-design counts | 0, 0, 0 | 0 trunk wire segments below M6 (2 stack joints, listed), 0, 0 | G6 | closed |
| DRC, LVS | no violation | 0 in the judged rules, LVS passes | G6 | closed |
| Die area (outline goal) | <= 68,500 um2 | 68,482 um2 (305.6 by 224.1 um) | G6 | closed |
| Utilization at floorplan | 54% | 54.0%, 56.4% after routing | G6 | closed |
| Aspect ratio | <= 1.5 | 1.36 | G6 | closed |
| Cells | about 50,000 (limit 100,000) | 63,873 synthesized, 80,174 placed | G6, R13 | closed within the limit |
| Hold buffers (release target) | <= 6,000 | 5,957, of them 2,753 delay cells (release 1.0: 15,969) | R13 | closed |
| Standard cells (release target) | <= 80,000 | 80,174 (release 1.0: 90,035) | R13 | open: placement repair and port buffers, unchanged |
| Power, cell area (release targets) | below 144.8 mW and 14,356 um2 | 143.7 mW (35.3 mW in standard cells), 13,572 um2 | G6 | closed |
| Global-route hot spot | below 100% of what detailed routing fills | 119% at a plane SRAM pin edge, 7.2% of the die above 100% | R13 | open: limited by the SRAM pin edges |
| Second placement | routes clean, routed repair ends at its aim | 0 violations, 0 routed-design counts, +18.0 ps at FF against 17 ps | R13 | closed |
| Scan | 16 chains, no chain mixing clocks | 16 chains of 115 to 1,333 flops, reordered by clock leaf, shift in simulation | G6 | closed |
| Testbench | every run passes | 12 of 12 runs on RTL, synthesized and final netlists | G6 | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | G6 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | G6 | closed |
| Hand-off views | load as delivered | read back within 1.7 ps of sign-off, LEF and Liberty pins agree | G6 | closed |

The layout figures are sign-off's or the router's own, as the run records
say. Power is 143.7 mW in the workload, 108.4 mW of it in the SRAMs, an
estimate that rests on the typical-only SRAM views and the SRAM figures of
the specification.

Which scan order each check reads: the chains are stitched by place after
global placement and reordered by clock leaf after the clock tree. CI's scan
shift (`make ci-scan`), its equivalence proof and its early sign-off read
the placed netlist, in the stitched order. `make signoff` shifts through
the final netlist, in the shipped order, and the chain table of the
integration notes comes from that netlist.

Left open or noted:

* The standard cells stand at 80,174 against the release target of 80,000
  after three attempts (run record R13). Hold buffers are 5,957; the rest of
  the growth is placement repair, port buffers, clock gates and clock
  buffers, which release 1.1 did not change.
* No layout brought the hottest global-route area below 100% of what
  detailed routing fills with ease. It now lies at a plane SRAM pin edge,
  where M1 to M4 are blocked but for the pins and nearly every input carries
  a hold cell (run record R13).
* The equivalence proof of the routed netlist (`make equiv-final`) ends
  undecided, also on the flow before the scan reorder (run record R11). The
  placed netlist is proved in CI, and sign-off's equivalence and RTL checks
  pass on the final layout.
* The SRAM inputs' transition limit of 227 ps is applied neither by sign-off
  nor by the router's checks, which hold every pin to the cells' 320 ps. The
  worst SRAM input reads 216.1 ps (run record G6).
* No typical corner is timed in the flow; sign-off's hold at TT is +27.0 ps,
  against +30.5 ps in release 1.0.
* The routed-design check counts stack joints no longer than the track
  pitch of the layer above as part of a via stack; R13 has two, of 0.084 um
  in all, listed by the check (run record G6).
* The sign-off DRC deck ran on the windows that the command samples.
* Two mutants survive (96.7% and 95%), both on reset conditions with no
  effect at the ports (run record F1).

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
| `make equiv`, `make equiv-final` | equivalence of the placed netlist, or of the routed netlist, and the RTL |
| `make early` | early sign-off on the placed layout |
| `make check-bumps` | the committed bump feed points against those of the power grid stage (`make bumps` writes them) |
| `make report-congestion`, `make estimate-ir` | global-route usage by layer with its map, and a static drop estimate of a layout stage |
| `make report-cells` | standard cells by kind and stage, from synthesis to the routed layout, and hold buffers by the load at the end of their chains |
| `make FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco` | the layout from another global placement draw, in a build folder of its own (the seed is part of every stage's stamp) |
| `make model` | the Murphi models (outside CI) |

The block is one level, so no timing is run across a hierarchy. A whole
`make signoff` from a fresh clone takes 50 to 60 minutes on 8 threads,
most of it in the sign-off command, and needs about 30 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
