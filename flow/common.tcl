# Layout session setup

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set flow_dir [file dirname [info script]]

set_thread_count $::env(FLOW_THREADS)

# Load the tool's own hooks, where the tool needs them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read layers, cells and SRAM abstracts
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read slow-corner timing in three thresholds
set cell_groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

proc stage_file {stage suffix} {
  return $::build/$stage.$suffix
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
  read_timing
}

proc load_stage {stage} {
  set db_file [stage_file $stage odb]
  if {![file exists $db_file]} {
    error "missing database $db_file: run the stage that writes it first"
  }
  read_db $db_file
  read_timing
  uplevel #0 [list source $::flow_dir/rules.tcl]
}

source $flow_dir/checks.tcl
source $flow_dir/spare_guard.tcl

# Read every mode at the slow and the fast corner
# The modes come from the sign-off configuration, and the constraints are
# read with the tree built, so the port budgets count from the mean arrival
# at the registers. The SRAMs have typical views only, used at both corners.
proc read_scenes {} {
  set slow_libraries {}
  set fast_libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group $::cell_groups {
      set slow $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
      set fast [string map {_SS_ _FF_} $slow]
      if {![file readable $fast]} {
        error "scenes: no fast-corner view $fast"
      }
      read_liberty $fast
      lappend slow_libraries $slow
      lappend fast_libraries $fast
    }
  }
  foreach master $::sram_masters {
    lappend slow_libraries $::platform/lib/NLDM/$master.lib
    lappend fast_libraries $::platform/lib/NLDM/$master.lib
  }
  set ::clock_tree_built 1
  set ::modes {}
  foreach entry $::env(FLOW_MODES) {
    lassign [split $entry =] mode files
    foreach sdc [split $files ,] {
      read_sdc -mode $mode $sdc
    }
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
    lappend ::modes $mode
  }
  source $::platform/setRC.tcl
}

# Count the markers of a routing check's report
# The check writes one marker per violation, and an empty file when there is
# none, so a missing file is an error rather than a zero.
proc count_drc_markers {report} {
  if {![file readable $report]} {
    error "no routing check report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Write the slack of every scene and the clock latency and skew
proc report_scenes {stage} {
  set figures [open $::build/reports/${stage}_figures.txt w]
  foreach mode $::modes {
    foreach corner {ss ff} {
      set scene ${mode}_$corner
      set line [format "%-9s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      puts $figures $line
      puts "$stage: $line"
    }
  }
  close $figures
  report_clock_latency -digits 1 > $::build/reports/${stage}_latency.rpt
  report_clock_skew -digits 1 >> $::build/reports/${stage}_latency.rpt
  report_clock_skew -hold -digits 1 >> $::build/reports/${stage}_latency.rpt
}

# Read constraints and wire values
# The functional constraints carry the uncertainty and the on-chip variation.
proc read_timing {} {
  set ::sdc_faults [read_constraints $::env(FLOW_SDC)]
  source $::platform/setRC.tcl
}

# Give M8 and M9 resistance for the grid checks
# The kit's setRC.tcl leaves them out, which stops the analysis.
proc set_grid_resistance {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage} {
  if {[regexp {^(\d+)_} $stage -> number] && $number >= 6} {
    check_spares $stage
  }
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved [stage_file $stage odb] and [stage_file $stage def]"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Name the scan twin of a flop master
# Every flop of the netlist has QN, as SDFH has, except DFFHQx4, which
# synthesis may not use.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Bar the cells that synthesis bars, for repair buffers and resizing
set flow_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*}

# Let the RVT delay cells in for hold repair alone
# At FF an HB4xp67 gives about 50 ps for 0.102 um2, where a BUFx2 gives 18 ps
# for 0.073 um2. At SS the delay cell is 2.1 times slower, and its output edge
# reaches 137 ps at 5.8 fF and 256 ps at 11.5 fF, against the 227 ps limit of
# the SRAM inputs. Each delay cell is therefore held to 6 fF of load, and hold
# repair keeps 40 ps of setup slack on the paths that it pads (the 30 ps of
# sign-off and 10 ps for the routed wires).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_delay_load 6.0
set hold_setup_margin 40

# Relax the transition limit while hold is repaired
# With the design's limit of 227 ps in force, hold repair after the tree
# spent 3,204 hold cells where it spent 2,304 under the cells' own 320 ps,
# and under 320 ps it brought no pin past 227 ps (run R14). The limit is
# restored at once, and the repair stops on any pin that it brought over it.
set cell_slew_limit 320

# Repair hold at both corners of every mode, with a margin in ps
# Every hold repair of the flow goes through here, so that each uses the same
# cells.
proc repair_hold {margin} {
  set limit [design_slew_limit]
  set over_before [slew_violators]
  unset_dont_use $::hold_delay_cells
  with_cell_slew_limit {
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
  }
  set_dont_use $::hold_delay_cells

  # Change delay cells over the load bound to BUFx2
  set swapped 0
  set delay_cells {}
  foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
    if {![string match spare_* [get_full_name $cell]]} {
      lappend delay_cells $cell
    }
  }
  foreach cell $delay_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set load 0.0
    foreach scene [get_scenes] {
      set load [expr {max($load, [$net capacitance $scene max] * 1e15)}]
    }
    if {$load > $::hold_delay_load} {
      regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> vt
      replace_cell $cell BUFx2_ASAP7_75t_$vt
      incr swapped
    }
  }
  puts "hold: [expr {[llength $delay_cells] - $swapped}] delay cells, $swapped over $::hold_delay_load fF changed to BUFx2"

  # Pad again what the changed cells gave back
  if {$swapped > 0} {
    with_cell_slew_limit {
      repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
    }
  }

  # Check that hold repair brought no pin over the transition limit
  set over [slew_violators]
  set added {}
  foreach pin $over {
    if {$pin ni $over_before} {
      lappend added $pin
    }
  }
  puts "hold: [llength $over_before] pins over the transition limit of $limit ps before hold repair,\
    [llength $over] after, [llength $added] of them new"
  if {[llength $added] > 0} {
    error "hold: hold repair brought pins over the transition limit, such as [lrange $added 0 4]"
  }
}

# Read the design's transition limit from the constraints
proc design_slew_limit {} {
  set limit ""
  foreach sdc $::env(FLOW_SDC) {
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
      regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
    }
    close $channel
  }
  if {$limit eq ""} {
    error "hold: no set_max_transition on the design in $::env(FLOW_SDC)"
  }
  return $limit
}

# Set the design's transition limit in every mode
proc set_slew_limit {limit} {
  if {![info exists ::modes]} {
    set_max_transition $limit [current_design]
    return
  }
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
  set_mode [lindex $::modes 0]
}

# Run repairs against the cells' own transition limits
# Repaired against the design's 227 ps at once, detailed placement added
# about 2,200 more buffers (run R14), on wires whose slew the repairs that
# follow bring down anyway. Each stage that repairs ends with
# repair_slew_left, which holds the design's limit.
proc with_cell_slew_limit {body} {
  set limit [design_slew_limit]
  set_slew_limit $::cell_slew_limit
  try {
    uplevel 1 $body
  } finally {
    set_slew_limit $limit
  }
}

# Mend the pins left over the design's transition limit
proc repair_slew_left {} {
  set over [slew_violators]
  puts "slew: [llength $over] pins over the transition limit of [design_slew_limit] ps"
  if {[llength $over] == 0} {
    return
  }
  repair_design
  set over [slew_violators]
  puts "slew: [llength $over] pins over the limit after repair"
}

# List the pins over their transition limit in any scene
proc slew_violators {} {
  set pins {}
  with_output_to_variable report {
    report_check_types -max_slew -violators -format end
  }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Tell whether the scan chains are stitched
proc scan_stitched {} {
  set scan_port [[block] findBTerm {scan_in[0]}]
  return [expr {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL" && [[$scan_port getNet] getITermCount] > 0}]
}

# Check what a placed stage must hold
# Every endpoint is timed, every constraint names something, every SRAM
# stands legally and every supply pin is on its rail.
proc check_placed_design {{legalized 1}} {
  set failures $::sdc_faults
  if {[scan_stitched]} {
    set untimed [untimed_pins]
  } else {
    set untimed [untimed_pins open_scan_inputs]
    puts "check: $open_scan_inputs scan inputs stay open until the chains are stitched"
  }
  if {[llength $untimed] > 0} {
    lappend failures "[llength $untimed] untimed endpoints or unclocked registers, such as [lrange $untimed 0 4]"
  }
  lappend failures {*}[macro_faults $legalized] {*}[supply_faults $legalized]
  if {[llength $failures] > 0} {
    error "check: [join [lrange $failures 0 9] {; }]"
  }
  puts "check: every endpoint timed, every constraint matched, every SRAM legal, every supply pin on its rail"
}
