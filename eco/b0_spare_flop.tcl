# ====================================================================
# b0_spare_flop.tcl : trial spare flop beside the planner
# ====================================================================

# ==================================================================
# Source register and cluster
# ==================================================================
# The planner's elevation bit 0 is loaded behind the planner's own
# state gate. The spare flop samples it on every core edge.
set source_flop [eco::register {u_planner.pos_el[0]}]
set source_net  [eco::pin_net $source_flop Q]
set clock       [clock_root [$source_flop findITerm CLK]]
if { $clock != "clk_core" } {
  utl::error ECO 40 "The elevation register is clocked from $clock, not clk_core."
}

lassign [eco::centre [list $source_flop]] x y
set flop [eco::take_spare sg13g2_sdfrbpq_1 $x $y clk_core]
if { ![regexp {^(spare_[0-9]+)_} [$flop getName] -> cluster] } {
  utl::error ECO 41 "Spare flop [$flop getName] has no cluster prefix."
}
set block [ord::get_db_block]

# Spare clock gate of the cluster, which must clock the flop and still
# be shut in operation, by scan_en or by a tie low of its own
set gate [$block findInst ${cluster}_slgcp_1_0]
if { $gate == "NULL" } {
  utl::error ECO 42 "Cluster $cluster has no spare clock gate."
}
if { [eco::pin_net $gate GCLK] != [eco::pin_net $flop CLK] } {
  utl::error ECO 43 "[$flop getName] is not clocked by [$gate getName]."
}
# The shift repair drives scan_en to the spare gates through buffers and
# inverters in any order (inv, buf, inv, inv, inv on B0's layout of run
# 24), so the enable is traced back through both, counting inversions,
# to the last net of the same polarity. The ECO stage's own tracing
# takes inverters in adjacent pairs only.
proc b0_enable_origin { net } {
  set origin $net
  set inverted 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set inst [eco::driver_inst $net]
    if { $inst == "NULL" } {
      break
    }
    if { [string match inv_* [eco::cell $inst]] } {
      set inverted [expr { 1 - $inverted }]
    } elseif { ![string match buf_* [eco::cell $inst]] } {
      break
    }
    set net [eco::pin_net $inst A]
    if { !$inverted } {
      set origin $net
    }
  }
  return $origin
}

set enable [eco::pin_net $gate GATE]
set enable_driver [eco::driver_inst $enable]
if { [b0_enable_origin $enable] != [$block findNet scan_en]
     && ($enable_driver == "NULL" || [eco::cell $enable_driver] != "tielo"
         || [llength [$enable getITerms]] != 2) } {
  utl::error ECO 44 "The enable of [$gate getName] is neither scan_en nor a tie low of its own."
}

set high_tie [$block findInst ${cluster}_tiehi]
if { $high_tie == "NULL" || [eco::cell $high_tie] != "tiehi" } {
  utl::error ECO 45 "Cluster $cluster has no tie high."
}
set high_net [eco::pin_net $high_tie L_HI]

# ==================================================================
# Load of the source
# ==================================================================
# Repair may have buffered the register's output. Every branch behind
# buffers carries the same bit, and the nearest one with room under
# the fanout limit of 8 takes the new load.
proc branch_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

set branches {}
set front [list $source_net]
while { [llength $front] > 0 } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  lappend branches $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match buf_* [eco::cell $inst]] } {
      lappend front [eco::pin_net $inst X]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
lassign [inst_center $flop] flop_x flop_y
set source "NULL"
set best_distance 1e30
foreach net $branches {
  if { [branch_loads $net] >= 8 } {
    continue
  }
  lassign [inst_center [eco::driver_inst $net]] driver_x driver_y
  set distance [expr { hypot($driver_x - $flop_x, $driver_y - $flop_y) / double($dbu) }]
  if { $distance < $best_distance } {
    set source $net
    set best_distance $distance
  }
}
if { $source == "NULL" } {
  utl::error ECO 46 "No branch of [$source_net getName] has room for another load."
}

# ==================================================================
# Edits
# ==================================================================
# The flop keeps its clock, reset tie and scan pins. Its gate's enable
# moves to the cluster's tie high, which already holds the flops'
# resets.
eco::connect $gate GATE $high_net
lappend ::eco_used_spares [$gate getName]
eco::connect $flop D $source

puts [format "ECO spare flop: %s on %s, %.1f um from its driver, %d branches of %s" \
  [$flop getName] [eco::plain [$source getName]] $best_distance [llength $branches] \
  [eco::plain [$source_net getName]]]
puts "ECO spare gate: [$gate getName] enabled by [$high_net getName], was [eco::plain [$enable getName]]"

# The proof observes the flop at its output net.
set record [open $::env(ECO_OUT)/spare_flop.txt w]
puts $record "flop   [$flop getName]"
puts $record "output [eco::plain [[eco::pin_net $flop Q] getName]]"
puts $record "source [eco::plain [$source getName]]"
puts $record "gate   [$gate getName]"
close $record
