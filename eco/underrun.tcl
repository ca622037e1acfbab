# ====================================================================
# underrun.tcl : sticky underrun flag with its interrupt enable
# ====================================================================

# ==================================================================
# Nets of the A0 register file
# ==================================================================
# The lower bits of INT_STATUS and INT_ENABLE show which nets carry the
# write strobes and the read select. Each is the one net that is ANDed
# with the bit's own write data or register in the logic of every bit
# given. Read data bit 1 shares its select with STATUS, so only bits 0
# and 2 name the INT_STATUS read select.
proc and_groups { gate } {
  switch -regexp -- [eco::cell $gate] {
    {^n?and2_}  { return {{A B}} }
    {^n?and3_}  { return {{A B C}} }
    {^n?and4_}  { return {{A B C D}} }
    {^a21o?i?_} { return {{A1 A2}} }
    {^a22o?i?_} { return {{A1 A2} {B1 B2}} }
    {^a221oi_}  { return {{A1 A2} {B1 B2}} }
    default     { return {} }
  }
}

proc and_partners { target anchor depth } {
  set anchor [eco::origin $anchor]
  set found {}
  foreach gate [eco::cone $target $depth] {
    foreach group [and_groups $gate] {
      set others {}
      set hit 0
      foreach pin $group {
        set net [eco::origin [eco::pin_net $gate $pin]]
        if { $net == $anchor } {
          set hit 1
        } else {
          lappend others $net
        }
      }
      if { $hit && [llength $others] == 1 } {
        lappend found [lindex $others 0]
      }
    }
  }
  return [lsort -unique $found]
}

proc common_partner { role bits register anchor depth } {
  set common {}
  foreach bit $bits {
    set target [eco::pin_net [eco::register [format $register $bit]] D]
    set found [and_partners $target [eco::find_net [format $anchor $bit]] $depth]
    if { $bit == [lindex $bits 0] } {
      set common $found
    } else {
      set common [lmap net $common { expr { [lsearch -exact $found $net] >= 0 ? $net : [continue] } }]
    }
  }
  if { [llength $common] != 1 } {
    utl::error ECO 20 "Found [llength $common] nets for the $role, not one."
  }
  puts "ECO underrun: $role on net [eco::plain [[lindex $common 0] getName]]"
  return [lindex $common 0]
}

set status_clear  [common_partner "INT_STATUS write strobe" {0 1 2} {u_regs.int_status[%d]} {u_bridge.req_wdata[%d]} 3]
set enable_hold   [common_partner "INT_ENABLE hold select" {0 1 2} {u_regs.int_enable[%d]} {u_regs.int_enable[%d]} 3]
set status_select [common_partner "INT_STATUS read select" {0 2} {u_regs.ack_rdata[%d]} {u_regs.int_status[%d]} 6]

set status_flops {}
set enable_flops {}
foreach bit {0 1 2} {
  lappend status_flops [eco::register "u_regs.int_status\[$bit\]"]
  lappend enable_flops [eco::register "u_regs.int_enable\[$bit\]"]
}
set clock      [clock_root [[lindex $status_flops 2] findITerm CLK]]

# The underrun cycle itself, as the counter's strobe register takes it
set underrun   [eco::pin_net [eco::register u_regs.underrun_strobe] D]
set write_data [eco::find_net {u_bridge.req_wdata[3]}]
foreach bit {2 3 4 5} {
  set address($bit) [eco::find_net "u_bridge.req_addr\[$bit\]"]
}
set irq_flop [eco::register u_regs.irq]
set irq_next [eco::pin_net $irq_flop D]

# Read data bit 3 is reserved in A0. Its flop loads an o21ai that holds
# the old value, behind an o21ai that ORs the register terms and gates
# them with the address check. The new term joins that OR.
set read_flop [eco::register {u_regs.ack_rdata[3]}]
set read_hold [eco::driver_inst [eco::pin_net $read_flop D]]
if { $read_hold == "NULL" || ![string match o21ai_* [eco::cell $read_hold]] } {
  utl::error ECO 21 "Read data bit 3 is not loaded through an o21ai."
}
set read_gate "NULL"
foreach pin {A1 A2} {
  set inst [eco::driver_inst [eco::pin_net $read_hold $pin]]
  if { $inst != "NULL" && [string match o21ai_* [eco::cell $inst]] } {
    set read_gate $inst
  }
}
if { $read_gate == "NULL" } {
  utl::error ECO 22 "No o21ai gates read data bit 3."
}
set read_terms [eco::pin_net $read_gate A1]
set start_flop [eco::register {u_regs.start_az[3]}]
set reads_start 0
foreach gate [eco::cone $read_terms 4] {
  foreach iterm [signal_inputs $gate] {
    if { [eco::driver_inst [$iterm getNet]] == $start_flop } {
      set reads_start 1
    }
  }
}
if { !$reads_start } {
  utl::error ECO 23 "Net [$read_terms getName] does not carry read data bit 3."
}

# ==================================================================
# Flag and enable registers
# ==================================================================
# Spare flops keep their clock leaf, scan enable and place in the scan
# chain. Only D and the reset are wired. Each reset pin joins the
# nearest branch of the core reset tree that stays within the cells'
# fanout limit of 8, since the branch of the INT_STATUS flops is full.
proc reset_branch { root inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [inst_center $inst] x y
  set best "NULL"
  set best_distance 1e30
  foreach flop [[ord::get_db_block] getInsts] {
    set pin [$flop findITerm RESET_B]
    if { $pin == "NULL" || [$pin getNet] == "NULL" || [eco::origin [$pin getNet]] != $root } {
      continue
    }
    set net [$pin getNet]
    set loads [expr { [llength [$net getITerms]] - 1 }]
    set driver [eco::driver_inst $net]
    if { $loads >= 8 || $driver == "NULL" } {
      continue
    }
    lassign [inst_center $driver] dx dy
    set distance [expr { hypot($dx - $x, $dy - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error ECO 24 "No branch of the core reset has room for [$inst getName]."
  }
  return $best
}

set reset_root [eco::origin [eco::pin_net [lindex $status_flops 2] RESET_B]]
lassign [eco::centre [concat $status_flops $enable_flops]] x y
set status_flop [eco::take_spare sg13g2_sdfrbpq_1 $x $y $clock]
set enable_flop [eco::take_spare sg13g2_sdfrbpq_1 $x $y $clock]
eco::connect $status_flop RESET_B [reset_branch $reset_root $status_flop]
eco::connect $enable_flop RESET_B [reset_branch $reset_root $enable_flop]
set status [eco::pin_net $status_flop Q]
set enable [eco::pin_net $enable_flop Q]
lassign [eco::centre [list $status_flop $enable_flop]] x y

# INT_ENABLE bit 3
set gate [eco::take_spare sg13g2_mux2_1 $x $y]
eco::connect $gate S $enable_hold
eco::connect $gate A1 $enable
eco::connect $gate A0 $write_data
set net [eco::new_net eco_underrun_enable_next]
eco::connect $gate X $net
eco::connect $enable_flop D $net

# INT_STATUS bit 3, set by an underrun cycle, cleared by a write of 1
set gate [eco::take_spare sg13g2_nand2_1 $x $y]
eco::connect $gate A $write_data
eco::connect $gate B $status_clear
set keep [eco::new_net eco_underrun_keep]
eco::connect $gate Y $keep

set gate [eco::take_spare sg13g2_a21oi_1 $x $y]
eco::connect $gate A1 $status
eco::connect $gate A2 $keep
eco::connect $gate B1 $underrun
set status_next_n [eco::new_net eco_underrun_status_next_n]
eco::connect $gate Y $status_next_n

set gate [eco::take_spare sg13g2_inv_1 $x $y]
eco::connect $gate A $status_next_n
set net [eco::new_net eco_underrun_status_next]
eco::connect $gate Y $net
eco::connect $status_flop D $net

# ==================================================================
# Interrupt line
# ==================================================================
set gate [eco::take_spare sg13g2_and2_1 $x $y]
eco::connect $gate A $status
eco::connect $gate B $enable
set raised [eco::new_net eco_underrun_raised]
eco::connect $gate X $raised

set gate [eco::take_spare sg13g2_or2_1 $x $y]
eco::connect $gate A $irq_next
eco::connect $gate B $raised
set net [eco::new_net eco_underrun_irq_next]
eco::connect $gate X $net
eco::connect $irq_flop D $net

# ==================================================================
# Read data bit 3
# ==================================================================
# INT_ENABLE is index 4, decoded here from the address. INT_STATUS
# takes the select that read data bits 0 and 2 already use.
lassign [eco::centre [list $read_gate]] x y

set gate [eco::take_spare sg13g2_inv_1 $x $y]
eco::connect $gate A $address(4)
set address_4_n [eco::new_net eco_underrun_address_4_n]
eco::connect $gate Y $address_4_n

set gate [eco::take_spare sg13g2_or2_1 $x $y]
eco::connect $gate A $address(5)
eco::connect $gate B $address_4_n
set upper_n [eco::new_net eco_underrun_upper_n]
eco::connect $gate X $upper_n

set gate [eco::take_spare sg13g2_nor2_1 $x $y]
eco::connect $gate A $address(2)
eco::connect $gate B $address(3)
set lower [eco::new_net eco_underrun_lower]
eco::connect $gate Y $lower

set gate [eco::take_spare sg13g2_nand2_1 $x $y]
eco::connect $gate A $lower
eco::connect $gate B $enable
set enable_read_n [eco::new_net eco_underrun_enable_read_n]
eco::connect $gate Y $enable_read_n

set gate [eco::take_spare sg13g2_nor2_1 $x $y]
eco::connect $gate A $upper_n
eco::connect $gate B $enable_read_n
set enable_read [eco::new_net eco_underrun_enable_read]
eco::connect $gate Y $enable_read

set gate [eco::take_spare sg13g2_a21oi_1 $x $y]
eco::connect $gate A1 $status_select
eco::connect $gate A2 $status
eco::connect $gate B1 $enable_read
set flag_read_n [eco::new_net eco_underrun_flag_read_n]
eco::connect $gate Y $flag_read_n

set gate [eco::take_spare sg13g2_inv_1 $x $y]
eco::connect $gate A $read_terms
set read_terms_n [eco::new_net eco_underrun_read_terms_n]
eco::connect $gate Y $read_terms_n

set gate [eco::take_spare sg13g2_nand2_1 $x $y]
eco::connect $gate A $read_terms_n
eco::connect $gate B $flag_read_n
set net [eco::new_net eco_underrun_read_terms]
eco::connect $gate Y $net
eco::connect $read_gate A1 $net
