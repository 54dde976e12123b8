# ECO layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(IMAGE_DEF)
set image_base $::env(IMAGE_BASE)
set binding_file $::env(IMAGE_BINDING)
set nets_file $::env(IMAGE_NETS)

# Read the abstracts and the ECO's final layout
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

# Read the spares in use and the nets routed again
set used {}
set channel [open $binding_file]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "use"} {
    lappend used [lindex $line 1]
  }
}
close $channel
set channel [open $nets_file]
set nets [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
puts "image: [llength $used] spares in use, [llength $nets] nets routed again"

# Draw the SRAM outlines, the changed nets and the spares in use
# The nets routed again are drawn alone over the SRAMs, with the spares in
# use in a second colour and the free ones in a third.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name spare_* -highlight 2
foreach name $used {
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -area $view -width 1600 $image_base.png
