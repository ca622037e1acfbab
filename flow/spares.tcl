# ====================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_w row_h
set core [$block getCoreArea]
set reach [expr { 97.0 * $dbu }]

# Contents of one cluster. Ties are added per eight inputs.
set recipe {
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_inv_1      2
  sg13g2_mux2_1     2
  sg13g2_xor2_1     1
  sg13g2_and2_1     1
  sg13g2_or2_1      1
  sg13g2_a21oi_1    1
  sg13g2_sdfrbpq_1  2
}

# ------------------------------------------------------------------
# Cluster count from the spare share of the cell area
# ------------------------------------------------------------------
proc master_area { name } {
  lassign [master_size $name] width height
  return [expr { $width * $height }]
}

set cluster_area 0.0
set tied_inputs 0
foreach { cell count } $recipe {
  set cluster_area [expr { $cluster_area + $count * [master_area $cell] }]
  set master [$db findMaster $cell]
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL"
         && [lsearch {CLK SCD SCE RESET_B} [$mterm getName]] < 0 } {
      incr tied_inputs $count
    }
  }
}
set tie_count [expr { ($tied_inputs + 7) / 8 + 1 }]
set cluster_area [expr { $cluster_area + $tie_count * [master_area sg13g2_tielo] }]

# Spare clock gate of B0
set spare_gates [expr { [info exists ::env(SCHED_SPARE_GATES)] && $::env(SCHED_SPARE_GATES) == 1 }]
set gate_cell sg13g2_slgcp_1
if { $spare_gates } {
  set cluster_area [expr { $cluster_area + [master_area $gate_cell] }]
}

set cell_area 0.0
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  lappend cells $inst
  if { [is_scan_flop $inst] } {
    lappend flops $inst
  }
}
set target [expr { int(ceil($::env(SCHED_SPARE_SHARE) * $cell_area / $cluster_area)) }]

# ------------------------------------------------------------------
# Free space: the core less macros and placement blockages
# ------------------------------------------------------------------
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::spare_flops $flops
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_free { x y } {
  lassign $::spare_core x1 y1 x2 y2
  if { $x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2 } {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      return 0
    }
  }
  return 1
}

# Moves a point out of the keep-outs onto the nearest free edge
proc free_point { x y limit } {
  if { [is_free $x $y] } {
    return [list $x $y]
  }
  set step [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set best {}
  set best_distance $limit
  foreach box $::spare_blocked {
    lassign $box x1 y1 x2 y2
    if { !($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2) } {
      continue
    }
    foreach candidate [list [list [expr { $x1 - $step }] $y] [list [expr { $x2 + $step }] $y] \
                         [list $x [expr { $y1 - $step }]] [list $x [expr { $y2 + $step }]]] {
      lassign $candidate cx cy
      set distance [expr { hypot($cx - $x, $cy - $y) }]
      if { $distance < $best_distance && [is_free $cx $cy] } {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

set ::spare_blocked $blocked
# ------------------------------------------------------------------
# Extra clusters beside the logic of the planned A1 changes
# ------------------------------------------------------------------
proc centroid { instances } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $instances {
    lassign [inst_center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $instances]
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

set anchors {}
foreach { unit pattern } {
  *u_planner* {*max_el_step*|*.step_el*|*.step_az*}
  *u_regs*    {*int_status*|*int_enable*|*.irq*}
} {
  set unit_flops {}
  set named_flops {}
  foreach inst $flops {
    set name [$inst getName]
    if { ![string match $unit $name] } {
      continue
    }
    lappend unit_flops $inst
    foreach word [split $pattern |] {
      if { [string match -nocase $word $name] } {
        lappend named_flops $inst
        break
      }
    }
  }
  if { [llength $named_flops] > 0 } {
    lappend anchors [free_point {*}[centroid $named_flops] [expr { 200 * $dbu }]]
    puts "Spare cluster beside [llength $named_flops] flops of $unit matching $pattern"
  } elseif { [llength $unit_flops] > 0 } {
    lappend anchors [free_point {*}[centroid $unit_flops] [expr { 200 * $dbu }]]
    utl::warn FLW 50 "No flop of $unit matches $pattern: its extra spare cluster sits at its centroid."
  } else {
    utl::warn FLW 51 "No flop found in $unit for its extra spare cluster."
  }
}

# ------------------------------------------------------------------
# Cluster sites that reach all free rows
# ------------------------------------------------------------------
# Sites sit on a hexagonal lattice spaced sqrt(3) times the reach, so
# that open areas are just covered. Points that fall on a macro move to
# its nearest free edge. Bins still out of reach get a site, farthest
# first, sites that no bin needs are dropped, and of nine lattice
# offsets the one with the fewest sites is kept. The free core is
# counted in 10 um bins.
set bin [expr { 10 * $dbu }]
set bin_reach [expr { $reach - 0.71 * $bin }]

# Every free bin counts, not only those that hold cells now, because
# repair and the clock tree add cells wherever there is room.
lassign $::spare_core core_x1 core_y1 core_x2 core_y2
set points {}
for { set y [expr { $core_y1 + $bin / 2 }] } { $y < $core_y2 } { incr y $bin } {
  for { set x [expr { $core_x1 + $bin / 2 }] } { $x < $core_x2 } { incr x $bin } {
    if { [is_free $x $y] } {
      lappend points [list $x $y]
    }
  }
}

proc nearest_distances { points sites } {
  set distances {}
  foreach point $points {
    lassign $point x y
    set best 1e30
    foreach site $sites {
      set distance [expr { hypot([lindex $site 0] - $x, [lindex $site 1] - $y) }]
      if { $distance < $best } {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}

# adds a site at the point farthest from all sites
proc add_farthest { points sites_name distances_name } {
  upvar $sites_name sites $distances_name distances
  set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
  lassign [lindex $points $far] sx sy
  lappend sites [list $sx $sy]
  set index 0
  foreach point $points {
    set distance [expr { hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) }]
    if { $distance < [lindex $distances $index] } {
      lset distances $index $distance
    }
    incr index
  }
}

proc lattice_sites { anchors points spacing offset_x offset_y reach } {
  lassign $::spare_core x1 y1 x2 y2
  set sites $anchors
  set row 0
  for { set y [expr { $y1 + $offset_y }] } { $y < $y2 } { set y [expr { $y + $spacing * 0.866 }] } {
    set shift [expr { $row % 2 ? $spacing / 2 : 0 }]
    for { set x [expr { $x1 + $offset_x + $shift }] } { $x < $x2 } { set x [expr { $x + $spacing }] } {
      set point [free_point [expr { round($x) }] [expr { round($y) }] [expr { 0.6 * $spacing }]]
      if { $point == {} } {
        continue
      }
      set crowded 0
      foreach site $sites {
        if { hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) < $spacing / 2 } {
          set crowded 1
          break
        }
      }
      if { !$crowded } {
        lappend sites $point
      }
    }
    incr row
  }

  set distances [nearest_distances $points $sites]
  while { [tcl::mathfunc::max {*}$distances] > $reach } {
    add_farthest $points sites distances
  }

  # drop sites whose every point is within reach of another site
  set counts {}
  array set near {}
  foreach point $points {
    lassign $point x y
    set count 0
    set index 0
    foreach site $sites {
      if { hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach } {
        incr count
        lappend near($index) [llength $counts]
      }
      incr index
    }
    lappend counts $count
  }
  set kept {}
  set index 0
  foreach site $sites {
    set needed [expr { $index < [llength $anchors] || ![info exists near($index)] }]
    if { !$needed } {
      foreach point_index $near($index) {
        if { [lindex $counts $point_index] < 2 } {
          set needed 1
          break
        }
      }
    }
    if { $needed } {
      lappend kept $site
    } else {
      foreach point_index $near($index) {
        lset counts $point_index [expr { [lindex $counts $point_index] - 1 }]
      }
    }
    incr index
  }
  return $kept
}

set spacing [expr { sqrt(3.0) * $bin_reach }]
set sites {}
foreach offset_x {0 0.25 0.5} {
  foreach offset_y {0 0.25 0.5} {
    set trial [lattice_sites $anchors $points $spacing [expr { $offset_x * $spacing }] \
      [expr { $offset_y * $spacing }] $bin_reach]
    if { $sites == {} || [llength $trial] < [llength $sites] } {
      set sites $trial
    }
  }
}

# short of the count, the bins farthest from any site get one
set distances [nearest_distances $points $sites]
while { [llength $sites] < $target } {
  add_farthest $points sites distances
}
set far_distance [expr { [tcl::mathfunc::max {*}$distances] + 0.71 * $bin }]

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
proc nearest_flop_clock { x y } {
  set best ""
  set best_distance 1e30
  foreach inst $::spare_flops {
    lassign [inst_center $inst] fx fy
    set distance [expr { hypot($fx - $x, $fy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $inst
    }
  }
  return [clock_root [$best findITerm CLK]]
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set scan_enable [$block findNet scan_en]
if { $spare_gates } {
  set scan_mode_port [$block findBTerm scan_mode]
  if { $scan_mode_port == "NULL" || [$scan_mode_port getNet] == "NULL" } {
    utl::error FLW 52 "Port scan_mode has no net for the spare clock gates."
  }
  set scan_mode [$scan_mode_port getNet]
}
set cluster 0
set gated_flops 0
set domains [dict create]
foreach site $sites {
  lassign $site cx cy
  set prefix [format "spare_%03d" $cluster]
  set clock [nearest_flop_clock $cx $cy]
  if { $clock == "" } {
    set clock clk_core
  }
  dict incr domains $clock
  set clock_net [[$block findBTerm $clock] getNet]

  set high_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  set high_net [new_net ${prefix}_high]
  [$high_tie findITerm L_HI] connect $high_net
  set members [list $high_tie]
  set tie_nets [list $high_net]
  set low_net ""
  set low_loads 8
  set low_count 0

  # The gate's enable is scan_en, low in operation, rather than a tie.
  # The sign-off's timer passes no clock through a gate whose enable is
  # a constant, whatever its test input, so a tied gate would leave its
  # flops unclocked in both modes. An ECO moves the enable in metal to
  # the cluster's tie high or to logic of its own.
  set flop_clock $clock_net
  set gate_members {}
  if { $spare_gates } {
    set gate [odb::dbInst_create $block [$db findMaster $gate_cell] \
      ${prefix}_[string range $gate_cell 7 end]_0]
    [$gate findITerm GATE] connect $scan_enable
    [$gate findITerm SCE] connect $scan_mode
    [$gate findITerm CLK] connect $clock_net
    set flop_clock [new_net ${prefix}_gated_clock]
    [$gate findITerm GCLK] connect $flop_clock
    set gate_members [list $gate]
  }

  foreach { cell count } $recipe {
    set master [$db findMaster $cell]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master ${prefix}_[string range $cell 7 end]_$copy]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            $iterm connect $flop_clock
            incr gated_flops $spare_gates
          }
          SCE { $iterm connect $scan_enable }
          RESET_B { $iterm connect $high_net }
          SCD {}
          default {
            if { $low_loads == 8 } {
              set low_tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] \
                ${prefix}_tielo_$low_count]
              set low_net [new_net ${prefix}_low_$low_count]
              [$low_tie findITerm L_LO] connect $low_net
              lappend tie_nets $low_net
              lappend members $low_tie
              set low_loads 0
              incr low_count
            }
            $iterm connect $low_net
            incr low_loads
          }
        }
      }
    }
  }
  set members [concat $members $gate_members]
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # two rows of cells centred on the site
  set row_width 0
  foreach inst $members {
    incr row_width [[$inst getMaster] getWidth]
  }
  set row_width [expr { $row_width / 2 }]
  set site_dbu [expr { round($site_w * $dbu) }]
  set row_dbu [expr { round($row_h * $dbu) }]
  set base_y [expr { [$core yMin] + (($cy - [$core yMin]) / $row_dbu) * $row_dbu }]
  set start_x [expr { [$core xMin] + (($cx - $row_width / 2 - [$core xMin]) / $site_dbu) * $site_dbu }]
  set x $start_x
  set y $base_y
  foreach inst $members {
    if { $x - $start_x >= $row_width && $y == $base_y } {
      set x $start_x
      set y [expr { $base_y + $row_dbu }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { ![is_scan_flop $inst] && [$inst findITerm GCLK] == "NULL" } {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}

puts [format "Spare clusters: %d (%d for %.0f%% of %.0f um2, %.1f um2 each)" \
  $cluster $target [expr { 100 * $::env(SCHED_SPARE_SHARE) }] $cell_area $cluster_area]
puts [format "  farthest cell from a cluster site: under %.1f um" [expr { $far_distance / $dbu }]]
foreach { clock count } $domains {
  puts "  clusters on $clock: $count"
}
if { $spare_gates } {
  puts "  spare flops behind a spare clock gate of their own domain: $gated_flops"
}
