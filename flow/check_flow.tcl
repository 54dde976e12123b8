# Constraint, SRAM and supply check

source [file join [file dirname [info script]] common.tcl]
set input $::env(CHECK_INPUT)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set failures 0
set items 0

proc item {name faults detail} {
  incr ::items
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
}

proc finish {} {
  puts "check: $::items items, $::failures failed, on $::input"
  exit [expr {$::failures > 0 || $::items == 0 ? 1 : 0}]
}

# Read the layout, a database or a DEF
if {![file readable $input]} {
  item input [list "cannot read $input"] ""
  finish
}
if {[file extension $input] eq ".odb"} {
  set failed [catch {read_db $input} error]
} else {
  set failed [catch {read_def $input} error]
}
if {$failed || [ord::get_db_block] eq "NULL"} {
  item input [list "cannot read $input: $error"] ""
  finish
}
item input {} "read $input"

# Check one mode's constraints: every name matches, every endpoint is timed
if {$mode ne ""} {
  set sdc_files [regexp -all -inline {[^,\s]+} $::env(CHECK_SDC)]
  if {[llength $sdc_files] == 0} {
    item constraints-$mode [list "no constraint files given"] ""
    finish
  }
  item constraints-$mode [read_constraints $sdc_files] "[join $sdc_files { and }] read without a warning"
  source $platform/setRC.tcl
  set untimed [untimed_pins]
  item endpoints-$mode $untimed "every endpoint timed and every register clocked"

  # Report the mode's slack on placed wires, which no item judges yet
  estimate_parasitics -placement
  puts [format "check: mode %s worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $mode [worst_slack -max] [worst_slack -min]]
  finish
}

# Check the SRAMs and the supplies
set layout_items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : {macros supplies}}]
if {"macros" in $layout_items} {
  set macro_count 0
  foreach inst [[block] getInsts] {
    incr macro_count [[$inst getMaster] isBlock]
  }
  item macros [macro_faults] "$macro_count SRAMs fixed in the core, on the grid, apart and upright, and every cell legal"
}
if {"supplies" in $layout_items} {
  item supplies [supply_faults] "every supply pin on its rail and both grids whole"
}
finish
