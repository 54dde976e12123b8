# Timing views of the routed block

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set input $::env(VIEW_INPUT)
set corner [string tolower $::env(VIEW_CORNER)]
set spef $::env(VIEW_SPEF)
set sdc_files [regexp -all -inline {[^,\s]+} [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]]
set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : ""}]
set constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : ""}]
set top $::env(FLOW_TOP)
source $flow_dir/checks.tcl
set_thread_count $::env(FLOW_THREADS)

# Refuse driving cells in the constraints of a timing model
# The chip drives the block's ports with cells of its own, and a timer may
# count a driver named here into the model's arcs as well. The drivers stay
# in the mode's constraint view.
if {$liberty ne ""} {
  foreach sdc $sdc_files {
    if {![file readable $sdc]} {
      continue
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*set_driving_cell} $text]} {
      error "views: $sdc sets a driving cell, which a timing model must not count"
    }
  }
}

# Read the routed block
if {![file readable $input]} {
  error "views: cannot read $input"
}
read_db $input

# Read one corner's cell views
# Each corner is written in a session of its own, because with several
# corners loaded the fast model took the slow clock-to-output.
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "views: no corner $corner; name ss, tt or ff"
}
set corner_tag [dict get $corner_tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}

# Read the SRAMs' typical views at every corner
# The kit has no other, so each arc of the model that passes through an SRAM
# is an estimate, at SS and FF more than at TT.
foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Read the corner's extraction view
source $platform/setRC.tcl
if {![file readable $spef]} {
  error "views: cannot read $spef"
}
read_spef $spef

# Read the mode with the tree built
if {[llength $sdc_files] == 0} {
  error "views: no constraint files given"
}
set ::clock_tree_built 1
set faults [read_constraints $sdc_files]
if {[llength $faults] > 0} {
  error "views: [join [lrange $faults 0 4] {; }]"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts [format "views: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" \
  [file tail [lindex $sdc_files end]] [string toupper $corner] [worst_slack -max] [worst_slack -min]]

# Write the timing model
if {$liberty ne ""} {
  write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name $top $liberty
  puts "views: wrote $liberty"
}

# Give the model the die's area
# The writer sets the cell's area to the sum of the placed cells, which is
# not what the chip places, so the area line is replaced by the die's and the
# change is noted at the head of the file.
if {$liberty ne ""} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set die_area [format %.4f [expr {$die_width * $die_height}]]
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set pattern [format {(\mcell\s*\(\s*"?%s"?\s*\)\s*\{\s*area\s*:\s*)([0-9.eE+-]+)} $top]
  if {![regexp -- $pattern $text -> head cell_area] || ![regexp -indices -line {^library\s*\(} $text start]} {
    error "views: no library group or no area of cell $top in $liberty"
  }
  regsub -- $pattern $text "\\1$die_area" text
  set note [format "/* The area of cell %s is the die's, %.3f by %.3f um. It was set by the hand-off flow after\n   the model was written, because the writer gives the sum of the cell areas (%s um2). */\n" \
    $top $die_width $die_height $cell_area]
  set start [lindex $start 0]
  set text "[string range $text 0 [expr {$start - 1}]]$note[string range $text $start end]"
  set channel [open $liberty w]
  puts -nonewline $channel $text
  close $channel
  puts "views: set the area of $top to the die's $die_area um2 in place of $cell_area um2"
}

# Write the constraints as the timer holds them
if {$constraints ne ""} {
  write_sdc $constraints
  puts "views: wrote $constraints"
}
