# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Placed layout, run P3](runs/p3_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration are in `doc/integration.rst`. The run records are
in `runs/`.

## Status

The figures below come from the runs named: the layout runs on RTL commit
050986e, the testbench, coverage and mutants on RTL commit 9f024f3 (which adds the
HOLD rules of the protocol model). The block is **not signed off**. The
placed flow is closed. The flow reaches detailed routing with no router
violation (R1, with the floorplan of commit 3f2d620), but the clock tree
misses its insertion delay and skew limits and routed setup and hold miss
by tens of picoseconds. GDS, the hand-off views and the whole sign-off run
are open.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps | +44.1 ps placed, ideal clocks; -44.6 ps routed, extracted | P3, R1 | open |
| Hold at SS and FF | >= 0 ps | -5.2 ps at SS, -13.6 ps at FF, routed, extracted | R1 | open |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL | `+test=workload` | closed on RTL, open until gate simulation |
| Latency | <= 12 cycles | 10 cycles, worst slot phase, RTL | `+test=latency` | closed on RTL |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, early sign-off passes | early | open until sign-off |
| Insertion delay, skew | <= 350 ps, <= 80 ps | 561.4 ps, 112.6 ps (`clk_core` at SS) | R1 | open |
| SLVT share | <= 28% of cells | 6.1% after placement | P3 | open until the final netlist |
| Static IR drop | <= 3% per rail | not run | none | open |
| Routed-design counts | 0, 0, 0 | 0, 0, 0 (router violations 0, antennas 0) | R1 | open until the final layout |
| Utilization at floorplan | 54% | 54.0% | P3 | closed |
| Aspect ratio | <= 1.5 | 1.36 (305.5 by 224.1 um) | P3 | closed |
| Cells | about 50,000 (limit 100,000) | 63,447 at EDITS = 4 | S2 | closed within the limit |
| Testbench | twelve runs pass | 12 of 12, 6.0 s | sign-off bench check | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off coverage check | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | sign-off mutant check | closed |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement and stitching with its constraint, macro and
supply checks, the equivalence proof of the placed netlist against the RTL,
the early sign-off on the placed layout and the floorplan check, and ends
with a line that counts the steps passed and failed. Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis |
| `make layout` | floorplan to detailed placement, pictures and the floorplan check |
| `make bench` | every testbench run in both simulators |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make equiv` | equivalence of the placed netlist and the RTL |
| `make early` | early sign-off on the placed layout |
| `make model` | the Murphi models (outside CI) |
| `make route` | trunk, clock tree and routing after placement (outside CI) |
| `make check-routed`, `make check-clocks` | routed-design counts, and insertion delay and skew at every corner |

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
