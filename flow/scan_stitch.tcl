# ====================================================================
# scan_stitch.tcl : twelve scan chains stitched by location
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 11
set apb_chain 11

# ------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root != "clk_core" && $root != "clk_apb" } {
    utl::error FLW 60 "Flop [$inst getName] is clocked from '$root', not clk_core or clk_apb."
  }
  dict set domain $inst $root
  lappend flops $inst
}

# Driver of a data pin, seen through buffers
proc data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind != "pin" } {
      return ""
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if { [string match *buf* [[$inst getMaster] getName]] && [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------
# A first stage takes its D from a flop of the other clock, or from a
# high tie as in a reset synchronizer. It is kept directly ahead of
# its second stage so that no chain ends on it and its output reaches
# no other flop.
set follower [dict create]
set first_stages {}
foreach inst $flops {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  set source [data_source [$inst findITerm D]]
  if { $source == "" } {
    continue
  }
  set crossing [expr { [dict exists $domain $source]
                       && [dict get $domain $source] != [dict get $domain $inst] }]
  set tied [string match *tiehi* [[$source getMaster] getName]]
  if { !$crossing && !$tied } {
    continue
  }
  lappend first_stages $inst
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net == "NULL" } {
    continue
  }
  foreach load [$q_net getITerms] {
    set next [$load getInst]
    if { [[$load getMTerm] getName] == "D" && [dict exists $domain $next]
         && [dict get $domain $next] == [dict get $domain $inst] } {
      dict set follower $inst $next
      break
    }
  }
}

set units {}
set paired [dict create]
foreach inst $first_stages {
  if { [dict exists $follower $inst] } {
    dict set paired [dict get $follower $inst] 1
  }
}
foreach inst $flops {
  if { [dict exists $paired $inst] } {
    continue
  }
  if { [dict exists $follower $inst] } {
    lappend units [list $inst [dict get $follower $inst]]
  } else {
    lappend units [list $inst]
  }
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------
proc port_point { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Core flops run up and down strips 100 um wide from west to east, and
# the run is cut into chains of equal length.
set strip [expr { 100 * $dbu }]
set keyed {}
set apb_units {}
foreach unit $units {
  if { [dict get $domain [lindex $unit 0]] == "clk_apb" } {
    lappend apb_units $unit
    continue
  }
  lassign [inst_center [lindex $unit 0]] x y
  set column [expr { $x / $strip }]
  lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $unit]
}
set core_order {}
foreach item [lsort -integer -index 1 $keyed] {
  lappend core_order $item
}
set core_order [lmap item [lsort -integer -index 0 $core_order] { lindex $item 2 }]

set core_flop_count 0
foreach unit $core_order {
  incr core_flop_count [llength $unit]
}
set chains {}
set chain {}
set count 0
set chain_index 0
foreach unit $core_order {
  set limit [expr { round(double($core_flop_count) * ($chain_index + 1) / $core_chains) }]
  if { $count >= $limit && $chain_index < $core_chains - 1 } {
    lappend chains $chain
    set chain {}
    incr chain_index
  }
  lappend chain $unit
  incr count [llength $unit]
}
lappend chains $chain

# APB flops in nearest-neighbour order from their scan input
lassign [port_point "scan_in\[$apb_chain\]"] x y
set remaining $apb_units
set chain {}
while { [llength $remaining] > 0 } {
  set best 0
  set best_distance 1e30
  set index 0
  foreach unit $remaining {
    lassign [inst_center [lindex $unit 0]] ux uy
    set distance [expr { hypot($ux - $x, $uy - $y) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set unit [lindex $remaining $best]
  lappend chain $unit
  set remaining [lreplace $remaining $best $best]
  lassign [inst_center [lindex $unit end]] x y
}
lappend chains $chain

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
proc drop_driver { iterm } {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach other [$inst getITerms] {
    if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
      return
    }
  }
  set inputs {}
  foreach other [$inst getITerms] {
    if { [$other isInputSignal] && [$other getNet] != "NULL" } {
      lappend inputs [$other getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    lassign [net_driver $net] kind driver
    if { $loads == 0 && [llength [$net getBTerms]] == 0 && $kind == "pin" } {
      drop_driver $driver
    }
    if { $loads == 0 && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# An unpaired first stage never closes a chain.
set chains [lmap chain $chains {
  set last [lindex $chain end]
  if { [llength $last] == 1 && [lsearch -exact $first_stages [lindex $last 0]] >= 0 } {
    set chain [linsert [lrange $chain 0 end-1] 0 $last]
  }
  set chain
}]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set members [concat {*}$chain]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q_pin [$inst findITerm Q]
    set previous [$q_pin getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_${index}_$position"]
      $q_pin connect $previous
    }
    puts $report "$index $position [dict get $domain $inst] [$inst getName]"
    incr position
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      drop_driver $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $members end]
  $buffer setLocation [[$last getBBox] xMax] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  set first [lindex $members 0]
  puts [format "  chain %d  %-9s %4d flops  %s ... %s" $index [dict get $domain $first] \
    [llength $members] [$first getName] [$last getName]]
  incr index
}
foreach inst $first_stages {
  set next [expr { [dict exists $follower $inst] ? [[dict get $follower $inst] getName] : "none" }]
  puts $report "first_stage [$inst getName] followed_by $next"
}
close $report
puts "Scan chains: $index stitched, [llength $first_stages] synchronizer first stages\
  kept ahead of their second stage"
