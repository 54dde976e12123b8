# Spare cells

source $flow_dir/spare_sites.tcl
source $flow_dir/trunk_points.tcl

# Size the spare budget
# The spares take about 1.5% of the routed standard-cell area of release 1.1
# (13,572 um2), so 200 um2, the lane channel clusters included.
set spare_area 200.0
set plan_reach 18.0
set check_reach 22.0
set bin_size 2.5
set candidate_step 2.5
set cluster_spacing 8.0

proc master_of {name} {
  set master [[ord::get_db] findMaster $name$::spare_suffix]
  if {$master eq "NULL"} {
    error "spares: no master $name$::spare_suffix"
  }
  return $master
}

proc rows_area {rows} {
  set area 0.0
  foreach row $rows {
    foreach {role name} $row {
      set master [master_of $name]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc rows_width {rows} {
  set widest 0.0
  foreach row $rows {
    set width 0.0
    foreach {role name} $row {
      set width [expr {$width + [microns [[master_of $name] getWidth]]}]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Find the keep-outs
set srams [spare_srams]
set bands [spare_pin_bands $srams]
set channels [spare_lane_channels $srams]
set blocked {}
foreach sram $srams {
  lassign [lindex $sram 2] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $spare_sram_halo}] [expr {$y0 - $spare_sram_halo}] \
    [expr {$x1 + $spare_sram_halo}] [expr {$y1 + $spare_sram_halo}]]
}
lappend blocked {*}$bands
dict for {clock trunk} $trunks {
  foreach {node parent x y} [concat [dict get $trunk nodes] [dict get $trunk taps]] {
    lappend blocked [list [expr {$x - $spare_trunk_keepout}] [expr {$y - $spare_trunk_keepout}] \
      [expr {$x + $spare_trunk_keepout}] [expr {$y + $spare_trunk_keepout}]]
  }
}
puts "spares: [llength $srams] SRAMs, [llength $bands] pin-edge bands, [llength $channels] lane channels"
if {[llength $channels] != 4} {
  error "spares: [llength $channels] lane channels found, 4 expected"
}

# Count the clusters
set full_area [rows_area $spare_full_rows]
set channel_area [rows_area $spare_channel_rows]
set full_count [expr {int(round(($spare_area - [llength $channels] * $channel_area) / $full_area))}]
puts [format "spares: %d full clusters of %.3f um2 and %d lane channel clusters of %.3f um2, %.1f um2 in all" \
  $full_count $full_area [llength $channels] $channel_area \
  [expr {$full_count * $full_area + [llength $channels] * $channel_area}]]

# Bin the registers outside the lane channels
# Global placement leaves a few registers on the SRAMs or in the narrow gaps
# between them, where no cell stays once legalized. They are left out here,
# and the cell report judges every register where it finally stands.
set core [spare_box [[block] getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set register_bins [dict create]
set register_count 0
set channel_registers 0
set gaps [lmap sram $srams {
  lassign [lindex $sram 2] x0 y0 x1 y1
  list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]
}]
set on_srams 0
foreach register [spare_registers] {
  lassign $register name x y
  set on_sram 0
  foreach box $gaps {
    if {[spare_inside $x $y $box]} {
      set on_sram 1
    }
  }
  if {$on_sram} {
    incr on_srams
    continue
  }
  set in_channel 0
  foreach channel $channels {
    if {[spare_inside $x $y $channel]} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    incr channel_registers
    continue
  }
  set bin [list [expr {int(($x - $core_x0) / $bin_size)}] [expr {int(($y - $core_y0) / $bin_size)}]]
  dict incr register_bins $bin
  incr register_count
}
puts "spares: $register_count registers in [dict size $register_bins] bins, $channel_registers in the lane channels, $on_srams on SRAMs or in the gaps between them"

# List the free cluster sites
# A site is the centre of a cluster's two rows, on a grid, with the whole
# cluster inside the core and clear of every keep-out. Each site lists the
# register bins whose centres lie within the planning reach, which leaves
# room for the bin size, the cluster's own extent and later legalization.
set half_width [expr {[rows_width $spare_full_rows] / 2 + 0.5}]
set half_height 0.6
set bin_reach [expr {int(ceil($plan_reach / $bin_size))}]
set sites {}
for {set x [expr {$core_x0 + $candidate_step / 2}]} {$x < $core_x1} {set x [expr {$x + $candidate_step}]} {
  for {set y [expr {$core_y0 + $candidate_step / 2}]} {$y < $core_y1} {set y [expr {$y + $candidate_step}]} {
    set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
    if {[lindex $box 0] < $core_x0 || [lindex $box 1] < $core_y0 || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} {
      continue
    }
    set free 1
    foreach other $blocked {
      if {[spare_overlaps $box $other]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set i0 [expr {int(($x - $core_x0) / $bin_size)}]
    set j0 [expr {int(($y - $core_y0) / $bin_size)}]
    set reached {}
    for {set i [expr {$i0 - $bin_reach}]} {$i <= $i0 + $bin_reach} {incr i} {
      for {set j [expr {$j0 - $bin_reach}]} {$j <= $j0 + $bin_reach} {incr j} {
        if {![dict exists $register_bins [list $i $j]]} {
          continue
        }
        set bin_x [expr {$core_x0 + ($i + 0.5) * $bin_size}]
        set bin_y [expr {$core_y0 + ($j + 0.5) * $bin_size}]
        if {abs($bin_x - $x) + abs($bin_y - $y) <= $plan_reach} {
          lappend reached [list $i $j]
        }
      }
    }
    lappend sites [list $x $y $reached]
  }
}
puts "spares: [llength $sites] free cluster sites"

# Choose the sites
# Sites are taken one at a time, each where it reaches the most registers.
# A register bin that no chosen site reaches yet counts whole, and one that
# n sites reach counts 1/(n+1) of its registers, so the first sites reach
# every register and the rest go where registers are dense. No two sites
# stand within the cluster spacing.
set cover [dict create]
set chosen {}
set unreached $register_count
for {set pick 0} {$pick < $full_count} {incr pick} {
  set best ""
  set best_score -1.0
  set index 0
  foreach site $sites {
    lassign $site x y reached
    set score 0.0
    set fresh 0
    foreach bin $reached {
      set count [dict get $register_bins $bin]
      set times [expr {[dict exists $cover $bin] ? [dict get $cover $bin] : 0}]
      if {$times == 0} {
        incr fresh $count
      }
      set score [expr {$score + double($count) / ($times + 1)}]
    }
    if {$unreached > 0} {
      set score [expr {$fresh * 1000.0 + $score}]
    }
    if {$score > $best_score} {
      set best $index
      set best_score $score
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site is left for cluster $pick"
  }
  lassign [lindex $sites $best] x y reached
  foreach bin $reached {
    if {![dict exists $cover $bin]} {
      incr unreached [expr {-[dict get $register_bins $bin]}]
    }
    dict incr cover $bin
  }
  lappend chosen [list $x $y]
  set sites [lmap site $sites {
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $cluster_spacing} continue
    set site
  }]
}
# Check the registers that no site reaches within the planning reach
# A few stand in the narrow gaps between SRAMs, where no cluster fits. Each
# must still lie within the reach limit, less what legalization may move.
set far 0
dict for {bin count} $register_bins {
  if {[dict exists $cover $bin]} {
    continue
  }
  set bin_x [expr {$core_x0 + ([lindex $bin 0] + 0.5) * $bin_size}]
  set bin_y [expr {$core_y0 + ([lindex $bin 1] + 0.5) * $bin_size}]
  set nearest [tcl::mathfunc::min {*}[lmap site $chosen {expr {abs([lindex $site 0] - $bin_x) + abs([lindex $site 1] - $bin_y)}}]]
  puts [format "spares: %d registers near %.1f %.1f lie %.1f um from the nearest site" $count $bin_x $bin_y $nearest]
  if {$nearest > $check_reach} {
    incr far $count
  }
}
if {$far > 0} {
  error "spares: $far registers lie more than $check_reach um from the nearest site"
}
puts "spares: [expr {$register_count - $unreached}] registers within $plan_reach um of a site, $unreached more within $check_reach um"

# Put a small cluster halfway up each lane channel
set channel_sites {}
foreach channel [lsort -real -index 0 [lsort -real -index 1 $channels]] {
  lassign $channel x0 y0 x1 y1
  lappend channel_sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Create the cells of a cluster
# The rows start on the site grid at the cluster's west end. Every input is
# tied low through the cluster's tie cell, outputs are left open, and the
# gates and tie are kept from repair. The flop is left free for the tree
# builder, clocked from the clk_core port net so that it hangs on a leaf of
# the free-running tree, and enabled for shift by scan_en. Its scan input
# is joined when the chains are stitched.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set clock_net [[[block] findBTerm clk_core] getNet]
set enable_net [[[block] findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spares: clk_core or scan_en has no net"
}

proc create_cluster {name rows x y} {
  set core_x [[[block] getCoreArea] xMin]
  set core_y [[[block] getCoreArea] yMin]
  set width [dbu [rows_width $rows]]
  set start_x [expr {$core_x + (([dbu $x] - $width / 2 - $core_x) / $::site_width) * $::site_width}]
  set row_y [expr {$core_y + (([dbu $y] - $core_y) / $::row_height) * $::row_height}]
  set low [odb::dbNet_create [block] ${name}_low]
  set cells 0
  foreach row $rows {
    set cell_x $start_x
    foreach {role master_name} $row {
      set master [master_of $master_name]
      set inst [odb::dbInst_create [block] $master ${name}_$role]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr cells
      if {$role eq "tie"} {
        [$inst findITerm L] connect $low
      } elseif {$role eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $::clock_net
        [$inst findITerm SE] connect $::enable_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    set row_y [expr {$row_y + $::row_height}]
  }
  $low setDoNotTouch 1
  return $cells
}

set created 0
set number 0
foreach site [lsort -real -index 0 [lsort -real -index 1 $chosen]] {
  lassign $site x y
  incr created [create_cluster [format spare_full%03d $number] $spare_full_rows $x $y]
  incr number
}
set number 0
foreach site $channel_sites {
  lassign $site x y
  incr created [create_cluster [format spare_lane%d $number] $spare_channel_rows $x $y]
  incr number
}
puts "spares: $created cells in [llength $chosen] full and [llength $channel_sites] lane channel clusters"

# Join the spares to the supplies
global_connect
