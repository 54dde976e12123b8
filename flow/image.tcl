# Layout pictures

set platform $::env(PLATFORM_DIR)
set def_file $::env(IMAGE_DEF)
set image_base $::env(IMAGE_BASE)

# Read the abstracts and the saved layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $def_file
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set view [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Draw cells, SRAMs and pins without wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -area $view -width 1600 $image_base.png

# Draw a small copy for the documents
save_image -area $view -width 640 $image_base.small.png

# Draw the cell density over the same view
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $view -width 1600 $image_base.density.png
save_image -area $view -width 640 $image_base.density.small.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Route globally under the rule script's layers and draw the congestion
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] route_rules.tcl]
set_thread_count $::env(FLOW_THREADS)
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $view -width 1600 $image_base.congestion.png
save_image -area $view -width 640 $image_base.congestion.small.png
