# Timing repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
load_stage 13_route
set_dont_use $flow_dont_use
file mkdir $build/reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}
# The typical views are read ahead of the scenes, for the hold pad at TT
set typical_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    set typical [string map {_SS_ _TT_} $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]]
    if {![file readable $typical]} {
      error "eco: no typical view $typical"
    }
    read_liberty $typical
    lappend typical_libraries $typical
  }
}
foreach master $sram_masters {
  lappend typical_libraries $platform/lib/NLDM/$master.lib
}
read_scenes
source [file join [file dirname [info script]] route_rules.tcl]

# Extract the routed wires as sign-off does
# The open tool extracts a DEF of the layout at hand with flow/extract.tcl,
# and the timer reads its SPEF. The router's own extractor read 7.1% more
# wire capacitance on the same routed wires of R8 (231.8 pF against 216.4
# pF), and as this stage called it, the timer got no wires at all.
proc extract_as_signoff {} {
  set def $::build/eco_extract.def
  set spef $::build/eco_extract.spef
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $::platform/lef/asap7_tech_1x_201209.lef \
    [lmap vt {R L SL} {string cat $::platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}] \
    [lmap master $::sram_masters {string cat $::platform/lef/ $master .lef}]]
  set ::env(EXTRACT_LIBERTY) [concat \
    [lmap group $::cell_groups {string cat $::platform/lib/NLDM/asap7sc7p5t_ [format $group RVT]}] \
    [lmap master $::sram_masters {string cat $::platform/lib/NLDM/ $master .lib}]]
  set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
  set start [clock seconds]
  if {[catch {exec $extractor -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::flow_dir/extract.tcl \
        >& $::build/eco_extract.log} message] || ![file exists $spef]} {
    error "eco: extraction failed, log in $::build/eco_extract.log: $message"
  }
  read_spef $spef
  puts "eco: read the extraction of the layout in [expr {[clock seconds] - $start}] s"
}

# Read each mode's constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival
# at the time the constraints are read. Sign-off reads them after its
# parasitics. Read before the wires, R8 read hold at SS of +40.9 ps on its
# final layout against sign-off's +33.8 ps, and +33.4 ps once read again.
proc read_mode_constraints {} {
  foreach entry $::env(FLOW_MODES) {
    lassign [split $entry =] mode files
    foreach sdc [split $files ,] {
      read_sdc -mode $mode $sdc
    }
  }
}

# Time the routed wires of every scene
extract_as_signoff
read_mode_constraints
report_scenes routed

# Repair setup and hold on the extracted wires, routing each round
# Hold keeps 17 ps in hand at both corners of every mode: the 15 ps that the
# block keeps at FF and the largest difference seen between this repair's
# timing and sign-off's, 1.1 ps (R8 and the second placement, run R12). The
# 20 ps of release 1.0 covered a difference of up to 9.1 ps, which came from
# timing without wires and the router's own extraction. No typical corner is
# timed here, so sign-off's hold at TT is read in each sign-off run against
# the +25 ps that the block keeps (+27.5 ps at this margin, run R13). Setup
# keeps 30 ps in hand, the margin of release 1.0 at sign-off, since the
# repair reads setup 1 to 4 ps below sign-off.
if {[info commands repair_routed] eq ""} {
  error "eco: no hook repairs a routed layout"
}
set setup_margin 30
set hold_margin 17
set repair_start [clock seconds]
repair_routed 4 $setup_margin $hold_margin $platform/rcx_patterns.rules extract_as_signoff

# Repair hold at every end where the rounds fell short, and route again
# On a crowded layout each round changes few cells, near one another, and a
# round that leaves the worst end where it was is undone. On the second
# placement of release 1.0 the rounds left the scan hops of the delta engine
# under the margin, so the second round was undone and hold ended at +10.8 ps
# at FF, where one hold repair over the whole layout mended them.
set worst_hold [tcl::mathfunc::min {*}[lmap mode $modes {
  tcl::mathfunc::min [worst_slack -min -scene ${mode}_ss] [worst_slack -min -scene ${mode}_ff]
}]]
if {$worst_hold < $hold_margin - 1} {
  puts "eco: hold ends at [format %.1f $worst_hold] ps after the rounds, so every end is repaired again"
  global_route -start_incremental -allow_congestion
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -end_incremental -allow_congestion
  repair_routed 4 $setup_margin $hold_margin $platform/rcx_patterns.rules extract_as_signoff
}
puts "eco: routed repair in [expr {[clock seconds] - $repair_start}] s"

# Pad hold at TT where it falls under the block's margin there
# The repair times SS and FF only, and hold at TT is what is left over from
# them. On R22 sign-off read +23.7 ps at TT against the +25 ps that the
# block keeps, on the input path from plane3_last to the discard register
# of plane 3, where this stage's timing read +25.1 ps (run G20). So each
# end under 27 ps at TT, the block's 25 ps and 2 ps for the difference to
# sign-off, gets a delay cell in front of its pin, which is placed and
# routed, and the stage stops if an end is still under the margin.
set tt_margin 27
foreach mode $modes {
  define_scene ${mode}_tt -mode $mode -liberty $typical_libraries
}
extract_as_signoff
read_mode_constraints
set tt_pins [dict create]
foreach mode $modes {
  foreach path [find_timing_paths -path_delay min -scene ${mode}_tt -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $tt_margin] {
    dict set tt_pins [get_full_name [$path pin]] [$path pin]
  }
}
puts "eco: [dict size $tt_pins] ends under $tt_margin ps of hold at TT: [join [dict keys $tt_pins] {, }]"
if {[dict size $tt_pins] > 0} {
  global_route -start_incremental -allow_congestion
  set index 0
  dict for {pin_name pin} $tt_pins {
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
      -buffer_name tt_hold_$index -net_name tt_hold_net_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/eco_tt_drc.rpt -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
  extract_as_signoff
  read_mode_constraints
  foreach mode $modes {
    set worst [worst_slack -min -scene ${mode}_tt]
    puts [format "eco: hold at TT in mode %s %.1f ps after the pad" $mode $worst]
    if {$worst < $tt_margin - 1} {
      error "eco: hold at TT in mode $mode is [format %.1f $worst] ps after the pad, under [expr {$tt_margin - 1}] ps"
    }
  }
}

# Fill every row
filler_placement {FILLERx* DECAPx*}
check_placement -verbose
global_connect

# Check the routing and read the final slack
drt::check_drc -output_file $build/reports/eco_drc.rpt
set violations [count_drc_markers $build/reports/eco_drc.rpt]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations routing violations left, listed in $build/reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"
extract_as_signoff
read_mode_constraints
report_scenes eco

save_stage 14_eco
