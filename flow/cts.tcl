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
# apart from the registers, so each SRAM is hung on its tap's register tree
# once the tree stands.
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
# Clock wires are given M5's values, which the trees mostly use, in place of
# the kit's average for clocks. The timer's estimates after the tree do not
# take these values (see the estimate of the clock wires below). The regional
# clock gates drive their flops without a tree, so only the tap nets are
# listed, and the builder counts each gate's own delay as it balances. The
# trees take SLVT buffers, which keep the insertion delay from the corner
# within its limit.
# Each tap's tree is built in a call of its own. Built in one call, the trees
# were balanced against one another, and the north egress tree, the latest,
# came out 18 ps slower than alone (147.5 against 129.6 ps from its tap input
# at placement, on the trunk of run R16), a delay that the tap delays below
# then passed on to every other tree.
set_wire_rc -clock -layer M5
set tree_nets [lmap net $tap_nets {$net getName}]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_start [clock seconds]
foreach tree_net $tree_nets {
  clock_tree_synthesis -clk_nets [list $tree_net] -buf_list $tree_buffers -max_skew 40 -max_sink_slew 60
}
puts "cts: [llength $tree_nets] nets in [expr {[clock seconds] - $cts_start}] s"

# Find the register clock pins and the tree nets below a net
# The sinks are found through tree buffers and clock gates, the tree nets
# through tree buffers alone, so that no SRAM is gated. The SRAM clock buffers
# are left out of both.
set sram_buffers [dict create]
proc is_tree_cell {inst} {
  return [expr {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && ![dict exists $::sram_buffers [$inst getName]]}]
}
proc clock_sinks {root} {
  set sinks {}
  set pending [list $root]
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
      } elseif {![dict exists $::sram_buffers [$inst getName]]} {
        lappend sinks [get_pins [$inst getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return $sinks
}
proc nets_below {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [is_tree_cell [$load getInst]]} {
        set output [[[$load getInst] findITerm Y] getNet]
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Estimate of the clock wires
# The arrivals that place the SRAM buffers and delay the early taps are
# estimated with clock wires of M6's and M7's values, which the trunks use,
# through a hook of the layout tool. Timed against the routed and extracted
# tree of R14 at SS, the tool's default estimate put the tap inputs 22 to 46
# ps late, the far egress taps latest, so the taps near the corner were
# delayed about 20 ps too much: the plane taps' median came 21 ps after the
# north egress tap's, and clk_core's insertion read 341.0 ps. The estimate
# with M6 and M7 values was 9 to 15 ps late at every tap input and 12 to 17
# ps late at every tap's median register, within 5 ps of one another.
if {[info commands estimate_clock_wires_as] eq ""} {
  error "cts: no hook estimates clock wires with a layer's values"
}
estimate_clock_wires_as {M6 M7}

# Give each SRAM a clock buffer at its clock pin
# The buffer is large because an SRAM clock pin takes 25 fF.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach entry $sram_clocks {
  lassign $entry pin tap_name
  set sram [$pin getInst]
  set pin_box [$pin getBBox]
  set macro_box [$sram getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu 2.0]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu 1.0]}]
  }
  set buffer [odb::dbInst_create [block] $sram_buffer_master [$sram getName]_clock_buffer]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  dict set sram_buffers [$buffer getName] $entry
  set net [odb::dbNet_create [block] [$sram getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
}

# Hang each SRAM buffer on the tree net that clocks it with its registers
# A tree leaf can sit one to three levels above the registers, because the
# builder reaches a clock gate early by the gate's own delay, so the nearest
# leaf does not set an SRAM's arrival (run R8 put a template SRAM of bank 0
# 51 ps ahead of its tap's registers that way). The buffer goes on the net,
# near the SRAM, whose arrival plus the buffer's own delay comes closest to
# the median of the tap's registers, and never on one that would clock the
# SRAM more than 5 ps ahead of its target. The buffer delay is first taken as
# 28 ps, then measured and the choice made again.
# The plane SRAMs are clocked up to 40 ps ahead of their tap's registers,
# because the SRAMs ask 50 ps of hold at every input and their write inputs
# come from nearby registers. Their input setup keeps over 80 ps at SS. The
# tree levels lie about 25 ps apart, and one more level puts the west plane
# SRAMs past the skew limit.
set plane_sram_master fakeram7_64x256
set plane_advance 40.0
set distance_weight 0.5
set early_tolerance 5.0
set buffer_delays [dict create]
set net_arrivals [dict create]
set targets [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set medians [dict create]
  dict for {buffer_name entry} $sram_buffers {
    lassign $entry pin tap_name
    set sram [$pin getInst]
    set buffer [[block] findInst $buffer_name]
    set tap_net [[block] findNet $tap_name]
    if {![dict exists $medians $tap_name]} {
      dict set medians $tap_name [median_arrival [clock_sinks $tap_net]]
    }
    set target [dict get $medians $tap_name]
    if {[[$sram getMaster] getName] eq $plane_sram_master} {
      set target [expr {$target - $plane_advance}]
    }
    dict set targets $buffer_name $target
    set buffer_delay 28.0
    if {[dict exists $buffer_delays $buffer_name]} {
      set buffer_delay [dict get $buffer_delays $buffer_name]
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    foreach net [nets_below $tap_net] {
      set driver [net_driver $net]
      set distance ""
      foreach iterm [$net getITerms] {
        if {[dict exists $sram_buffers [[$iterm getInst] getName]]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set gap [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
        }
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {$arrival + $buffer_delay < $target - $early_tolerance} {
        continue
      }
      set miss [expr {abs($arrival + $buffer_delay - $target)}]
      set cost [expr {$miss + $distance_weight * [microns $distance]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      error "cts: no tree net below $tap_name for [$sram getName]"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
    dict set net_arrivals $buffer_name $best_arrival
    if {$pass == 2} {
      puts [format "cts: %s on %s, %.1f um from it, %.1f ps expected for %.1f ps" [$sram getName] [$best getName] \
        [microns $best_distance] [expr {$best_arrival + $buffer_delay}] $target]
    }
  }

  # Measure each buffer's delay from the net that it hangs on
  estimate_parasitics -placement
  dict for {buffer_name entry} $sram_buffers {
    lassign $entry pin tap_name
    set clock_arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    dict set buffer_delays $buffer_name [expr {$clock_arrival - [dict get $net_arrivals $buffer_name]}]
  }
}

# Report where each SRAM clock arrives
estimate_parasitics -placement
dict for {buffer_name entry} $sram_buffers {
  lassign $entry pin tap_name
  set clock_arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
  puts [format "cts: %s clock at %.1f ps, %+.1f ps from its target" [[$pin getInst] getName] $clock_arrival \
    [expr {$clock_arrival - [dict get $targets $buffer_name]}]]
}
detailed_placement
check_placement -verbose

proc tap_sinks {tap_buffer} {
  return [clock_sinks [[$tap_buffer findITerm Y] getNet]]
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
# The target stays the latest median before any delay, and a tap takes a
# buffer while it lies more than half a buffer's delay short of it, that delay
# measured on the tap's own tree. With a fixed 12 ps tolerance and the target
# taken again each round, a tap that came out late raised the target, and the
# taps ratcheted from 323 to 344 ps (run R15).
set delay_master BUFx16f_ASAP7_75t_SL
set first_delay 18.0
set tap_buffers {}
foreach inst [[block] getInsts] {
  if {[string match {clk_*_tap_buffer_*} [$inst getName]]} {
    lappend tap_buffers $inst
  }
}
estimate_parasitics -placement
report_taps
set medians [dict create]
foreach tap_buffer $tap_buffers {
  dict set medians $tap_buffer [median_arrival [tap_sinks $tap_buffer]]
}
set target [tcl::mathfunc::max {*}[dict values $medians]]
set steps [dict create]
set delays 0
for {set round 1} {$round <= 8} {incr round} {
  set delayed {}
  dict for {tap_buffer median} $medians {
    set step [expr {[dict exists $steps $tap_buffer] ? [dict get $steps $tap_buffer] : $first_delay}]
    if {$target - $median > $step / 2} {
      set tap_net [[$tap_buffer findITerm Y] getNet]
      insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell $delay_master \
        -buffer_name [$tap_buffer getName]_delay -net_name [$tap_net getName]_delay
      lappend delayed $tap_buffer
    }
  }
  puts [format "cts: round %d, target %.1f ps, %d delay buffers" $round $target [llength $delayed]]
  incr delays [llength $delayed]
  if {[llength $delayed] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach tap_buffer $delayed {
    set median [median_arrival [tap_sinks $tap_buffer]]
    dict set steps $tap_buffer [expr {$median - [dict get $medians $tap_buffer]}]
    dict set medians $tap_buffer $median
  }
}
detailed_placement
estimate_parasitics -placement
report_taps
puts "cts: $delays delay buffers after early taps"

# Read every mode at both corners
# The tool's default estimate comes back for the report, as in the later
# stages.
estimate_clock_wires_default
read_scenes
set_wire_rc -clock -layer M5

# Time the tree on placed wires
estimate_parasitics -placement
report_scenes cts_tree

global_connect
save_stage 11_cts
