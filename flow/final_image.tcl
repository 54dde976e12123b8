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

# Draw the SRAMs and the routed clock network
# The trunks, trees and regional gates show the clock structure, while the
# signal wiring would cover the whole die.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $view -width 1600 $image_base.png
save_image -area $view -width 640 $image_base.small.png

# Draw all signal and clock wiring on M2 to M7
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $view -width 1600 $image_base.routing.png

# Mark the spare cells over the SRAM outlines
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $view -width 1600 $image_base.spares.png
