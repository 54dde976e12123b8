# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Final layout of run R8: the SRAMs and the routed clock network](runs/r8_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration, with the hand-off views, are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

**Release 1.0** is commit b54a7a3. `make signoff` with the
sign-off command's release bars (`SIGNOFF_ARGS=--release`), run from a fresh
clone of that commit with an empty build folder, gave SIGNOFF PASS with 29
checks passed and the project's 12 steps passed (run G5, 42 minutes). The
release notes are `doc/release_notes.rst`.

The block is **signed off** on the layout of run R8: the sign-off command
gave SIGNOFF PASS in both modes at SS, TT and FF against the locked limits
with the outline goal (run G4, flow of commit 3c5b235). In that run the
project's scan shift failed in its own chain tracer, which did not know the
kit's clock inverters; commit d7c86e5 mended the tracer, and the shift then
passed on the same netlist, with every other check of the project passing.
Run G5 rebuilt the same layout and passed every step. No item is pending in
`signoff/pending`.

The RTL is frozen at commit 9f024f3, the last commit that changed `rtl/`.
The closure runs since then called for no RTL change. An RTL change needs a
reason from a report, a review or a failing test.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps | +32.2 ps (sign-off, worst mode and corner) | G4 | closed |
| Hold at SS and FF | >= 0 ps | +33.8 ps at SS, +18.2 ps at FF (sign-off) | G4 | closed |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, sign-off sdc and clocks checks pass, port skew 22.0 ps | G4 | closed |
| Insertion delay, skew | <= 350 ps, <= 80 ps at SS | `clk_core` 323.3 ps, 72.1 ps; `clk_axi` 310.7 ps, 3.6 ps | G4 | closed |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL and both netlists | G4 | closed |
| Latency | <= 12 cycles | 10 cycles | G4 | closed |
| SLVT share | <= 28% of cells | 9.5% of 90,035 standard cells | G4 | closed |
| Static IR drop | <= 3% per rail, 2.7% kept as margin | 2.01% VDD, 1.98% VSS (estimate: typical-only SRAM views) | G4 | closed |
| Routed-design counts | 0, 0, 0 | 0 trunk wire segments below M6 (2 stack joints, listed), 0, 0 | G4 | closed |
| Global-route hot spot | below 100% of what detailed routing fills | 118% at a template SRAM pin edge, none at the state SRAMs (was 138%); second placement routed clean | R7, R8 | open: limited by the SRAM pin edges |
| DRC, LVS | no violation | 0 in the judged rules, LVS passes | G4 | closed |
| Die area (outline goal) | <= 68,500 um2 | 68,482 um2 (305.6 by 224.1 um) | G4 | closed |
| Utilization at floorplan | 54% | 54.0%, 57.5% after routing | G4 | closed |
| Aspect ratio | <= 1.5 | 1.36 | G4 | closed |
| Cells | about 50,000 (limit 100,000) | 63,873 synthesized, 90,035 placed (account in run record H1) | G4 | closed within the limit |
| Scan | 16 chains, no chain mixing clocks | 16 chains of 115 to 1,333 flops shift in simulation | G4 | closed after the tracer fix |
| Testbench | every run passes | 12 of 12 runs on RTL, synthesized and final netlists | G4 | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | G4 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | G4 | closed |
| Hand-off views | load as delivered | read back within 0.6 ps of sign-off, LEF and Liberty pins agree | G4 | closed |

The layout figures are sign-off's or the router's own, as the run records
say. Power is 144.8 mW in the workload, 108.5 mW of it in the SRAMs, an
estimate that rests on the typical-only SRAM views and the SRAM figures of
the specification.

Left open or noted:

* No layout brought the hottest global-route GCell below 100% of what
  detailed routing fills with ease. About 7% of the die lies above it, along
  the SRAM pin edges, where M1 to M4 are blocked but for the pins and the
  plane SRAM inputs carry over 5,000 hold buffers for the SRAM views' flat
  50 ps hold time (run record R7).
* The skew of `clk_core` is 72.1 ps, 7.9 ps under the limit, set by an
  early template SRAM clock (run record G4).
* The routed-design check counts stack joints no longer than the track
  pitch of the layer above as part of a via stack; R8 has two, of 0.045 and
  0.039 um on M3, listed by the check (run record R8). The second placement
  (R8s2) had one trunk wire segment of 0.051 um.
* Over half of the added cells are hold buffers, most of them on scan hops
  stitched before the clock tree and on the plane SRAM inputs (run record
  H1).
* The sign-off DRC deck ran on 143 of the die's 713 windows, the sample that
  the command draws.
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
| `make route`, `make eco` | regional clock gates, trunk, clock tree, routing, and the repair on extracted wires |
| `make final` | final DEF, netlist and GDS, and the layout pictures |
| `make views` | LEF abstract, Liberty and SDC for each mode and corner, SPEF for each corner |
| `make check-readback` | the views read into a plain OpenSTA session at every mode and corner, against the sign-off report |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks |
| `make check-routed`, `make check-clocks` | routed-design counts, and insertion delay and skew at every corner |
| `make check-slvt`, `make check-utilization` | SLVT share and utilization of the routed layout |
| `make scan-shift` | a pattern shifted through every chain of the final netlist |
| `make bench` | every testbench run in both simulators |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make equiv` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |
| `make check-bumps` | the committed bump feed points against those of the power grid stage (`make bumps` writes them) |
| `make report-congestion`, `make estimate-ir` | global-route usage by layer with its map, and a static drop estimate of a layout stage |
| `make report-cells` | standard cells by kind and stage, from synthesis to the routed layout |
| `make FLOW_PLACE_SEED=2 eco` | the layout from another global placement draw |
| `make model` | the Murphi models (outside CI) |

The block is one level, so no timing is run across a hierarchy. A whole
`make signoff` from a fresh clone takes about 41 minutes on 8 threads,
most of it in the sign-off command, and needs about 30 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
