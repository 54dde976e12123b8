# Final layout

source [file join [file dirname [info script]] common.tcl]
set stage $::env(FINAL_STAGE)

# Write the routed database as the final DEF
# Sign-off and the GDS merge read this file, so it is written from the
# database of the last stage and never edited.
if {![file exists [stage_file $stage odb]]} {
  error "final: missing database [stage_file $stage odb]"
}
read_db [stage_file $stage odb]
check_spares $stage
write_def $build/final.def
puts "final: wrote $build/final.def from [stage_file $stage odb]"
