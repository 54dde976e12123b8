# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set def_file $::env(CHECK_DEF)
set failures 0
set items 0

proc item {name passed detail} {
  incr ::items
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "check: $::items items, $::failures failed, on $::def_file"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# Read the abstracts and the layout
if {![file readable $def_file]} {
  item input 0 "cannot read $def_file"
  finish
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
  item input 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
item input 1 "read $def_file"

# Sort the instances
set cells {}
set macros {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
      incr placed_cells
    }
  }
}
set placed [expr {$placed_cells > 0 && $placed_cells == [llength $cells]}]

# Check utilization at the floorplan against 54%
# The floorplan's own DEF gives the cells that it sized the core for, scan
# flops and taps included. Placement adds repair buffers and larger drives
# on top, which are reported but not held to the goal.
set utilization_goal 54.0
set utilization_tolerance 1.0
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {$core_area > 0 ? 100.0 * [cell_area [concat $cells $macros]] / $core_area : 0.0}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : ""}]
if {![file readable $floorplan_def]} {
  item utilization 0 "cannot read the floorplan's DEF '$floorplan_def'"
} else {
  set floorplan_area 0.0
  set in_components 0
  set floorplan_file [open $floorplan_def]
  while {[gets $floorplan_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && ([$master getType] eq "CORE" || [$master isBlock])} {
        set floorplan_area [expr {$floorplan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $floorplan_file
  set utilization [expr {$core_area > 0 ? 100.0 * $floorplan_area / $core_area : 0.0}]
  item utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan, goal %.0f%% within %.1f points; %.1f%% in %s" \
       $utilization $utilization_goal $utilization_tolerance $placed_utilization [file tail $def_file]]
}

# Check the aspect ratio against 1.5
set aspect [expr {[$die dy] > 0 ? max(double([$die dx]) / [$die dy], double([$die dy]) / max(1, [$die dx])) : 0}]
item aspect [expr {$aspect > 0 && $aspect <= 1.5}] [format "die %.3f x %.3f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]

# Check SRAM counts, orientations and pin edges
proc pin_edge {inst} {
  set x1 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
    if {![info exists x2] || [$box xMax] > $x2} { set x2 [$box xMax] }
  }
  set outline [$inst getBBox]
  if {$x1 eq ""} {
    return none
  } elseif {$x2 == [$outline xMax] && $x1 > [$outline xMin]} {
    return east
  } elseif {$x1 == [$outline xMin] && $x2 < [$outline xMax]} {
    return west
  }
  return mixed
}
set expected_counts {fakeram7_64x256 8 fakeram_256x128 8 fakeram7_256x32 2}
set macro_faults {}
dict for {master_name expected} $expected_counts {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr found
    }
  }
  if {$found != $expected} {
    lappend macro_faults "$found of $expected $master_name"
  }
}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "[$inst getName] turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend macro_faults "[$inst getName] not placed"
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [pin_edge $inst] ne "east"} {
    lappend macro_faults "plane buffer [$inst getName] has its pins [pin_edge $inst]"
  }
}

# Templates stand in facing pairs: pins east, then pins west across a
# channel of at most 30 um
set pair_channel_max 30.0
set partnered [dict create]
foreach west $macros {
  if {[[$west getMaster] getName] ne "fakeram_256x128" || [pin_edge $west] ne "east"} {
    continue
  }
  foreach east $macros {
    if {[[$east getMaster] getName] ne "fakeram_256x128" || [pin_edge $east] ne "west"} {
      continue
    }
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > 0 && $gap <= $pair_channel_max && [[$east getBBox] yMin] == [[$west getBBox] yMin]} {
      dict set partnered [$west getName] 1
      dict set partnered [$east getName] 1
    }
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && ![dict exists $partnered [$inst getName]]} {
    lappend macro_faults "[$inst getName] faces no partner"
  }
}

# Each state SRAM heads a template row: pins west, its back edge within 4 um
# of a template lane and its height within that lane's
set state_gap_max [expr {round(4.0 * $dbu)}]
foreach state $macros {
  if {[[$state getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  if {[pin_edge $state] ne "west"} {
    lappend macro_faults "state SRAM [$state getName] has its pins [pin_edge $state]"
    continue
  }
  set box [$state getBBox]
  set heads 0
  foreach lane $macros {
    if {[[$lane getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set lane_box [$lane getBBox]
    set gap [expr {[$lane_box xMin] - [$box xMax]}]
    if {$gap > 0 && $gap <= $state_gap_max && [$box yMin] >= [$lane_box yMin] && [$box yMax] <= [$lane_box yMax]} {
      set heads 1
    }
  }
  if {!$heads} {
    lappend macro_faults "state SRAM [$state getName] heads no template row"
  }
}
item macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] == 0 ? "[llength $macros] SRAMs in R0, MX, MY or R180, plane pins east, templates in facing pairs, state SRAMs heading the template rows" : [join [lrange $macro_faults 0 5] {; }]}]

# Check keep-outs: no row within two microns of an SRAM
set keep_out [expr {round(2.0 * $dbu)}]
set intrusions 0
set rows [$block getRows]
foreach row $rows {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $keep_out && [$row_box xMax] > [$box xMin] - $keep_out
        && [$row_box yMin] < [$box yMax] + $keep_out && [$row_box yMax] > [$box yMin] - $keep_out} {
      incr intrusions
    }
  }
}
item keep-outs [expr {[llength $rows] > 0 && $intrusions == 0}] \
  "[llength $rows] rows, $intrusions within 2 um of an SRAM"

# Inventory the reserved tracks before the rule script runs
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the rule script's settings
set rule_settings {signal_layers clock_trunk_layers reserved_layers reserved_period padding_sites padded_masters}
if {[catch {source $flow_dir/rules.tcl} message]} {
  item rules 0 "cannot run the rule script on this layout: $message"
}
foreach setting $rule_settings {
  if {![info exists $setting]} {
    set $setting {}
  }
}
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
lassign [split $signal_layers -] signal_low signal_high
foreach layer_name {signal_low signal_high} {
  if {[set $layer_name] eq ""} {
    set $layer_name none
  }
}
item routing-layers [expr {[layer_level $signal_low] >= [layer_level M1] && [layer_level $signal_low] > 0
                           && [layer_level $signal_high] <= [layer_level M7] && [layer_level $signal_high] > 0}] \
  "signals on $signal_low to $signal_high, within M1 to M7"
item trunk-layers [expr {$clock_trunk_layers eq "M6-M7"}] "clock trunks on $clock_trunk_layers"

# Check every fourth M6 and M7 track, from the kit's first track, is reserved
# The kit's first track and pitch are read from its track script.
set track_script [open $platform/openRoad/make_tracks.tcl]
set track_text [read $track_script]
close $track_script
set reserved_faults {}
if {$reserved_layers ne {M6 M7} || $reserved_period ne 4} {
  lappend reserved_faults "rule script reserves every $reserved_period track on $reserved_layers"
}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
  if {![regexp -line "^make_tracks $layer_name .*-${axis}_offset (\[0-9.\]+) -${axis}_pitch (\[0-9.\]+)" $track_text -> offset pitch]} {
    lappend reserved_faults "cannot read the kit's $layer_name tracks"
    continue
  }
  set first [expr {round($offset * $dbu)}]
  set step [expr {round($pitch * $dbu) * 4}]
  set span [expr {$axis eq "y" ? [$die yMax] : [$die xMax]}]
  set expected [expr {($span - [$layer getWidth] / 2 - $first) / $step + 1}]
  set found 0
  foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lassign $box x1 y1 x2 y2
    if {$axis eq "y"} {
      set centre [expr {($y1 + $y2) / 2}]
      set whole [expr {$x1 <= [$die xMin] && $x2 >= [$die xMax]}]
    } else {
      set centre [expr {($x1 + $x2) / 2}]
      set whole [expr {$y1 <= [$die yMin] && $y2 >= [$die yMax]}]
    }
    if {$whole && ($centre - $first) % $step == 0} {
      incr found
    }
  }
  if {$found < $expected} {
    lappend reserved_faults "$found of $expected $layer_name tracks reserved"
  }
}
item reserved [expr {[llength $reserved_faults] == 0}] \
  [expr {[llength $reserved_faults] == 0 ? "every fourth M6 and M7 track reserved across the die" : [join $reserved_faults {; }]}]

# Check pins by interface and edge
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set sides {plane* west resync_* west clk_* west egress_* east axi_* north rst_* south scan_* south}
set pin_faults {}
set plane_low {}
set plane_high {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  set side [pin_side $bterm]
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    lappend pin_faults "$name belongs to no interface"
  } elseif {$side ne $expected} {
    lappend pin_faults "$name on the $side edge, not $expected"
  }
  set y [[$bterm getBBox] yMin]
  if {[regexp {^plane([0-3])_} $name -> plane]} {
    if {![dict exists $plane_low $plane] || $y < [dict get $plane_low $plane]} { dict set plane_low $plane $y }
    if {![dict exists $plane_high $plane] || $y > [dict get $plane_high $plane]} { dict set plane_high $plane $y }
  }
}
for {set plane 1} {$plane < 4} {incr plane} {
  if {[dict exists $plane_low $plane] && [dict exists $plane_high [expr {$plane - 1}]]
      && [dict get $plane_low $plane] <= [dict get $plane_high [expr {$plane - 1}]]} {
    lappend pin_faults "plane $plane pins not north of plane [expr {$plane - 1}]"
  }
}
set resync [$block findBTerm resync_valid]
if {$resync ne "NULL" && [dict exists $plane_high 3] && [[$resync getBBox] yMin] <= [dict get $plane_high 3]} {
  lappend pin_faults "resync not north of plane 3"
}
set last_y -1
for {set bit 0} {$bit < 1024} {incr bit} {
  set bterm [$block findBTerm "egress_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    lappend pin_faults "egress_data\[$bit\] missing"
    break
  }
  set y [[$bterm getBBox] yMin]
  if {$y <= $last_y} {
    lappend pin_faults "egress_data\[$bit\] not north of bit [expr {$bit - 1}]"
    break
  }
  set last_y $y
}

# Clocks enter on M6 within 20 um of the southwest corner
set corner_reach [expr {round(20.0 * $dbu)}]
foreach clock {clk_core clk_axi} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend pin_faults "$clock has no pin"
    continue
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getName] ne "M6"} {
    lappend pin_faults "$clock on [$layer getName], not M6"
  }
  if {[[$bterm getBBox] yMax] - [$die yMin] > $corner_reach} {
    lappend pin_faults "$clock over 20 um from the southwest corner"
  }
}
item pins [expr {[llength $pin_faults] == 0 && $pin_count > 0}] \
  [expr {[llength $pin_faults] == 0 ? "$pin_count pins on their interface's edge and in order" : [join [lrange $pin_faults 0 5] {; }]}]

# Check padding: one free site beside every padded cell
if {[llength $rows] == 0 || ![string is integer -strict $padding_sites]} {
  item padding 0 "no rows, or no padding in the rule script"
} elseif {!$placed} {
  item padding [expr {[llength $padded_masters] > 0}] \
    "cells not placed yet, the rule script pads [llength $padded_masters] masters by $padding_sites site"
} else {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set needed [expr {$padding_sites * $site_width}]
  set padded [dict create]
  foreach master_name $padded_masters {
    dict set padded $master_name 1
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [[$inst getMaster] getName]] [[$inst getMaster] isBlock]]
  }
  set padded_count 0
  set crowded 0
  dict for {y row_cells} $by_row {
    set row_cells [lsort -integer -index 0 $row_cells]
    set previous {}
    foreach cell $row_cells {
      if {$previous ne "" && ([lindex $cell 2] || [lindex $previous 2])
          && [lindex $cell 0] - [lindex $previous 1] < $needed && ![lindex $cell 3] && ![lindex $previous 3]} {
        incr crowded
      }
      set previous $cell
    }
  }
  foreach inst $cells {
    if {[dict exists $padded [[$inst getMaster] getName]]} {
      incr padded_count
    }
  }
  item padding [expr {$padded_count > 0 && $crowded == 0}] \
    "$padded_count padded cells, $crowded with a neighbour nearer than $padding_sites site"
}

# Check the scan chains from scan_in to scan_out
# A chain may pass buffers and inverters that repair puts on its nets, so
# the search follows them from each net to the next scan input or port.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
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
        } elseif {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
proc next_scan_input {net} {
  foreach load [scan_loads $net] {
    if {[string match *ITerm* $load]} {
      return $load
    }
  }
  return ""
}
proc reaches_scan_out {net} {
  foreach load [scan_loads $net] {
    if {[string match *BTerm* $load]} {
      return 1
    }
  }
  return 0
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
      break
    }
    incr length
    set net [[[$scan_input getInst] findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_scan_out $net]}]
  if {$length == 0} {
    lappend chain_faults "scan_in\[$chain\] reaches no scan flop"
  } elseif {!$ends_at_port} {
    lappend chain_faults "chain $chain ends after $length flops away from scan_out"
  } else {
    incr chains
    incr chained $length
  }
}
if {$chains == 0} {
  item scan-chains 0 "chains not yet stitched: $scan_flops scan flops, scan_in drives no chain"
} else {
  item scan-chains [expr {$chains == 16 && $chained == $scan_flops}] \
    "$chains of 16 chains, $chained of $scan_flops scan flops[expr {[llength $chain_faults] > 0 ? "; [join [lrange $chain_faults 0 3] {; }]" : ""}]"
}

finish
