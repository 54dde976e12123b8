# Extraction views

set platform $::env(PLATFORM_DIR)
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

# Refuse a missing input before reading any
foreach path [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_LIBERTY) [list $def]] {
  if {![file readable $path]} {
    puts "extract: cannot read $path"
    exit 1
  }
}

# Read the kit and the final DEF
# The cell views only give the units that the cut resistances are set in.
foreach path $::env(EXTRACT_LEFS) {
  read_lef $path
}
foreach path $::env(EXTRACT_LIBERTY) {
  read_liberty $path
}
read_def $def
puts "extract: read $def"

# Extract as sign-off does
# The open tool's extractor reads the final DEF here, with the first model
# of the kit's rules and without -for_timing, because that is how sign-off
# extracts. The router's own extractor gave 7.5% more wire capacitance on
# the same layout (231.5 pF against 215.3 pF), which moved the scan enable
# tree by about 24 ps at SS.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef in [expr {[clock seconds] - $start}] s"
