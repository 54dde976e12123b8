# Metal-only ECO procedures

set eco_reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 25.0}]
set eco_trunk_pattern {clk_*_trunk_*}

# Read the lines of a file that hold more than blanks
proc eco_lines {file} {
  if {![file readable $file]} {
    error "eco: cannot read $file"
  }
  set channel [open $file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return [lsearch -all -inline -not -regexp $lines {^\s*$}]
}

# Read a patch file into cells, moves and frees
# Each line is a Tcl list. Blank lines and lines that begin with # are
# skipped.
proc read_patch {file} {
  if {![file readable $file]} {
    error "eco: cannot read $file"
  }
  set channel [open $file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set cells {}
  set moves {}
  set frees {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line}]} {
      error "eco: $file:$number is not a Tcl list"
    }
    switch -- [lindex $line 0] {
      cell {
        if {[llength $line] != 4 || [llength [lindex $line 3]] % 2 != 0} {
          error "eco: $file:$number: cell NAME KIND {PIN SIGNAL ...} expected"
        }
        lappend cells [lrange $line 1 3]
      }
      move {
        if {[llength $line] != 3} {
          error "eco: $file:$number: move INST/PIN SIGNAL expected"
        }
        lappend moves [lrange $line 1 2]
      }
      free {
        if {[llength $line] != 2} {
          error "eco: $file:$number: free INST expected"
        }
        lappend frees [lindex $line 1]
      }
      default {
        error "eco: $file:$number: unknown keyword [lindex $line 0]"
      }
    }
  }
  return [dict create cells $cells moves $moves frees $frees]
}

# Find an instance by its name in the database or in the netlist
# The database keeps the escaped brackets of the DEF, which a patch may leave out.
proc eco_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc eco_iterm {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    error "eco: $pin_name is no INST/PIN"
  }
  set inst [eco_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin [string range $pin_name [expr {$slash + 1}] end] ($pin_name)"
  }
  return $iterm
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Give the centre of a pin or port in microns
proc eco_centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# List the SRAMs with their boxes in microns
# Each entry also tells whether its lower or upper end meets the core edge,
# where no wire can go round it.
proc eco_srams {} {
  set core [[block] getCoreArea]
  set srams {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [expr {[$box yMin] - [$core yMin] < [dbu 1.0]}] [expr {[$core yMax] - [$box yMax] < [dbu 1.0]}]]
    }
  }
  return $srams
}

# Give the way round an SRAM between pins west and east of it
# M1 to M4 stop at an SRAM and M5 runs north and south, so a net with pins
# on both sides goes round the nearer end, which costs twice the distance
# from the pin rows to that end, or crosses on M6. Only pins within the
# SRAM's rows count, and the way is empty when there are none on one side.
proc eco_way_round {sram west east} {
  lassign $sram name x0 y0 x1 y1 at_bottom at_top
  set west [lmap y $west {expr {$y > $y0 && $y < $y1 ? $y : [continue]}}]
  set east [lmap y $east {expr {$y > $y0 && $y < $y1 ? $y : [continue]}}]
  if {[llength $west] == 0 || [llength $east] == 0} {
    return ""
  }
  set low [expr {min([tcl::mathfunc::max {*}$west], [tcl::mathfunc::max {*}$east])}]
  set high [expr {max([tcl::mathfunc::min {*}$west], [tcl::mathfunc::min {*}$east])}]
  set below [expr {$at_bottom ? 1e9 : 2 * ($low - $y0)}]
  set above [expr {$at_top ? 1e9 : 2 * ($y1 - $high)}]
  return [expr {min($below, $above)}]
}

# Give the length of a wire between two points, round the SRAMs between
proc eco_wire_length {a b} {
  set length [eco_distance $a $b]
  lassign [lsort -real -index 0 [list $a $b]] west east
  foreach sram $::eco_sram_boxes {
    if {[lindex $west 0] < [lindex $sram 1] && [lindex $east 0] > [lindex $sram 3]} {
      set way [eco_way_round $sram [list [lindex $west 1]] [list [lindex $east 1]]]
      if {$way ne ""} {
        set length [expr {$length + min($way, 1000.0)}]
      }
    }
  }
  return $length
}

# Give the one output pin of a master
proc eco_output_pin {master} {
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {[llength $outputs] != 1} {
    error "eco: [$master getName] has [llength $outputs] output pins, one expected"
  }
  return [lindex $outputs 0]
}

# Split a signal into its kind and name
proc eco_signal {signal} {
  if {![regexp {^(pin|port|cell):(.+)$} $signal -> kind name]} {
    error "eco: signal $signal is none of pin:INST/PIN, port:NAME, cell:NAME/PIN"
  }
  return [list $kind $name]
}

# Read a binding record
# Lines, in order: use SPARE GATE KIND, pin INST/PIN NET (NET - for an open
# pin) and free INST. A later pin line overrides an earlier one.
proc read_binding {file} {
  set binding [dict create used {} pins {} freed {}]
  if {$file eq "" || ![file exists $file]} {
    return $binding
  }
  foreach line [eco_lines $file] {
    switch -- [lindex $line 0] {
      use {
        dict set binding used [lindex $line 1] [lrange $line 2 3]
      }
      pin {
        dict set binding pins [lindex $line 1] [lindex $line 2]
      }
      free {
        dict set binding freed [lindex $line 1] 1
      }
      default {
        error "eco: $file holds an unknown line: $line"
      }
    }
  }
  return $binding
}

# Check the connections of a binding against the layout
proc binding_faults {binding} {
  set faults {}
  dict for {pin_name net_name} [dict get $binding pins] {
    if {[string match port:* $pin_name]} {
      set bterm [[block] findBTerm [string range $pin_name 5 end]]
      if {$bterm eq "NULL"} {
        lappend faults "$pin_name is missing"
        continue
      }
      set actual [eco_net_name [$bterm getNet]]
    } elseif {[catch {eco_iterm $pin_name} iterm]} {
      lappend faults $iterm
      continue
    } else {
      set actual [eco_net_name [$iterm getNet]]
    }
    if {$actual ne $net_name} {
      lappend faults "$pin_name is on $actual, the patch puts it on $net_name"
    }
  }
  dict for {spare entry} [dict get $binding used] {
    if {[eco_inst $spare] eq "NULL"} {
      lappend faults "$spare, used as [lindex $entry 0], is missing"
    }
  }
  return $faults
}

# Check the spares and the binding, and save a stage
proc save_eco_stage {stage binding} {
  set faults [binding_faults $binding]
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "eco: FAIL $fault"
    }
    error "eco: [llength $faults] connections of $stage differ from the patch"
  }
  puts "eco: $stage holds the [dict size [dict get $binding used]] used spares and [dict size [dict get $binding pins]] pins as patched"
  check_spares $stage $binding
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved [stage_file $stage odb] and [stage_file $stage def]"
}

# Name the trunk, special and clock-tree nets among a list
proc eco_refused_nets {nets} {
  set refused {}
  foreach net $nets {
    if {[$net isSpecial] || [string match $::eco_trunk_pattern [$net getName]] || [$net getSigType] eq "CLOCK"} {
      lappend refused [$net getName]
    }
  }
  return $refused
}

# Give the reserved tracks by layer, from the routing obstructions
proc eco_reserved_tracks {} {
  set reserved [dict create]
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    dict lappend reserved [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $reserved
}

# Check a routed net's shapes against its layers, the frozen layers and the reserved tracks
# The wire length of each layer is added to the dict named by lengths_name.
proc eco_wire_faults {net allowed range frozen reserved lengths_name} {
  upvar $lengths_name lengths
  set faults {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list "[$net getName] has no wire"]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
      dict incr lengths [lindex $layers 0] [$shape getLength]
    }
    foreach layer [lsort -unique $layers] {
      if {$layer in $frozen} {
        lappend faults "[$net getName] has wire on frozen $layer"
      } elseif {$layer ni $allowed} {
        lappend faults "[$net getName] has wire on $layer, outside $range"
      } elseif {[dict exists $reserved $layer] && ![$shape isVia]} {
        foreach box [dict get $reserved $layer] {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            lappend faults "[$net getName] has wire on a reserved $layer track at [microns $x0] [microns $y0] um"
          }
        }
      }
    }
  }
  return [lsort -unique $faults]
}
