# Placed design checks

# Read constraint files, collecting every warning
# A name that matches nothing is only a warning to the timer, so each file's
# messages are kept and every warning or error counts as a fault.
proc read_constraints {files} {
  set faults {}
  foreach sdc $files {
    if {![file readable $sdc]} {
      lappend faults "$sdc: cannot read the file"
      continue
    }
    set failed [catch {
      with_output_to_variable messages {
        read_sdc $sdc
      }
    } error]
    if {$failed} {
      lappend faults "$sdc: $error"
      continue
    }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
      if {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend faults "$sdc: $line"
      }
    }
  }
  return $faults
}

# List untimed endpoints and unclocked registers
# Scan inputs stay open until the chains are stitched, so they are counted
# apart when asked.
proc untimed_pins {{open_scan_inputs ""}} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set pins {}
  set scan_inputs 0
  foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    if {$open_scan_inputs ne "" && [string match */SI $pin_name]} {
      incr scan_inputs
    } else {
      lappend pins $pin_name
    }
  }
  if {$open_scan_inputs ne ""} {
    upvar 1 $open_scan_inputs count
    set count $scan_inputs
  }
  if {[llength $pins] == 0 && $scan_inputs == 0 && [regexp -line {^Warning: .*$} $messages line]} {
    lappend pins $line
  }
  return $pins
}

# List SRAMs that stand illegally
# Each must be fixed in R0, MX, MY or R180 within the core, with its origin
# on the manufacturing grid and on the site and row grid, and clear of the
# others. Once the cells are legalized, the placement check judges every
# cell against the rows too.
proc macro_faults {{legalized 1}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set rows [$block getRows]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$macro getOrient]"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [string tolower [$macro getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name lies off the manufacturing grid at $x $y"
    }
    if {[llength $rows] > 0} {
      set site [[lindex $rows 0] getSite]
      if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
        lappend faults "$name lies off the site and row grid at $x $y"
      }
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {$legalized && [catch {check_placement -verbose} error]} {
    lappend faults "check_placement: $error"
  }
  return $faults
}

# List supply pins off their rail and breaks in the grid
# Every power pin must be on VDD and every ground pin on VSS. Once the cells
# are legalized, each net's grid must hold together with every cell on it.
proc supply_faults {{legalized 1}} {
  set block [ord::get_db_block]
  set faults {}
  set rails {POWER VDD GROUND VSS}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $rails $type]} {
        continue
      }
      set net [$iterm getNet]
      set rail [dict get $rails $type]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getName] ne $rail} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $rail"
      }
    }
  }
  set_grid_resistance
  dict for {type rail} $rails {
    if {[$block findNet $rail] eq "NULL"} {
      lappend faults "no $rail net"
    } elseif {$legalized && [catch {check_power_grid -net $rail} error]} {
      lappend faults "check_power_grid $rail: $error"
    }
  }
  return $faults
}
