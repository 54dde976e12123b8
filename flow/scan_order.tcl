# Scan order and timing repair after the clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 11_cts
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}

# Read every mode at both corners
read_scenes
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Follow a net through repeaters to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Find the port buffer on a scan port
proc port_buffer {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan order: $name is not connected"
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "scan order: $name has no port buffer"
}

# Read the chains as stitched, from each scan_in buffer to its scan_out buffer
set chain_count 16
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_buffer [port_buffer "scan_in\[$chain\]"]
  set out_buffer [port_buffer "scan_out\[$chain\]"]
  set net [[$in_buffer findITerm Y] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    set scan_inputs [lsearch -all -inline -glob $loads *ITerm*]
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1 || [llength $flops] > 20000} {
      error "scan order: chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $scan_inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ends [lmap port [lsearch -all -inline -glob $loads *BTerm*] {$port getName}]
  if {$ends ne [list "scan_out\[$chain\]"]} {
    error "scan order: chain $chain ends at '$ends' after [llength $flops] flops"
  }
  dict set chains $chain [list $in_buffer $out_buffer $flops]
}

# Name the clock port and edge behind a clock net
# The trace passes tree buffers, inverters and clock gates.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  error "scan order: no clock port behind [$net getName]"
}

# Group each chain by leaf, the net on the clock pins
# Arrivals are the earliest over the scenes, which are those of the fast
# corner, on the placement parasitics of the tree.
set leaves [dict create]
dict for {chain entry} $chains {
  set clocks {}
  set chain_groups [dict create]
  foreach flop [lindex $entry 2] {
    set leaf [[$flop findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $leaves $name]} {
      lassign [clock_source $leaf] port inverted
      set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ^ $inverted ? "fall" : "rise"}]
      dict set leaves $name [list $port $edge]
    }
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict set arrivals $flop $arrival
    dict lappend chain_groups $name $flop
    lappend clocks [dict get $leaves $name]
  }
  dict set groups $chain $chain_groups
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan order: chain $chain mixes clocks or edges: $clocks"
  }
  if {($chain == 15) != ([lindex $clocks 0 0] eq "clk_axi")} {
    error "scan order: chain $chain runs on [lindex $clocks 0 0]"
  }
}
puts "scan order: [dict size $leaves] leaves over $chain_count chains"

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Sum the figures of an order
proc order_figures {in_buffer out_buffer flops} {
  set length 0
  set crossings 0
  set rising 0
  set worst 0.0
  set previous $in_buffer
  foreach flop $flops {
    incr length [distance $previous $flop]
    if {$previous ne $in_buffer && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr crossings
      set rise [expr {[dict get $::arrivals $flop] - [dict get $::arrivals $previous]}]
      if {$rise > 0} {
        incr rising
        set worst [expr {max($worst, $rise)}]
      }
    }
    set previous $flop
  }
  incr length [distance $previous $out_buffer]
  return [list $crossings $rising $worst [microns $length]]
}

# Order each chain by leaf, then by place within a leaf
# The next leaf is the nearest of those whose mean arrival is within the
# tolerance of the latest leaf left, so a hop between leaves goes to an
# earlier leaf, or to a later one by no more than the tolerance, and gains
# hold slack rather than losing it. A tolerance of 5 ps keeps the scan wire
# shorter than that of the stitch, where none at all would double it.
set hold_tolerance 5.0
set longest 0
set chain_figures {}
dict for {chain entry} $chains {
  lassign $entry in_buffer out_buffer stitched
  set pending [dict create]
  dict for {name flops} [dict get $groups $chain] {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [dict get $arrivals $flop]}]
    }
    dict set pending $name [list [expr {$sum / [llength $flops]}] $flops]
  }
  set group_count [dict size $pending]
  set order {}
  set current $in_buffer
  while {[dict size $pending] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap {name group} $pending {lindex $group 0}]]
    set best ""
    dict for {name group} $pending {
      if {[lindex $group 0] < $latest - $hold_tolerance} {
        continue
      }
      foreach flop [lindex $group 1] {
        set gap [distance $current $flop]
        if {$best eq "" || $gap < $best_gap} {
          set best $name
          set best_gap $gap
          set start $flop
        }
      }
    }
    set rest [lsearch -all -inline -not -exact [lindex [dict get $pending $best] 1] $start]
    dict unset pending $best
    lappend order $start
    set current $start
    while {[llength $rest] > 0} {
      set nearest 0
      set nearest_gap [distance $current [lindex $rest 0]]
      for {set index 1} {$index < [llength $rest]} {incr index} {
        set gap [distance $current [lindex $rest $index]]
        if {$gap < $nearest_gap} {
          set nearest $index
          set nearest_gap $gap
        }
      }
      set current [lindex $rest $nearest]
      lappend order $current
      set rest [lreplace $rest $nearest $nearest]
    }
  }
  if {[llength $order] != [llength $stitched]} {
    error "scan order: chain $chain lost flops"
  }
  dict set chains $chain [list $in_buffer $out_buffer $order]
  set spare_flops [llength [lsearch -all [lmap flop $order {$flop getName}] spare_*]]
  set longest [expr {max($longest, [llength $order] - $spare_flops)}]
  set figures [list $chain [llength $order] $group_count]
  lappend figures {*}[order_figures $in_buffer $out_buffer $order]
  lappend figures {*}[order_figures $in_buffer $out_buffer $stitched]
  lappend chain_figures $figures
}

# Check the chain limits
set chained 0
dict for {chain entry} $chains {
  incr chained [llength [lindex $entry 2]]
}
set scan_flops [llength [lsearch -all [lmap inst [[block] getInsts] {[$inst getMaster] getName}] SDF*]]
if {$chained != $scan_flops} {
  error "scan order: the chains hold $chained of $scan_flops scan flops"
}
if {[dict size $chains] != $chain_count} {
  error "scan order: [dict size $chains] chains, not $chain_count"
}
# A chain may hold 1,333 flops of the design and any spare flops besides.
set longest_limit 1333
if {$longest > $longest_limit} {
  error "scan order: the longest chain holds $longest flops of the design, more than $longest_limit"
}

# Report each chain beside its stitch
# Crossings are hops between leaves, and rising ones go to a later leaf.
set lines [list [format "%5s %6s %6s  %9s %6s %8s %9s  %9s %6s %8s %9s" chain flops leaves \
  crossings rising worst_ps length_um stitched rising worst_ps length_um]]
foreach figures $chain_figures {
  lappend lines [format "%5d %6d %6d  %9d %6d %8.1f %9.0f  %9d %6d %8.1f %9.0f" {*}$figures]
}
set channel [open $reports/scan_order.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "scan order: $line"
}

# Reconnect the scan inputs in the new order
# The port buffers and their port nets stay as they are. The first flop takes
# the scan_in buffer's output, and the scan_out buffer moves to the QN net of
# the last flop.
set stale {}
dict for {chain entry} $chains {
  lassign $entry in_buffer out_buffer flops
  set net [[$in_buffer findITerm Y] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    lappend stale [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  lappend stale [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $net
}

# Remove the repeaters that served only the stitched order
set removed 0
set pending [lsort -unique $stale]
while {[llength $pending] > 0} {
  set net [[block] findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan order: $removed repeaters of the stitched order removed"
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, then hold at both corners in every
# mode
# Hold is padded by 15 ps so that the extracted wires keep it, and the trunk
# stays as built.
set repair_start [clock seconds]
with_cell_slew_limit {
  repair_design
  repair_timing -setup -skip_pin_swap -max_passes 10
}
repair_hold 15
repair_slew_left
puts "scan order: repair in [expr {[clock seconds] - $repair_start}] s"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes cts_repaired

global_connect
save_stage 12_scan_order
