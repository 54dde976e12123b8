# Barbet-HDC header decompressor, one fabric egress slice.
# Limits of the specification; the implementation's settings live in signoff/barbet_hdc.toml.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power in mW per instance, from the SRAM estimates (the models are typical-only).
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 2.5
fakeram7_256x32 = 1.0

# Clocks: core 1.1 GHz and AXI4-Lite 550 MHz (divided outside the block, synchronous) in the functional mode.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift runs both clocks at 100 MHz from the tester.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface, functional mode.
[[timing.port]]
name = ["plane*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["resync_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*", "rst_axi_n"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Core reset, scan ports and clock ports.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port against the 10 ns shift clocks.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 550 Mcells/s with all four planes full, printed by the workload run as 'FIGURE mcells_per_s'.
[[goal]]
figure = "bench_mcells_per_s"
min = 550

# At most 12 cycles from the head of a plane buffer to the first egress beat, printed as 'FIGURE latency_cycles'.
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at RTL freeze: standard cells after the scan-flop swap and the 18 SRAMs at 54% of the core, 305.5 by 224.1 um die.
[[goal]]
figure = "die_area_um2"
max = 68500
