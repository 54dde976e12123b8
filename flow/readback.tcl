# Read-back of the hand-off views

# Take the views of one mode and corner
# Only the kit's views and the block's hand-off views are read, with the
# timer's own commands, so that the figures show what the files alone give.
set top $::env(READBACK_TOP)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set report $::env(READBACK_REPORT)
set inputs [concat $::env(READBACK_LIBERTY) [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)]]

# Refuse a missing view before reading any
foreach path $inputs {
  if {![file readable $path]} {
    puts "readback: cannot read $path"
    exit 1
  }
}

# Read the cell views of the corner
foreach path $::env(READBACK_LIBERTY) {
  if {[catch {read_liberty $path} message]} {
    puts "readback: cannot read $path: $message"
    exit 1
  }
}
puts "readback: read [llength $::env(READBACK_LIBERTY)] cell views of corner $corner"

# Read the netlist, the extraction and the constraints
if {[catch {read_verilog $::env(READBACK_NETLIST)} message] || [catch {link_design $top} message]} {
  puts "readback: cannot link $top from $::env(READBACK_NETLIST): $message"
  exit 1
}
puts "readback: linked $top from $::env(READBACK_NETLIST)"
if {[catch {read_spef $::env(READBACK_SPEF)} message]} {
  puts "readback: cannot read $::env(READBACK_SPEF): $message"
  exit 1
}
puts "readback: read $::env(READBACK_SPEF)"
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
  puts "readback: cannot read $::env(READBACK_SDC): $message"
  exit 1
}
puts "readback: read $::env(READBACK_SDC)"

# Report the nets without parasitics and the worst paths
report_parasitic_annotation
set_cmd_units -time ps
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
puts "readback: worst paths in $report"

# Print the figures that are compared with sign-off
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback: figures mode %s corner %s setup %.2f ps hold %.2f ps" $mode $corner $setup $hold]

# Report the worst paths between the two clocks, register to register
# The block times them with both clocks ideal at its pins, so these slacks
# are what skew between the clocks at the pins may take, in each direction.
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
  set launch [all_registers -clock $from -edge_triggered]
  set capture [all_registers -clock $to -edge_triggered]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "readback: no $delay path from $from to $to registers in mode $mode"
      exit 1
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  puts [format "readback: crossing mode %s corner %s from %s to %s setup %.2f ps hold %.2f ps" \
    $mode $corner $from $to {*}$slacks]
}
