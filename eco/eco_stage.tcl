# ====================================================================
# eco_stage.tcl : metal-only edits and reroute of the routed database
# ====================================================================

source [file join $::env(ECO_FLOW_DIR) plan.tcl]

read_db $::env(ECO_DB_IN)
set_thread_count $::env(ECO_THREADS)
source [file join $::env(ECO_FLOW_DIR) fastroute.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Each edit script adds the names of the nets it touches and of the
# spares it uses. A net or spare whose pins changed without being
# listed is added, with a warning.
set ::eco_touched_nets {}
set ::eco_used_spares {}

# ==================================================================
# Queries and edits for the change scripts
# ==================================================================
namespace eval eco {}

# Name as written in the RTL, without the database's escapes
proc eco::plain { name } {
  return [string map {\\ {}} $name]
}

proc eco::find_net { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net == "NULL" } {
    utl::error ECO 1 "No net $name."
  }
  return $net
}

# Flop that drives the net of a register bit
proc eco::register { name } {
  set net [eco::find_net $name]
  lassign [net_driver $net] kind driver
  if { $kind != "pin" || ![is_scan_flop [$driver getInst]] } {
    utl::error ECO 2 "Net $name is not driven by a flop."
  }
  return [$driver getInst]
}

proc eco::pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 3 "Pin [$inst getName]/$pin is not connected."
  }
  return $net
}

proc eco::driver_inst { net } {
  lassign [net_driver $net] kind driver
  if { $kind != "pin" } {
    return "NULL"
  }
  return [$driver getInst]
}

proc eco::cell { inst } {
  regsub {^sg13g2_} [[$inst getMaster] getName] {} name
  return $name
}

# Same signal behind buffers and pairs of inverters
proc eco::origin { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set inst [eco::driver_inst $net]
    if { $inst == "NULL" } {
      break
    }
    if { [string match buf_* [eco::cell $inst]] } {
      set net [eco::pin_net $inst A]
      continue
    }
    if { [string match inv_* [eco::cell $inst]] } {
      set before [eco::driver_inst [eco::pin_net $inst A]]
      if { $before != "NULL" && [string match inv_* [eco::cell $before]] } {
        set net [eco::pin_net $before A]
        continue
      }
    }
    break
  }
  return $net
}

# Gates in the fan-in of a net, up to the flops
proc eco::cone { net depth } {
  set gates {}
  set front [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach item $front {
      set inst [eco::driver_inst $item]
      if { $inst == "NULL" || [is_scan_flop $inst] || [lsearch -exact $gates $inst] >= 0 } {
        continue
      }
      lappend gates $inst
      foreach iterm [signal_inputs $inst] {
        lappend next [$iterm getNet]
      }
    }
    set front $next
  }
  return $gates
}

proc eco::is_spare { inst } {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

proc eco::is_unused { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
        continue
      }
      if { $net != "NULL" } {
        return 0
      }
    } elseif { [lsearch {CLK SCD SCE} [[$iterm getMTerm] getName]] < 0
               && ($net == "NULL" || ![regexp {^spare_[0-9]+_(high|low_[0-9]+)$} [$net getName]]) } {
      return 0
    }
  }
  return [expr { [lsearch -exact $::eco_used_spares [$inst getName]] < 0 }]
}

# Nearest unused spare of a master to a point in microns, and on the
# given clock for a flop
proc eco::take_spare { master x y { clock "" } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best "NULL"
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master || ![eco::is_spare $inst] || ![eco::is_unused $inst] } {
      continue
    }
    if { $clock != "" && [clock_root [$inst findITerm CLK]] != $clock } {
      continue
    }
    lassign [inst_center $inst] cx cy
    set distance [expr { hypot($cx / double($dbu) - $x, $cy / double($dbu) - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error ECO 4 "No unused spare $master left."
  }
  lappend ::eco_used_spares [$best getName]
  return $best
}

proc eco::touch { net } {
  if { $net != "NULL" && [lsearch -exact $::eco_touched_nets [$net getName]] < 0 } {
    lappend ::eco_touched_nets [$net getName]
  }
}

proc eco::new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error ECO 5 "Net $name exists already."
  }
  $net setSigType SIGNAL
  eco::touch $net
  return $net
}

# Moves one pin onto a net, and counts its old net as touched too
proc eco::connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error ECO 6 "[$inst getName] has no pin $pin."
  }
  eco::touch [$iterm getNet]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
}

# Centre of a list of instances in microns
proc eco::centre { instances } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $instances {
    lassign [inst_center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $instances]
  return [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
}

# ==================================================================
# Connectivity before the edits
# ==================================================================
proc connection_map { block } {
  set map [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set map [$net getName] [lsort $pins]
  }
  return $map
}

proc spare_map { block } {
  set map [dict create]
  foreach inst [$block getInsts] {
    if { ![eco::is_spare $inst] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
    }
    dict set map [$inst getName] $pins
  }
  return $map
}

set before [connection_map $block]
set spares_before [spare_map $block]
set instance_count [llength [$block getInsts]]

# Spares and their ties are dont_touch. The flag is cleared for the
# edits and set again after them.
set held_spares {}
set held_nets {}
foreach inst [$block getInsts] {
  if { [eco::is_spare $inst] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_spares $inst
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_[0-9]+_} [$net getName]] && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# ==================================================================
# Edits
# ==================================================================
global_route -start_incremental

foreach script $::env(ECO_EDITS) {
  puts "ECO edit script $script"
  source $script
}

# Every net whose pins changed must be rerouted, listed or not.
set after [connection_map $block]
set changed {}
dict for { name pins } $after {
  if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
    lappend changed $name
  }
}
dict for { name pins } $before {
  if { ![dict exists $after $name] } {
    utl::error ECO 7 "Net $name was removed by an edit."
  }
}
foreach name $changed {
  if { [lsearch -exact $::eco_touched_nets $name] < 0 } {
    utl::warn ECO 8 "Net $name changed but was not listed as touched."
    lappend ::eco_touched_nets $name
  }
}
if { [llength [$block getInsts]] != $instance_count } {
  utl::error ECO 9 "The edits added or removed instances."
}
dict for { name pins } [spare_map $block] {
  if { [dict get $spares_before $name] != $pins && [lsearch -exact $::eco_used_spares $name] < 0 } {
    utl::warn ECO 12 "Spare $name was rewired but not listed as used."
    lappend ::eco_used_spares $name
  }
}

foreach inst $held_spares {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# ==================================================================
# Fanout of the touched nets
# ==================================================================
# The cells' Liberty limits every driver to 8 loads, ties aside.
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if { $net == "NULL" || [regexp {^spare_[0-9]+_(high|low_[0-9]+)$} $name] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 8 } {
    utl::error ECO 14 "Net $name drives $loads loads, over the fanout limit of 8."
  }
}

# ==================================================================
# Reroute of the touched nets
# ==================================================================
set start [clock milliseconds]
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 10 "Touched net $name does not exist."
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Vias onto Metal1 pins stay inside the pin, as in the A0 route. Options
# of the router's own, such as how it cures antennas, come from the make
# include of the tools.
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 {*}$::env(ECO_ROUTE_OPTIONS)
set route_seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
set antenna_count [check_antennas -report_file $::env(ECO_OUT)/antenna.rpt]

if { [llength [$block getInsts]] != $instance_count } {
  utl::error ECO 11 "The router added or removed instances."
}

# ==================================================================
# Results
# ==================================================================
write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
         || [string match sg13g2_antenna* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT)/eco.v

set report [open $::env(ECO_OUT)/spares.txt w]
puts $report [format "%-32s %-18s %9s %9s" instance master x_um y_um]
foreach name $::eco_used_spares {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  puts $report [format "%-32s %-18s %9.2f %9.2f" $name [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
close $report

set report [open $::env(ECO_OUT)/nets.txt w]
foreach name [lsort $::eco_touched_nets] {
  puts $report [eco::plain $name]
}
close $report

puts [format "ECO spares used: %d, nets touched: %d, reroute %.1f s, antenna violations: %d" \
  [llength $::eco_used_spares] [llength $::eco_touched_nets] $route_seconds $antenna_count]
if { [info exists ::env(ECO_MAX_SPARES)] && [llength $::eco_used_spares] > $::env(ECO_MAX_SPARES) } {
  utl::error ECO 13 "[llength $::eco_used_spares] spare cells used, over the limit of $::env(ECO_MAX_SPARES)."
}
