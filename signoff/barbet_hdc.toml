# Barbet-HDC sign-off

# The bump feed points are written by signoff/bump_sources.tcl from the power grid stage, and must be written again when the die or the M9 mesh moves.
include = ["signoff/barbet_hdc.limits.toml", "signoff/barbet_hdc.bumps.toml"]
design = "design.json"

# The two clocks come from one source outside the block, clk_axi divided by two and edge-aligned with clk_core, so paths between them are timed and are no crossings.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
