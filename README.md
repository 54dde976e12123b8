# Barbet-HDC

Barbet-HDC is the header decompressor of one fabric egress slice. It takes
128-byte cells from four fabric planes, merges them back into timestamp
order, looks up each cell's context among 512, rebuilds its 14-to-64-byte
header from a stored template and the cell's delta fields, and sends header
and payload on a 1024-bit egress bus, one cell every two cycles at 1.1 GHz.
Software loads templates, the edit table and the control registers over
AXI4-Lite. The block is hardened as one flat level, `barbet_hdc`, on ASAP7
with 18 SRAM macros.

![Final layout of run R6: the SRAMs and the routed clock network](runs/r6_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the
notes for chip integration, with the hand-off views, are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

The block is **signed off** on the layout of run R6: the sign-off command
gave SIGNOFF PASS in both modes at SS, TT and FF (run G3, flow of commit
6888e00), and every check of the project's own passes in `make signoff`,
which also passed from a fresh clone of commit dc14954. No item is pending
in `signoff/pending`.

The RTL is frozen at commit 9f024f3, the last commit that changed `rtl/`.
The layout and sign-off runs since then called for no RTL change. From now
on, an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS | >= 0 ps | +40.3 ps (sign-off, worst mode and corner) | G3 | closed |
| Hold at SS and FF | >= 0 ps | +34.8 ps at SS, +10.7 ps at FF (sign-off) | G3 | closed |
| Port budgets | planes 410, egress 365, resync 410, AXI 900 ps | in the SDC, sign-off sdc and clocks checks pass, port skew 19.7 ps | G3 | closed |
| Insertion delay, skew | <= 350 ps, <= 80 ps at SS | `clk_core` 320.2 ps, 57.8 ps; `clk_axi` 307.5 ps, 4.9 ps | R6 | closed |
| Throughput | >= 550 Mcells/s | 550.05 Mcells/s, RTL and both netlists | G3 | closed |
| Latency | <= 12 cycles | 10 cycles | G3 | closed |
| SLVT share | <= 28% of cells | 9.6% of 85,957 standard cells | R6 | closed |
| Static IR drop | <= 3% per rail | 2.90% VDD, 2.39% VSS (estimate: typical-only SRAM views) | G3 | closed, 0.1 point to spare |
| Routed-design counts | 0, 0, 0 | 0, 0, 0 | R6 | closed |
| DRC, LVS | no violation | 0 in the judged rules, LVS passes | G3 | closed |
| Utilization at floorplan | 54% | 54.0%, 57.1% after routing | R6 | closed |
| Aspect ratio | <= 1.5 | 1.36 (305.6 by 224.1 um) | R6 | closed |
| Cells | about 50,000 (limit 100,000) | 63,873 synthesized, 85,957 placed | G3 | closed within the limit |
| Scan | 16 chains, no chain mixing clocks | 16 chains of 115 to 1,333 flops shift in simulation | R6 | closed |
| Testbench | every run passes | 12 of 12 runs on RTL, synthesized and final netlists | G3 | closed |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | G3 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | G3 | closed |

The layout figures are the router's own or sign-off's, as the run records
say. Power is 144.7 mW in the workload, 108 mW of it in the SRAMs, an
estimate that rests on the typical-only SRAM views and the SRAM figures of
the specification.

Left open or noted:

* The IR drop meets its limit by 0.1 point at the state SRAMs (R3, G3), so
  any change to the SRAM power estimates or the grid must be checked again.
* M6 over the state SRAMs is close to full. One placement (R5) left 44
  routing violations there, and the routing stage now stops on any.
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
the early sign-off on the placed layout, the floorplan check, the scan shift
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
| `make model` | the Murphi models (outside CI) |

The block is one level, so no timing is run across a hierarchy. A whole
`make signoff` from a fresh clone takes about 32 minutes on 8 threads,
two thirds of it in the sign-off command, and needs about 30 GB of memory.

## Tools

The project needs the sign-off command `signoff`, which judges the block
against the specification's limits in `signoff/barbet_hdc.limits.toml`.
Only its verdict SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools,
their versions and the steps each one runs are described in `tools/`.
