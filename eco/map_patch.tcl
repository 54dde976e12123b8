# Patch logic onto the spare functions

# Read and optimize the logic
yosys read_verilog $::env(ECO_LOGIC)
yosys synth -top eco_logic -flatten

# Map onto the spare functions
yosys abc -liberty $::env(ECO_SPARE_LIBERTY)

# Write the mapped logic and its count
yosys opt_clean -purge
yosys stat -liberty $::env(ECO_SPARE_LIBERTY)
yosys write_verilog -noattr -noexpr $::env(ECO_MAPPED)
