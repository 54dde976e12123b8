# Spare cell guard

# Write the spare cells as planned, by name and master
proc write_spare_plan {file} {
  set channel [open $file w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    if {[string match spare_* [$inst getName]]} {
      puts $channel [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $channel
}

# Fix the legalized spare cells and write their places
proc write_spare_places {file} {
  set channel [open $file w]
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      puts $channel [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $channel
}

proc read_spare_table {file} {
  set table [dict create]
  set channel [open $file]
  foreach line [split [read -nonewline $channel] "\n"] {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $table
}

# Follow a net up through buffers and inverters to a port
# A clock gate on the way is reported as such.
proc spare_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return "clock gate [$cell getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
      return "[$cell getName] ($master)"
    }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return "no port"
}

# Check the spare cells of the current layout against their plan
# Every planned spare must stand with its master, its inputs on its
# cluster's tie net and its outputs open, a flop clocked from clk_core
# through no clock gate, shifted by scan_en, on a chain with its data tied
# low. From detailed placement on, every spare must stay fixed where it was
# legalized. After a metal-only ECO the binding names the spares in use,
# whose connections the ECO checks, and the freed cells that a tie net may
# reach.
proc check_spares {stage {binding {}}} {
  set plan_file $::build/spares.plan
  set places_file $::build/spares.places
  if {![file readable $plan_file]} {
    error "spares: no plan $plan_file"
  }
  set plan [read_spare_table $plan_file]
  set used [expr {$binding eq "" ? {} : [dict get $binding used]}]
  set freed [expr {$binding eq "" ? {} : [dict get $binding freed]}]
  set check_places [expr {![regexp {^(\d+)_} $stage -> number] || $number >= 7}]
  if {$check_places && ![file readable $places_file]} {
    error "spares: no places $places_file"
  }
  set places [expr {$check_places ? [read_spare_table $places_file] : [dict create]}]
  set faults {}
  set kinds [dict create]

  set found [dict create]
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  dict for {name entry} $plan {
    set master [lindex $entry 0]
    if {![dict exists $found $name]} {
      lappend faults "$name is missing"
      continue
    }
    set inst [dict get $found $name]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], planned $master"
    }
    dict incr kinds $master
    if {![regexp {^(spare_[a-z]+\d+)_([a-z]+)\d?$} $name -> cluster role]} {
      lappend faults "$name has no cluster and role in its name"
      continue
    }
    set low [[block] findNet ${cluster}_low]
    if {$low eq "NULL"} {
      lappend faults "$cluster has no tie net"
      continue
    }
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      lappend faults "$name is not kept from repair"
    }
    if {$role eq "tie"} {
      if {[[$inst findITerm L] getNet] ne $low || [$low getBTermCount] > 0} {
        lappend faults "$name does not drive ${cluster}_low alone"
      }
      foreach iterm [$low getITerms] {
        set reached [[$iterm getInst] getName]
        if {![string match ${cluster}_* $reached] && ![dict exists $freed $reached]} {
          lappend faults "${cluster}_low reaches $reached"
        }
      }
    } elseif {$role eq "flop"} {
      if {![dict exists $used $name] && [[$inst findITerm D] getNet] ne $low} {
        lappend faults "$name has its data input off ${cluster}_low"
      }
      set clock [spare_source [[$inst findITerm CLK] getNet]]
      if {$clock ne "clk_core"} {
        lappend faults "$name is clocked from $clock, not from clk_core through buffers"
      }
      set enable [spare_source [[$inst findITerm SE] getNet]]
      if {$enable ne "scan_en"} {
        lappend faults "$name is enabled from $enable, not from scan_en"
      }
      set scan_input [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      if {$scan_input eq "NULL" || [$scan_input getFirstOutput] eq "NULL" && [$scan_input getBTermCount] == 0} {
        lappend faults "$name has no scan input"
      }
      if {$output eq "NULL" || [$output getITermCount] + [$output getBTermCount] < 2} {
        lappend faults "$name drives no chain"
      }
    } elseif {![dict exists $used $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
          lappend faults "$name/[[$iterm getMTerm] getName] is off ${cluster}_low"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
    if {$check_places} {
      if {![dict exists $places $name]} {
        lappend faults "$name has no recorded place"
      } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
        lappend faults "$name stands at [$inst getLocation] [$inst getOrient], fixed at [dict get $places $name]"
      } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [string tolower [$inst getPlacementStatus]], not fixed"
      }
    }
  }
  dict for {name inst} $found {
    if {![dict exists $plan $name]} {
      lappend faults "$name is not in the plan"
    }
  }

  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: FAIL $fault"
    }
    error "spares: [llength $faults] spare cells of $stage are not as planned"
  }
  set counts [lmap {master count} [lsort -stride 2 $kinds] {format "%d %s" $count [regsub {_ASAP7_75t_.*} $master {}]}]
  puts "spares: $stage holds [dict size $plan] spare cells as planned ([join $counts {, }])[expr {[dict size $used] > 0 ? ", [dict size $used] of them in use" : ""}]"
}
