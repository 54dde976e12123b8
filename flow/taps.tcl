# Well taps

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan

# Cut rows two microns clear of every SRAM, tap each row piece at its ends
# and every 25 um, so no cell lies over 30 um from a tap
set macro_halo 2.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_taps
