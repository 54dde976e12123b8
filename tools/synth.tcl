# Barbet-HDC synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Read slow-corner cells in three thresholds, SRAM views last
set cell_groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the cells that layout cannot take
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and
# the kit's smallest drives crowd pin access.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Hold SLVT well below 28% of the cells
# Each SLVT cell is priced 4% larger than its RVT twin. Raising the price
# lowers the share: 0 gave 11.9% on this design, 0.3 gave 2.7%.
set_layout_estimate -figures {leak_price 0.04}

# Keep every register as written, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

set_thread_count $::env(SYNTH_THREADS)

# Read the design and its constraints
# The constraints read sign-off's port budget procedures, so its folder is opened.
read_rtl -top $top {*}$argv
set read_dirs {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend read_dirs -read_dir $dir
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc {*}$read_dirs $sdc
}

# Keep every instantiated clock gate, including those held enabled
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_stat.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist $out/synth.v

# Count cells by kind and threshold
set counts [dict create cells 0 logic 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  dict incr counts cells
  switch -glob $master {
    BUF* - HB* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    default { dict incr counts logic }
  }
  switch -glob $master {
    ICG* { dict incr counts clock_gates }
    DFF* - SDF* - DHL* - DLL* { dict incr counts registers }
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set summary [open $out/synth_cells.txt w]
dict for {kind count} $counts {
  puts $summary [format "%-12s %8d" $kind $count]
}
puts $summary [format "%-12s %8.1f" cell_um2 $cell_area]
puts $summary [format "%-12s %8.1f" macro_um2 $macro_area]
puts $summary [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $summary
