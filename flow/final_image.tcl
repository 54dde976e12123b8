# Final layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(IMAGE_DEF)
set image_base $::env(IMAGE_BASE)

# Read the abstracts and the final layout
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

# Draw cells, SRAMs and the wires on M6 and M7
# These carry the clock trunks and the rows read across the SRAMs, while the
# lower layers and the power mesh would cover the whole die.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $view -width 1600 $image_base.png
save_image -area $view -width 640 $image_base.small.png
