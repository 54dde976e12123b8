# Clock tree synthesis and timing repair

source [file join [file dirname [info script]] common.tcl]
load_stage 10_trunk
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}

# Find the tap nets
set tap_nets {}
foreach net [[block] getNets] {
  if {[string match {clk_*_tap_*} [$net getName]]} {
    lappend tap_nets $net
  }
}
if {[llength $tap_nets] == 0} {
  error "cts: no tap nets; run the trunk stage first"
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
# the kit's average for clocks. The regional clock gates drive their flops
# without a tree, so only the tap nets are listed, and the builder counts each
# gate's own delay as it balances. The trees take SLVT buffers, which keep
# the insertion delay from the corner within its limit.
set_wire_rc -clock -layer M5
set tree_nets [lmap net $tap_nets {$net getName}]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_start [clock seconds]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -max_skew 40 -max_sink_slew 60
puts "cts: [llength $tree_nets] nets in [expr {[clock seconds] - $cts_start}] s"

# Hang each SRAM beside the nearest leaf of its register tree
# A leaf is a net that reaches register or clock gate clock pins, below a
# buffer of the tree that grew from the SRAM's tap. The SRAM gets a buffer of
# its own on the net that drives the nearest leaf buffer, placed at its clock
# pin, so that it is clocked with that leaf's registers without loading them.
# The buffer is large because an SRAM clock pin takes 25 fF.
# The search never passes a clock gate, so no SRAM is gated.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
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
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below $tap_name for [[$pin getInst] getName]"
  }
  set sram [$pin getInst]
  set macro_box [$sram getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu 2.0]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu 1.0]}]
  }
  set buffer [odb::dbInst_create [block] $sram_buffer_master [$sram getName]_clock_buffer]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create [block] [$sram getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s beside %s, %.1f um from it" [$sram getName] [$best getName] [microns $best_distance]]
}
detailed_placement
check_placement -verbose

# Find the register and SRAM clock pins below a tap
# The search passes tree buffers and clock gates.
proc tap_sinks {tap_buffer} {
  set sinks {}
  set pending [list [[$tap_buffer findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [get_pins [$inst getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc report_taps {} {
  foreach tap_buffer $::tap_buffers {
    set arrivals [lsort -real [lmap pin [tap_sinks $tap_buffer] {get_property $pin arrival_max_rise}]]
    set count [llength $arrivals]
    puts [format "cts: %-34s %5d sinks, arrivals %.1f, median %.1f, %.1f ps" [$tap_buffer getName] $count \
      [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
  }
}

# Delay the early taps to the latest one
# Each tap's tree is built on its own, and the taps near the corner come a
# few trunk stages earlier than the egress taps. Buffers after an early tap
# buffer delay its whole tree, so that both clocks meet at the registers
# without delay cells at the leaves. One buffer is added at a time, since its
# delay depends on the tree that it drives.
set delay_master BUFx16f_ASAP7_75t_SL
set delay_tolerance 12.0
set tap_buffers {}
foreach inst [[block] getInsts] {
  if {[string match {clk_*_tap_buffer_*} [$inst getName]]} {
    lappend tap_buffers $inst
  }
}
estimate_parasitics -placement
report_taps
set delays 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set medians [dict create]
  foreach tap_buffer $tap_buffers {
    dict set medians $tap_buffer [median_arrival [tap_sinks $tap_buffer]]
  }
  set target [tcl::mathfunc::max {*}[dict values $medians]]
  set added 0
  dict for {tap_buffer median} $medians {
    if {$target - $median > $delay_tolerance} {
      set tap_net [[$tap_buffer findITerm Y] getNet]
      insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell $delay_master \
        -buffer_name [$tap_buffer getName]_delay -net_name [$tap_net getName]_delay
      incr added
    }
  }
  puts [format "cts: round %d, target %.1f ps, %d delay buffers" $round $target $added]
  incr delays $added
  if {$added == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
report_taps
puts "cts: $delays delay buffers after early taps"

# Read every mode at both corners
read_scenes
set_wire_rc -clock -layer M5

# Time the tree on placed wires
estimate_parasitics -placement
report_scenes cts_tree

global_connect
save_stage 11_cts
