# ====================================================================
# clamp.tcl : elevation clamp halved after a reversal
# ====================================================================

# A second run would take the new gates for loads of the clamp.
if { [[ord::get_db_block] findNet eco_clamp_limit_0] != "NULL" } {
  utl::error ECO 30 "The clamp change is in this database already."
}

# ==================================================================
# Nets of the A0 planner
# ==================================================================
# Whether an input feeds nothing but the scan chain, through buffers
proc clamp_scan_only { iterm } {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    return 1
  }
  set inst [$iterm getInst]
  if { ![string match buf_* [eco::cell $inst]] } {
    return 0
  }
  foreach load [[eco::pin_net $inst X] getITerms] {
    if { [$load isInputSignal] && ![clamp_scan_only $load] } {
      return 0
    }
  }
  return 1
}

# Every load of MAX_EL_STEP but the scan chain belongs to the clamp
# compare of the four window rows.
foreach bit {0 1 2} {
  set limit_flop($bit) [eco::register "u_planner.max_el_step_used\[$bit\]"]
  set max_step($bit) [eco::pin_net $limit_flop($bit) Q]
  set compare($bit) {}
  foreach iterm [$max_step($bit) getITerms] {
    if { [$iterm isInputSignal] && ![clamp_scan_only $iterm] } {
      lappend compare($bit) $iterm
    }
  }
  if { [llength $compare($bit)] == 0 } {
    utl::error ECO 31 "MAX_EL_STEP bit $bit has no load outside the scan chain."
  }
  puts "ECO clamp: MAX_EL_STEP bit $bit loads [llength $compare($bit)] pins of the compare"
}

foreach bit {0 1 2 3} {
  set step_flop($bit) [eco::register "u_planner.step_el\[$bit\]"]
  set step($bit) [eco::pin_net $step_flop($bit) Q]
}
set phase_flop [eco::register {u_planner.phase[7]}]
set phase_last [eco::pin_net $phase_flop Q]

# The state clock gate is enabled by phase[7] or by a load of the
# start position, never both, so that enable stands for the load
# wherever phase[7] is low.
set state_gate "NULL"
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_planner.u_state_gate.* [eco::plain [$inst getName]]] && [$inst findITerm GATE] != "NULL" } {
    set state_gate $inst
  }
}
if { $state_gate == "NULL" } {
  utl::error ECO 32 "No clock gate of the planner's state."
}
set state_enable [eco::pin_net $state_gate GATE]

set clock [clock_root [$step_flop(3) findITerm CLK]]

# ==================================================================
# Reversal and halved limit
# ==================================================================
# The gates stand beside the compare, which reads them on every
# decision, so its timing sets their place.
set clamp_insts {}
foreach bit {0 1 2} {
  lappend clamp_insts $limit_flop($bit)
  foreach iterm $compare($bit) {
    lappend clamp_insts [$iterm getInst]
  }
}
foreach bit {0 1 2 3} {
  lappend clamp_insts $step_flop($bit)
}
lassign [eco::centre $clamp_insts] x y

set gate [eco::take_spare sg13g2_nor2_1 $x $y]
eco::connect $gate A $step(0)
eco::connect $gate B $step(1)
set zero_low [eco::new_net eco_clamp_step_zero_low]
eco::connect $gate Y $zero_low

set gate [eco::take_spare sg13g2_nor2_1 $x $y]
eco::connect $gate A $step(2)
eco::connect $gate B $step(3)
set zero_high [eco::new_net eco_clamp_step_zero_high]
eco::connect $gate Y $zero_high

set gate [eco::take_spare sg13g2_nand2_1 $x $y]
eco::connect $gate A $zero_low
eco::connect $gate B $zero_high
set nonzero [eco::new_net eco_clamp_step_nonzero]
eco::connect $gate Y $nonzero

set sign_gate [eco::take_spare sg13g2_xor2_1 $x $y]
eco::connect $sign_gate A $step(3)
set sign_change [eco::new_net eco_clamp_sign_change]
eco::connect $sign_gate X $sign_change

set gate [eco::take_spare sg13g2_nand2_1 $x $y]
eco::connect $gate A $nonzero
eco::connect $gate B $sign_change
set keep [eco::new_net eco_clamp_keep_limit]
eco::connect $gate Y $keep

set gate [eco::take_spare sg13g2_and2_1 $x $y]
eco::connect $gate A $max_step(2)
eco::connect $gate B $keep
set limit(2) [eco::new_net eco_clamp_limit_2]
eco::connect $gate X $limit(2)

set gate [eco::take_spare sg13g2_mux2_1 $x $y]
eco::connect $gate A0 $max_step(2)
eco::connect $gate A1 $max_step(1)
eco::connect $gate S $keep
set limit(1) [eco::new_net eco_clamp_limit_1]
eco::connect $gate X $limit(1)

set gate [eco::take_spare sg13g2_mux2_1 $x $y]
eco::connect $gate A0 $max_step(1)
eco::connect $gate A1 $max_step(0)
eco::connect $gate S $keep
set limit(0) [eco::new_net eco_clamp_limit_0]
eco::connect $gate X $limit(0)

foreach bit {0 1 2} {
  foreach iterm $compare($bit) {
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $limit($bit)
  }
}

# ==================================================================
# Direction of the last nonzero step
# ==================================================================
# The register holds while the state enable is low. A load clears it,
# and phase[7] takes the sign of a nonzero step. The flop is taken
# beside its next-state gates.
lassign [eco::centre [list $state_gate $phase_flop $sign_gate $step_flop(0) $step_flop(3)]] x y
set hold_gate   [eco::take_spare sg13g2_mux2_1 $x $y]
set update_gate [eco::take_spare sg13g2_and2_1 $x $y]
set next_gate   [eco::take_spare sg13g2_mux2_1 $x $y]
lassign [eco::centre [list $hold_gate $update_gate $next_gate]] x y
set direction_flop [eco::take_spare sg13g2_sdfrbpq_1 $x $y $clock]

# The reset comes from the nearest planner flop whose reset net can
# take one more load under the fanout limit of 8.
lassign [eco::centre [list $direction_flop]] x y
set reset "NULL"
set reset_distance 1e30
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match u_planner.* [eco::plain [$inst getName]]] || ![is_scan_flop $inst] } {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [eco::driver_inst $net]
  if { $driver == "NULL" || [string match tie* [eco::cell $driver]] || [llength [$net getITerms]] > 8 } {
    continue
  }
  lassign [eco::centre [list $inst]] flop_x flop_y
  set distance [expr { hypot($flop_x - $x, $flop_y - $y) }]
  if { $distance < $reset_distance } {
    set reset $net
    set reset_distance $distance
  }
}
if { $reset == "NULL" } {
  utl::error ECO 33 "No net of the planner's reset has room for another load."
}
eco::connect $direction_flop RESET_B $reset
set last_down [eco::pin_net $direction_flop Q]
eco::connect $sign_gate B $last_down

eco::connect $hold_gate A0 $last_down
eco::connect $hold_gate A1 $step(3)
eco::connect $hold_gate S $nonzero
set held [eco::new_net eco_clamp_down_held]
eco::connect $hold_gate X $held

eco::connect $update_gate A $phase_last
eco::connect $update_gate B $held
set update [eco::new_net eco_clamp_down_update]
eco::connect $update_gate X $update

eco::connect $next_gate A0 $last_down
eco::connect $next_gate A1 $update
eco::connect $next_gate S $state_enable
set next [eco::new_net eco_clamp_down_next]
eco::connect $next_gate X $next
eco::connect $direction_flop D $next

# ==================================================================
# Copy of the step's sign
# ==================================================================
# step_el[3] drives as many loads in A0 as the cells' fanout limit of 8
# allows. The new gates read a copy through two spare inverters, and
# loads of the scan chain move to that copy first, then the loads
# nearest to it, until the flop drives 8 again.
set fanout_limit 8
proc clamp_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

if { [llength [clamp_loads $step(3)]] > $fanout_limit } {
  lassign [eco::centre [list $step_flop(3) $sign_gate $hold_gate]] x y
  set invert [eco::take_spare sg13g2_inv_1 $x $y]
  set restore [eco::take_spare sg13g2_inv_1 $x $y]
  set sign_low [eco::new_net eco_clamp_sign_low]
  set sign_copy [eco::new_net eco_clamp_sign]
  eco::connect $invert A $step(3)
  eco::connect $invert Y $sign_low
  eco::connect $restore A $sign_low
  eco::connect $restore Y $sign_copy

  set moved {}
  set kept {}
  foreach iterm [clamp_loads $step(3)] {
    set inst [$iterm getInst]
    if { $inst == $invert } {
      continue
    }
    if { [lsearch -exact $::eco_used_spares [$inst getName]] >= 0 } {
      lappend moved $iterm
    } elseif { [clamp_scan_only $iterm] } {
      set moved [linsert $moved 0 $iterm]
    } else {
      lassign [eco::centre [list $inst]] load_x load_y
      lappend kept [list $iterm [expr { hypot($load_x - $x, $load_y - $y) }]]
    }
  }
  set remaining [expr { [llength [clamp_loads $step(3)]] - [llength $moved] }]
  foreach entry [lsort -real -index 1 $kept] {
    if { $remaining <= $fanout_limit } {
      break
    }
    lappend moved [lindex $entry 0]
    incr remaining -1
  }
  foreach iterm $moved {
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $sign_copy
  }
  foreach net [list $step(3) $sign_copy] {
    if { [llength [clamp_loads $net]] > $fanout_limit } {
      utl::error ECO 34 "[$net getName] drives [llength [clamp_loads $net]] loads, over $fanout_limit."
    }
  }
  puts "ECO clamp: step_el\[3\] sign copied for [llength $moved] loads"
}
