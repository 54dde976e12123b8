# Barbet-HDC sign-off of release 1.2's metal-only ECO (the counter freeze)

# The same limits and bump feed points as the block's configuration. The
# design description, the testbench and the synthesis netlist are those of
# the patched copies that make writes into build/eco (make eco-design,
# eco-synth); the layout is the ECO's, bound and routed on the base layout.
include = ["signoff/barbet_hdc.limits.toml", "signoff/barbet_hdc.bumps.toml"]
name = "barbet_hdc_eco"
design = "build/eco/design.json"

# The two clocks come from one source outside the block, clk_axi divided by two and edge-aligned with clk_core, so paths between them are timed and are no crossings.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The base layout that the ECO starts from, rebuilt by the flow from the same commit
# A metal-only change keeps every cell, fill and tap where the base put it,
# the pins, their order and the outline, and never touches the layers above
# M7: V7, M8, V8, M9, V9 and Pad hold the power grid and its feed points. V0
# lies inside the cells. The ECO's own routing stage lists every layer that
# it changed (build/eco/final.layers); it reroutes its changed nets on M1 to
# M5 and may only take wire away on M6 and M7.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 brings the counter freeze as a metal-only ECO on the signed-off base layout, which is placed eight times on the chip"

# The ECO's own targets: no cell added, removed, moved or resized, and at most
# 120 nets routed again, the size that the ECO flow takes as a metal-only change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# SRAMs
# fakeram7_64x256 ships as an empty stub, so all three SRAMs take the project's models.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the sixteen chains are stitched after the first global placement and reordered after the clock tree, so scan_in and scan_out are only joined in the layout"

# Byte-address bits
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words and the interface specification ignores address bits 1:0, so these inputs are never read"

# Power from the workload run
[power]
mode = "func"
