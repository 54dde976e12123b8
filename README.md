# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Final layout of run R19: the SRAMs and the routed clock network](runs/r19_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration, with the hand-off views, are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

**Release 1.2 is commit f8255bf** (base layout R19, ECO layout M6,
sign-off run G16, release run G17). It adds spare cells to the base
layout and brings a counter freeze (`COUNTER_FREEZE`, see the interface
document) as the block's first metal-only ECO: the RTL of commit 9f024f3
laid out with 133 spare clusters (run R19), and the freeze brought into
that layout by reconnecting 53 spares and routing 94 nets again, on M2
to M5 (run M6). `make signoff` signs off the base with
`signoff/barbet_hdc.toml` and then the ECO with
`signoff/barbet_hdc_eco.toml`. Run G16 (`make signoff SIGNOFF_ARGS=--record`
on commit d6e05d2) gave SIGNOFF PASS on both with all 22 project steps
passed, in 120 minutes. From a fresh clone of f8255bf, `make signoff
SIGNOFF_ARGS=--release` (run G17, 112 minutes) rebuilt the final DEF and
netlist of both layouts byte for byte and passed in one go, with SIGNOFF
PASS on both and 22 of 22 project steps. The figures below come from run
G16, which G17 repeated. Every release target is met but one figure stays below
release 1.1's (the control mutants of the ECO's bench), as listed below
and in the release notes.

Release 1.2 replaces two earlier cuts of it, which passed their sign-off
and release runs. Commit 10f4424 (base R14, ECO M3, runs G10 and G11)
missed `clk_core` insertion delay and skew (341.0 and 61.7 ps) and setup
on the ECO layout (+27.1 ps). Commit 91bbb74 (base R17, ECO M5, runs G13,
G14 and G15; G15 is a fresh-clone release run that passed in one go) missed
the hottest global-route area (120% against 119%). R19 is R17's flow with
an M6 capacity cut over the SRAM pin edges in every global route and a
routed repair that pads only missed hold ends (runs R18 and R19), and M6
is M5's ECO flow with the binding by required time (run M6).

**Release 1.1** is commit f6b01fe (layout R13, sign-off run G6, release run
G7), and **release 1.0** is commit b54a7a3 (layout R8, sign-off run G4,
release run G5). To rebuild any release, clone the repository, check out its
commit and run `make signoff` in the clone. The release notes are
`doc/release_notes.rst`.

The RTL is frozen at commit 9f024f3, the last commit that changed `rtl/`,
and the testbench is locked. A change after the freeze comes as a patch in
`eco/` that make applies to copies in the build folder. No item is pending
in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps (release target +30 ps) | base +31.7 ps; ECO +31.7 ps (sign-off, worst mode and corner) | G16 | closed, by 1.7 ps on the target |
| Hold at SS, TT and FF | >= 0 ps (release targets +25, +25, +15 ps) | base +41.5, +28.2, +17.1 ps; ECO +41.0, +28.4, +17.1 ps (sign-off, both modes) | G16 | closed |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, sign-off sdc and clocks checks pass, port skew 23.9 ps | G16 | closed |
| Insertion delay, skew | <= 350 ps, <= 80 ps at SS | `clk_core` 313.2 ps, 46.5 ps; `clk_axi` 291.6 ps, 6.8 ps | G16 | closed |
| Insertion delay, skew (release targets) | <= 330 ps, <= 60 ps at SS | `clk_core` 313.2 ps, 46.5 ps (release 1.1: 322.2, 55.8), spare flops among the sinks | G16 | closed |
| SRAM input transition | <= 227 ps | held on every pin in both modes; sign-off electrical passes | G16 | closed |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL and both netlists | G16 | closed |
| Latency | <= 12 cycles | 10 cycles | G16 | closed |
| SLVT share | <= 28% of cells | 10.1% of 80,939 standard cells | G16 | closed |
| Static IR drop | <= 3% per rail, 2.1% as release target | 1.99% VDD, 1.97% VSS (estimate: typical-only SRAM views) | G16 | closed |
| Routed-design counts | 0, 0, 0 | 0 trunk wire segments below M6 (3 stack joints of 0.141 um in all, listed), 0, 0 | G16 | closed |
| DRC, LVS | no violation | 0 in the judged rules, LVS passes | G16 | closed |
| Die area (outline goal) | <= 68,500 um2 | 68,482 um2 (305.6 by 224.1 um), release 1.1's core kept | G16 | closed |
| Utilization at floorplan | 54% | 54.0%, 56.5% after routing | G16 | closed |
| Cells | about 50,000 (limit 100,000) | 63,600 synthesized, 80,939 placed | G16, R19 | closed within the limit |
| Standard cells of the design (release target) | <= 80,174 (and 80,000) | 79,053, spares apart | R19 | closed |
| Hold buffers (release target) | <= 6,000 | 4,875 | R19 | closed |
| Spare cells | about 1.5% of the cell area, a full cluster within 25 um of every register outside the lane channels | 1,886 cells, 199.4 um2; worst reach 21.8 um; lane channels 45.3 um to their cluster | R19 | closed |
| Power, cell area (release targets) | below 143.7 mW and 13,572 um2 plus the spares' share | 143.5 mW (spares 0.18 mW), 13,646.5 um2 (spares 199.4 um2) | G16 | closed |
| Global-route hot spot | no worse than release 1.1's 119% | 116% inside a template SRAM's pin edge, 4.2% of the die above 100% | R19 | closed (R17: 120%) |
| Second placement | routes clean, routed repair ends at its aim | 0 violations, +20.0 ps at FF against 17 ps | R19s2 | closed |
| Scan | 16 chains, no chain mixing clocks | 16 chains of 115 to 1,348 flops with the spare flops, shift in simulation | G16 | closed |
| Testbench | every run passes | 12 of 12 runs on RTL, synthesized and final netlists | G16 | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | G16 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | G16 | closed |
| Hand-off views | load as delivered | read back within 0.7 ps (base) and 0.7 ps (ECO) of sign-off, LEF and Liberty pins agree | G16 | closed |
| Metal-only ECO (counter freeze) | layout on the base, whole sign-off of its own configuration, no cell added, removed, moved or resized, M8, M9 and their vias untouched | 39 cells of the patch (the freeze flop among them) and 14 buffers bound to spares, 94 nets routed on M2 to M5, 0 cells added, removed, moved or resized, V0, V7 to V9 and Pad unchanged; SIGNOFF PASS | M6, G16 | closed |
| Mutants on the ECO's bench | 85% of 30, 70% of 20 in control (1.1: 96.7%, 95%) | 100% (30 of 30), 90% (18 of 20) | G16 | closed; control below release 1.1's, both survivors proven equivalent outside sign-off |

The layout figures are sign-off's or the router's own, as the run records
say. Power is 143.5 mW in the workload, 108.2 mW of it in the SRAMs, an
estimate that rests on the typical-only SRAM views and the SRAM figures of
the specification.

Which scan order each check reads: the chains are stitched by place after
global placement and reordered by clock leaf after the clock tree. CI's scan
shift (`make ci-scan`), its equivalence proof and its early sign-off read
the placed netlist, in the stitched order. `make signoff` shifts through
the final netlist, in the shipped order, and the chain table of the
integration notes comes from that netlist.

Left open or noted:

* The patched bench kills 18 of 20 control mutants on the ECO's
  configuration (release 1.1: 19 of 20). The two survivors are proven
  equivalent by `make prove-mutants` (SymbiYosys, over-approximated
  harnesses, as the metal-only ECO guide says), which the sign-off command
  does not read, so its figure stays 90%. A second draw of the ECO's mutants
  (`signoff run ... --only mutants --seed 2`) caught 49 of 50; its survivor,
  which clears bit 1 of plane 2's `pending_base` at each write of a queued
  row, is proven equivalent by `make prove-mutants` as well.
* Setup on the base meets its release target of +30 ps by 1.7 ps: the
  routed repair stops at its setup margin of 30 ps, and the worst path
  comes in from `plane0_data[49]` (run G16).
* The ECO flow has known limits, listed in the metal-only ECO guide (Known
  limits): a new cell that drives nothing is bound, the margins of the
  binding's load rules are thin (one join was refused at 28.0 fF against
  27.9 fF), the binding's own timing estimate reads up to 100 ps early, the
  binding again by measured slack has not yet raised the slack of a layout,
  and R19's closure rests on a tie of wire broken by required time (run
  record M6).
* The ECO stages' own bad-input tests (`make test-eco-layout`) name cells
  of the base layout. On R19 and M6 each of the eight checks failed on its
  bad input as it should (runs M6 and G16). They are not in CI, since they
  need the routed base.
* Proved against the RTL, the routed netlist ended undecided (9,266
  registers without a partner on R14), because the clock gate stage splits
  each gate into regional copies. `make equiv-final` proves the routed
  netlist equal to the placed netlist, register by register with the gate
  copies taken to power up alike, and the placed netlist is proved against
  the RTL in CI. On R19 (the layout of run G16) that proof ended
  EQUIVALENT, in 47 s for the whole make target, after the sign-off run;
  it is not part of `make signoff`. The netlist proof was seen to fail on
  routed netlists with two outputs or two register inputs swapped, by
  hand; no make test holds that.
* The routed-design check counts stack joints no longer than the track
  pitch of the layer above as part of a via stack; R19 has three, of
  0.141 um in all, listed by the check (run G16).
* The sign-off DRC deck ran on the windows that the command samples.
* Two mutants survive on the base's bench (96.7% and 95%), both on reset
  conditions with no effect at the ports (run record F1).
* No typical corner is timed in the flow; sign-off's hold at TT is +28.2 ps.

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
| `make eco-rtl`, `make eco-tb`, `make eco-test` | the RTL and testbench patches of `eco/` applied to copies, and the patched bench on the patched RTL |
| `make eco-patch`, `make eco-check` | the patch of the base netlist towards the patched RTL's, on the spare kinds, and its proofs |
| `make eco-final` | the metal-only ECO on the routed base: binding, routing of the changed nets, timing with hold repair by spares, final DEF, netlist and GDS |
| `make eco-signoff`, `make eco-image` | the ECO's part of `make signoff` alone; a picture of the ECO's changed nets and spares |
| `make test-eco-layout` | each check of the ECO stages on its bad input |
| `make FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco` | the layout from another global placement draw, in a build folder of its own (the seed is part of every stage's stamp) |
| `make model` | the Murphi models (outside CI) |
| `make prove-mutants`, `make test-prove-mutants` | proofs that the surviving mutants of the ECO's bench (two of the first draw, one of a second) change nothing, and their failure on faulty copies (outside CI, about 20 minutes) |

A metal-only ECO is run as the Barbet-HDC metal-only ECO guide
(`doc/metal_only_eco.rst`) describes: its patches stand in `eco/`,
`make eco-final` builds its layout on the routed base in `build/eco`, and
`make eco-signoff` signs it off with `signoff/barbet_hdc_eco.toml`.

The block is one level, so no timing is run across a hierarchy. A whole
`make signoff`, base and ECO, takes about 75 minutes on 8 threads when the
base is built (run G10), 120 minutes with the clock tree and routing stages
to build (runs G13 and G16) and 110 to 135 minutes from a fresh clone (runs G11, G14, G15 and G17), most of it
in the sign-off command, and needs about 30 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
The proofs of the surviving mutants (`make prove-mutants`) need SymbiYosys
with the yices and z3 solvers, since the equivalence tool could not decide
them.
