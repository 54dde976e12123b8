# Patch logic onto the spare functions

# Read and optimize the logic
yosys read_verilog $::env(ECO_LOGIC)
yosys synth -top eco_logic -flatten

# Map onto the spare functions for the least cost
# The costs in the spare library are shares of a cluster, and a mapping for
# delay would take the scarce one-cell functions first.
yosys abc -liberty $::env(ECO_SPARE_LIBERTY) -script {+strash;dch,-f;amap;topo}

# Write the mapped logic and its count
yosys opt_clean -purge
yosys stat -liberty $::env(ECO_SPARE_LIBERTY)
yosys write_verilog -noattr -noexpr $::env(ECO_MAPPED)
