# ====================================================================
# macros.tcl : D0 macros, with a corridor at the east edge
# ====================================================================

source [file join [file dirname [file dirname [info script]]] macros.tcl]

# On D0's trial route, the path queue and age macros sat flush with the
# core's east edge, and the path ports' and planner's wires that pass
# them along the edge took 39 tracks of a gcell that holds 24. The two
# macros move west by SCHED_EAST_CORRIDOR, and their keep-outs reach
# the core's edge again, so that the corridor carries wires and no
# cells.
set corridor $::env(SCHED_EAST_CORRIDOR)
set shift [expr { round($corridor * $dbu) }]
set core_urx [$core xMax]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x - $shift }] $y
  $inst setPlacementStatus FIRM
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] != $core_urx } {
    continue
  }
  set corners [list [expr { [$box xMin] - $shift }] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block {*}$corners
}

puts [format "  %-24s %9.2f um" "east corridor" $corridor]
