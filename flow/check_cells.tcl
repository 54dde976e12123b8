# Threshold and utilization check

set platform $::env(PLATFORM_DIR)
set input $::env(CHECK_INPUT)
set check_items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "slvt utilization"}]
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
  puts "check: $::items items, $::failures failed, on $::input"
  exit [expr {$::failures > 0 || $::items < 2 ? 1 : 0}]
}

# Read the layout, a database or a DEF
if {![file readable $input]} {
  item input 0 "cannot read $input"
  finish
}
set failed [catch {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
      read_lef $platform/lef/$master.lef
    }
    read_def $input
  }
} error]
if {$failed || [ord::get_db_block] eq "NULL"} {
  item input 0 "cannot read $input: $error"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
item input 1 "read $input"

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Sort a master into standard cell, fill, tap or SRAM
# The kit marks its fill and decap cells as filler (CORE SPACER) and its taps
# as well taps, so both are told apart by class. The fill step places fillers
# of every threshold, and counting them would raise the SLVT share.
proc cell_class {master} {
  if {[$master isBlock]} {
    return sram
  }
  switch -- [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  return cell
}

# Count and measure the instances by class and threshold
set counts [dict create cell 0 fill 0 tap 0 sram 0]
set areas [dict create cell 0.0 fill 0.0 tap 0.0 sram 0.0]
set thresholds [dict create R 0 L 0 SL 0]
set unknown {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [master_area $master]}]
  if {$class ne "cell"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr thresholds $vt
  } else {
    lappend unknown [$master getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set cells [dict get $counts cell]
puts [format "cells: %d standard cells, %d fill and decap, %d taps, %d SRAMs" \
  $cells [dict get $counts fill] [dict get $counts tap] [dict get $counts sram]]

# Check the SLVT share of the standard cells against 28%
set slvt_limit 28.0
if {"slvt" in $check_items} {
  foreach vt {R L SL} {
    puts [format "threshold %-2s %7d cells %5.1f%%" $vt [dict get $thresholds $vt] \
      [expr {100.0 * [dict get $thresholds $vt] / max(1, $cells)}]]
  }
  set slvt [dict get $thresholds SL]
  set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
  if {$cells == 0} {
    item slvt 0 "no standard cells in $input"
  } elseif {[llength $unknown] > 0} {
    item slvt 0 "[llength $unknown] standard cells of no known threshold, such as [lrange [lsort -unique $unknown] 0 4]"
  } else {
    item slvt [expr {$slvt_share <= $slvt_limit}] \
      [format "%.1f%% of %d standard cells are SLVT (%d), at most %.0f%%" $slvt_share $cells $slvt $slvt_limit]
  }
}

# Read a floorplan DEF as text
# One session holds one layout, so the floorplan is measured from its DEF:
# the core is the bounding box of its rows, and its cells are sorted by the
# masters of the layout already read.
proc floorplan_figures {def_file} {
  set units 0
  set core {}
  set areas [dict create cell 0.0 fill 0.0 tap 0.0 sram 0.0]
  set unknown {}
  set in_components 0
  set stream [open $def_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line \
           -> site_name x y columns rows step_x step_y]} {
      set site NULL
      foreach library [[ord::get_db] getLibs] {
        if {[set site [$library findSite $site_name]] ne "NULL"} {
          break
        }
      }
      if {$site eq "NULL" || $units == 0} {
        error "cannot size row site $site_name"
      }
      set x0 [expr {double($x) / $units}]
      set y0 [expr {double($y) / $units}]
      set x1 [expr {$x0 + (double($columns - 1) * $step_x / $units) + double([$site getWidth]) / $::dbu}]
      set y1 [expr {$y0 + (double($rows - 1) * $step_y / $units) + double([$site getHeight]) / $::dbu}]
      if {$core eq ""} {
        set core [list $x0 $y0 $x1 $y1]
      } else {
        lassign $core cx0 cy0 cx1 cy1
        set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
      }
    } elseif {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
      }
      set class [cell_class $master]
      dict set areas $class [expr {[dict get $areas $class] + [master_area $master]}]
    }
  }
  close $stream
  if {$core eq "" || !$in_components} {
    error "no rows or no components"
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] components of unknown masters, such as [lrange [lsort -unique $unknown] 0 4]"
  }
  return [list $core $areas]
}

# Measure utilization of the final layout and of its floorplan
# Utilization is the area of standard cells and SRAMs over the core. Taps,
# fill and decap are left out, because the floorplan was sized before any of
# them existed. The routed layout carries the repair and clock buffers added
# since, and no limit applies to it, so its figure is only reported while
# the floorplan it grew from is held to 54%.
set utilization_goal 54.0
set utilization_tolerance 1.0
if {"utilization" in $check_items} {
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set used [expr {[dict get $areas cell] + [dict get $areas sram]}]
  puts [format "utilization: core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] \
    [expr {double([$core dy]) / $dbu}] $core_area]
  puts [format "utilization: standard cells %.1f um2, SRAMs %.1f um2, taps %.1f um2, fill and decap %.1f um2" \
    [dict get $areas cell] [dict get $areas sram] [dict get $areas tap] [dict get $areas fill]]
  set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
  set with_taps [expr {$core_area > 0 ? 100.0 * ($used + [dict get $areas tap]) / $core_area : 0.0}]

  # Hold the floorplan to its goal on its own core
  set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : ""}]
  set floorplan_utilization ""
  if {![file readable $floorplan_def]} {
    item floorplan-utilization 0 "cannot read the floorplan's DEF '$floorplan_def'"
  } elseif {[catch {floorplan_figures $floorplan_def} figures]} {
    item floorplan-utilization 0 "cannot measure $floorplan_def: $figures"
  } else {
    lassign $figures floorplan_core floorplan_areas
    lassign $floorplan_core x0 y0 x1 y1
    set floorplan_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set floorplan_used [expr {[dict get $floorplan_areas cell] + [dict get $floorplan_areas sram]}]
    set floorplan_utilization [expr {$floorplan_area > 0 ? 100.0 * $floorplan_used / $floorplan_area : 0.0}]
    puts [format "utilization: floorplan core %.3f x %.3f um, standard cells %.1f um2, SRAMs %.1f um2" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] [dict get $floorplan_areas cell] [dict get $floorplan_areas sram]]
    set moved [lmap a $floorplan_core b $core_box {expr {abs($a - $b) > 0.0005}}]
    if {1 in $moved} {
      item floorplan-utilization 0 [format "the core of %s (%.3f %.3f %.3f %.3f um) is not the core of %s" \
        [file tail $floorplan_def] {*}$floorplan_core [file tail $input]]
    } else {
      item floorplan-utilization [expr {abs($floorplan_utilization - $utilization_goal) <= $utilization_tolerance}] \
        [format "%.1f%% in %s, goal %.0f%% within %.1f points" \
           $floorplan_utilization [file tail $floorplan_def] $utilization_goal $utilization_tolerance]
    }
  }

  # Report the final figure
  set growth [expr {$floorplan_utilization eq "" ? "" : [format ", %+.1f points from the floorplan" \
                                                          [expr {$utilization - $floorplan_utilization}]]}]
  if {$cells == 0 || $core_area <= 0} {
    item utilization 0 "no standard cells or no core in $input"
  } elseif {[llength $unplaced] > 0} {
    item utilization 0 "[llength $unplaced] standard cells not placed, such as [lrange $unplaced 0 4]"
  } elseif {$utilization > 100.0} {
    item utilization 0 [format "%.1f%% in %s, so cells overlap or stand outside the core" $utilization [file tail $input]]
  } else {
    item utilization 1 [format "%.1f%% in %s%s, %.1f%% with taps, reported without a limit" \
      $utilization [file tail $input] $growth $with_taps]
  }
}

finish
