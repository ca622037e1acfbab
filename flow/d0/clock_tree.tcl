# ====================================================================
# clock_tree.tcl : D0 clock tree, spare flops beside their gates first
# ====================================================================

# On D0's placement, legalization in the channel between the age and
# queue macros left the two flops of one spare cluster 37 and 45 um from
# their gate, and their clock stayed 0.012 ns after the trim's window
# (runs/37_d0_layout.rst). Each spare flop farther than
# SCHED_SPARE_FLOP_REACH from its gate is moved beside the gate and
# legalized before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(SCHED_SPARE_FLOP_REACH) * $dbu) }]
set moved 0

foreach gate [$block getInsts] {
  if { ![regexp {^(spare_[0-9]+)_slgcp_1_0$} [$gate getName] -> prefix] } {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set gate_width [[$gate getMaster] getWidth]
  foreach copy {0 1} {
    set flop [$block findInst ${prefix}_sdfrbpq_1_$copy]
    if { $flop == "NULL" } {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    if { abs($flop_x - $gate_x) + abs($flop_y - $gate_y) <= $reach } {
      continue
    }
    set x [expr { $copy == 0 ? $gate_x - [[$flop getMaster] getWidth] : $gate_x + $gate_width }]
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    $flop setLocation $x $gate_y
    $flop setDoNotTouch $held
    incr moved
  }
}

if { $moved > 0 } {
  detailed_placement
}
puts "Spare flops moved beside their gates: $moved"

source [file join [file dirname [file dirname [info script]]] clock_tree.tcl]
