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

# Extract the routed wires once a corner
# ASAP7 ships one extraction rule set, so the SPEF of every corner holds the
# same wires and only the cells' views differ between corners.
source $platform/setRC.tcl
if {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: extracted and wrote $spef in [expr {[clock seconds] - $start}] s"
  exit 0
}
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

# Write the constraints as the timer holds them
if {$constraints ne ""} {
  write_sdc $constraints
  puts "views: wrote $constraints"
}
