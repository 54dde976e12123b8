# Router hooks for the layout scripts

# Hold nets to a range of routing layers
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Route in detail with some nets first
# The router takes the nets named first and lets them give way last.
proc route_nets_first {nets args} {
  detailed_route -first_nets $nets {*}$args
}

# Repair setup and hold on a routed layout
# The router's own command repairs, routes and extracts in rounds, and undoes
# a round that makes timing worse. Its extractions go through the Tcl command
# extract_parasitics, which for the length of the repair also runs the given
# command after them, so that every round times the parasitics that sign-off
# reads. The router's own extraction stays, because the repair reads its
# check of the nets. Hold repair pads only the ends that miss the margin: by
# default it keeps slack in hand at every end, and on the routing with the M6
# cut over the SRAM pin edges it padded about 1,100 ends that already met
# 17 ps up to 25 ps (1,320 buffers in run R18, 112 in run R19).
proc repair_routed {rounds setup_margin hold_margin rules extract_command} {
  rename ::extract_parasitics ::router_extract_parasitics
  proc ::extract_parasitics {args} "router_extract_parasitics {*}\$args; uplevel #0 [list $extract_command]"
  try {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
      -extract_args [list -ext_model_file $rules -exact] -repair_args {-skip_pin_swap} \
      -hold_args {-hold_missed_only}
  } finally {
    rename ::extract_parasitics {}
    rename ::router_extract_parasitics ::extract_parasitics
  }
}

# Route the nets that have no wire in a metal-only ECO
# The router's own antenna cure may add repeaters, so it is held to metal
# bridges here, because such an ECO adds no cell. The route runs without
# timing: with it, the router moves a net at its limit of slew or load to
# higher layers than set_net_routing gives (DRT-9927, DRT-9860), which the
# frozen layers forbid. The ECO's timing stage checks slew and load instead.
proc route_eco_nets {report} {
  detailed_route -output_drc $report -bridge_antennas -no_timing -verbose 1
}

# Estimate clock wires with the values of given layers
# The router's default estimate model (forecast) takes no set_wire_rc -clock
# values: on the clock tree of R14 no arrival moved when they changed. Its
# OpenROAD model does take them. Against the routed and extracted tree of
# R14 at SS, the default estimate put the tap inputs 22 to 46 ps late, the
# farthest taps latest, and the OpenROAD model with the values of M6 and M7
# 9 to 15 ps late, evenly. The default comes back with the second proc.
proc estimate_clock_wires_as {layers} {
  set_estimate_model openroad
  set_wire_rc -clock -layers $layers
}
proc estimate_clock_wires_default {} {
  set_estimate_model forecast
}
