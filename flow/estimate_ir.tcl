# Static drop estimate

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(ESTIMATE_STAGE)
set_grid_resistance
set estimate_base $::env(ESTIMATE_BASE)

# Spread the workload's power over the layout
# The SRAM figures are the mean power of each SRAM kind in the workload of
# sign-off run G3, the specification's estimates included, and the standard
# cells share that run's 36.0 mW by their area. Sign-off times the workload
# itself, so this estimate only compares floorplans and grids.
set sram_watts {fakeram7_64x256 6.063e-3 fakeram_256x128 6.441e-3 fakeram7_256x32 4.125e-3}
set cell_watts 36.0e-3
set cell_area 0.0
set cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $sram_watts [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_watts [$master getName]]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst $area
}
if {$cell_area <= 0} {
  error "estimate: no standard cells in $::env(ESTIMATE_STAGE)"
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_watts * $area / $cell_area}]
}

# Feed each rail at its bump points
# The points are those of the sign-off configuration, each a square of the
# M9 strap width.
set volts {VDD 0.7 VSS 0.0}
foreach {rail points} $::env(ESTIMATE_SOURCES) {
  set sources [open $estimate_base.$rail.sources w]
  foreach point [split $points ";"] {
    lassign [split $point ,] x y
    puts $sources "$x, $y, 1.6, [dict get $volts $rail]"
  }
  close $sources
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $estimate_base.$rail.sources -voltage_file $estimate_base.$rail.csv
}

# Report the worst drop on each rail
foreach rail {VDD VSS} {
  set channel [open $estimate_base.$rail.csv]
  gets $channel
  set worst -1
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? 0.7 - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at ($x, $y)"
    }
  }
  close $channel
  if {$worst < 0} {
    error "estimate: no voltages in $estimate_base.$rail.csv"
  }
  puts [format "estimate: %s drop %.1f mV, %.2f%% of 0.7 V, worst at %s" $rail [expr {1000 * $worst}] \
    [expr {100 * $worst / 0.7}] $where]
}
