# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 5_global

# Add the spare cells, so that their flops join the chains
source $flow_dir/spares.tcl

# Find the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set through [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set input [$cell findITerm $through]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock
# Chains 0 to 14 hold the clk_core flops and chain 15 the clk_axi flops, so
# that no chain mixes clocks.
set core_chains 15
set axi_chain 15
set core_flops {}
set axi_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk_core { lappend core_flops $inst }
    clk_axi { lappend axi_flops $inst }
    default { error "scan: [$inst getName] is clocked by neither clk_core nor clk_axi" }
  }
}
puts "scan: [llength $core_flops] clk_core and [llength $axi_flops] clk_axi scan flops"

proc location {inst} {
  return [$inst getLocation]
}

# Order a chain's flops up its west half and down its east half, so that it
# starts and ends near the south edge, where the scan pins are
proc order_chain {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Cut the clk_core flops into stripes of equal count from west to east
# The stripes are cut on the flops of the design, and each spare flop joins
# the chain of the nearest one, so that the spares lengthen no chain's share
# of the design.
set design_flops {}
set spare_flops {}
foreach inst $core_flops {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend design_flops $inst
  }
}
set by_x [lsort -integer -index 1 [lmap inst $design_flops {list $inst {*}[location $inst]}]]
set stripes {}
set per_chain [expr {double([llength $by_x]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend stripes [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
}
foreach name $spare_flops {
  set spare [[block] findInst $name]
  lassign [location $spare] x y
  set nearest ""
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach flop [lindex $stripes $chain] {
      lassign [location $flop] flop_x flop_y
      set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set nearest_chain $chain
      }
    }
  }
  lset stripes $nearest_chain [concat [lindex $stripes $nearest_chain] [list $spare]]
}
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [order_chain [lindex $stripes $chain]]
}
dict set chains $axi_chain [order_chain $axi_flops]

# Join the ports to a net of their own
proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $port connect $net
  }
  return $net
}

# Free a scan output from the tie and buffers that hold it low before
# stitching, removing each once nothing else reads it
proc free_scan_output {name} {
  set port [[block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] <= 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      set input_net NULL
    } elseif {[string match BUF* $master]} {
      set input_net [[$cell findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out
dict for {chain flops} $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_chain${chain}_[$flop getName]_QN"]
      $output connect $net
    }
  }
  set out_name "scan_out\[$chain\]"
  free_scan_output $out_name
  [[block] findBTerm $out_name] connect $net
  set spares [llength [lsearch -all -glob [lmap flop $flops {$flop getName}] spare_*]]
  puts "scan: chain $chain holds [llength $flops] flops, $spares of them spare"
}

check_placed_design 0
write_spare_plan $build/spares.plan
save_stage 6_stitch
