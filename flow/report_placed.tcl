# Placed timing and congestion

source [file join [file dirname [info script]] common.tcl]
load_stage 7_detail
set reports $build/reports
file mkdir $reports

# Time the placed design at SS on estimated wires
# Clocks are still ideal, so the derates and uncertainty stand for the tree.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/placed_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/placed_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt

# List the worst paths with their depth
# Depth counts every cell after the startpoint and, apart, the cells that
# are neither buffers nor inverters, which is what the RTL can shorten.
proc write_paths {channel title path_ends} {
  puts $channel "$title"
  puts $channel [format "%9s %6s %6s  %s" slack_ps cells logic "startpoint -> endpoint"]
  foreach path_end $path_ends {
    set cells 0
    set logic 0
    set pins [[$path_end path] pins]
    set start [lindex $pins 0]
    set start_cell [expr {[$start is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    foreach pin $pins {
      if {![$pin is_driver] || [$pin is_top_level_port] || [get_full_name [get_cells -of_objects $pin]] eq $start_cell} {
        continue
      }
      incr cells
      if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
    puts $channel [format "%9.1f %6d %6d  %s -> %s" [expr {[$path_end slack] * 1e12}] $cells $logic \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  puts $channel ""
}
set paths [open $reports/placed_paths.txt w]
write_paths $paths "Worst paths" [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack]
write_paths $paths "Worst paths between registers" \
  [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
     -group_path_count 40 -sort_by_slack]
close $paths

# Count cells, SLVT share and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [[block] getDieArea]

set summary [open $reports/placed_summary.txt w]
foreach line [list \
  [format "die_um            %.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] \
  [format "core_um           %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]] \
  [format "cells             %d" $cells] \
  [format "cell_area_um2     %.1f" $cell_area] \
  [format "macro_area_um2    %.1f" $macro_area] \
  [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "slvt_pct          %.1f" [expr {100.0 * $slvt / max(1, $cells)}]] \
  [format "setup_wns_ps      %.1f" [worst_slack -max]] \
  [format "setup_tns_ps      %.1f" [total_negative_slack -max]] \
  [format "hold_wns_ps       %.1f" [worst_slack -min]] \
  [format "hold_tns_ps       %.1f" [total_negative_slack -min]]] {
  puts $summary $line
  puts "placed: $line"
}
close $summary

# Route globally for the congestion picture
source [file join [file dirname [info script]] route_rules.tcl]
global_route -congestion_report_file $reports/placed_congestion.rpt -allow_congestion -verbose
save_stage 8_report
