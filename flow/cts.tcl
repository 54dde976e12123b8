# Clock tree synthesis and timing repair

source [file join [file dirname [info script]] common.tcl]
load_stage 9_trunk
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}

# Find the tap nets and the gated nets below them
set tap_nets {}
foreach net [[block] getNets] {
  if {[string match {clk_*_tap_*} [$net getName]]} {
    lappend tap_nets $net
  }
}
if {[llength $tap_nets] == 0} {
  error "cts: no tap nets; run the trunk stage first"
}
set gated_nets {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets $gated
    }
  }
}

# Take the SRAM clock pins off the taps
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers, so each SRAM is hung on a leaf of its tap's
# register tree once the tree stands.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend sram_clocks [list $pin [$net getName]]
      $pin disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their taps"

# Build the trees below the taps
# Clock wires are estimated as M5, which the trees mostly use, in place of
# the kit's average for clocks. Every gated net is listed, because a net left
# out gets no tree.
set_wire_rc -clock -layer M5
set tree_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}]
set cts_start [clock seconds]
clock_tree_synthesis -clk_nets $tree_nets -max_skew 50 -max_sink_slew 60
puts "cts: [llength $tree_nets] nets in [expr {[clock seconds] - $cts_start}] s"

# Hang each SRAM on the nearest leaf of its register tree
# A leaf is a net that reaches register clock pins, below a buffer of the
# tree that grew from the SRAM's tap.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_tree_cell $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend leaves [list $net [$driver getInst]]
        }
      }
    }
  }
  return $leaves
}
foreach entry $sram_clocks {
  lassign $entry pin tap_name
  set pin_box [$pin getBBox]
  set best ""
  foreach leaf [tree_leaves [[block] findNet $tap_name]] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below $tap_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] [microns $best_distance]]
}
detailed_placement
check_placement -verbose

# Pad the early leaves to the late ones
# The trees behind the wide clock gates are built apart and reach their
# registers about 300 ps after the ungated leaves. Delay buffers after the
# driver of each early leaf net bring its registers up to the 90th percentile
# of the arrivals of both clocks, so that hold is not mended path by path.
# A stage is counted long, and the rounds close in from below, because a pad
# that drives the leaf's own load takes 50 to 70 ps at SS.
set pad_master BUFx4_ASAP7_75t_R
set pad_step 70.0
proc leaf_nets {} {
  set leaves [dict create]
  set latest [dict create]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set net [get_property $pin net]
    if {$net eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $net]
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
      dict set latest $name $arrival
    }
    dict lappend pins $name $pin
  }
  dict for {name arrival} $latest {
    dict set leaves $name [list $arrival {*}[dict get $pins $name]]
  }
  return $leaves
}

# Pad a leaf behind its registers alone
# A leaf net may also feed clock gates or buffers further down, which must
# keep their arrival, so the first pad takes only the register pins.
proc pad_leaf {name pins stages} {
  set leaf_pins [lmap pin $pins {get_full_name $pin}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -load_pins [get_pins $leaf_pins] -buffer_cell $::pad_master \
                  -buffer_name clkpad -net_name clkpad]
  }
}
set pad_count 0
estimate_parasitics -placement
set arrivals [lsort -real [lmap entry [dict values [leaf_nets]] {lindex $entry 0}]]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set leaves [leaf_nets]
  set arrivals [lsort -real [lmap entry [dict values $leaves] {lindex $entry 0}]]
  puts [format "cts: round %d, %d leaf nets, arrivals %.1f to %.1f ps, target %.1f ps" \
    $round [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
  dict for {name entry} $leaves {
    set pins [lrange $entry 1 end]
    set stages [expr {int(($target - [lindex $entry 0]) / $pad_step)}]
    if {$stages > 0} {
      pad_leaf $name $pins $stages
      incr pad_count $stages
    }
  }
}
puts "cts: $pad_count delay buffers on early leaves"
detailed_placement
estimate_parasitics -placement
set arrivals [lsort -real [lmap entry [dict values [leaf_nets]] {lindex $entry 0}]]
puts [format "cts: leaf arrivals now %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]

# Read the fast corner beside the slow one
set slow_libraries {}
set fast_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    set slow $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    set fast [string map {_SS_ _FF_} $slow]
    if {![file readable $fast]} {
      error "cts: no fast-corner view $fast"
    }
    read_liberty $fast
    lappend slow_libraries $slow
    lappend fast_libraries $fast
  }
}
foreach master $sram_masters {
  lappend slow_libraries $platform/lib/NLDM/$master.lib
  lappend fast_libraries $platform/lib/NLDM/$master.lib
}

# Read every mode with the tree built
# The port budgets now count from the mean arrival at the registers, which
# the constraints take from the built tree.
set ::clock_tree_built 1
set modes {}
foreach entry $::env(FLOW_MODES) {
  lassign [split $entry =] mode files
  foreach sdc [split $files ,] {
    read_sdc -mode $mode $sdc
  }
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
  lappend modes $mode
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc report_stage {stage} {
  set figures [open $::reports/${stage}_figures.txt w]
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
  report_clock_latency -digits 1 > $::reports/${stage}_latency.rpt
  report_clock_skew -digits 1 >> $::reports/${stage}_latency.rpt
  report_clock_skew -hold -digits 1 >> $::reports/${stage}_latency.rpt
}

# Time the tree on placed wires
estimate_parasitics -placement
report_stage cts_tree

# Repair setup, then hold at both corners in every mode
# Hold is padded by 15 ps so that the extracted wires keep it, and the trunk
# stays as built.
set repair_start [clock seconds]
repair_timing -setup -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin 15
puts "cts: repair in [expr {[clock seconds] - $repair_start}] s"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts_repaired

global_connect
save_stage 10_cts
