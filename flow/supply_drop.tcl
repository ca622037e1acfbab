# ====================================================================
# supply_drop.tcl : static drop at the committed feed points
# ====================================================================

# Supply nets, feed points and output
if { [info exists ::sched_supply_nets] && [llength $::sched_supply_nets] > 0 } {
  set supply_nets $::sched_supply_nets
} else {
  set supply_nets [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
}
set sources_file $::env(SCHED_POWER_SOURCES)
if { [info exists ::env(SCHED_DROP_DIR)] } {
  set drop_dir $::env(SCHED_DROP_DIR)
} else {
  set drop_dir $::env(REPORTS_DIR)
}
file mkdir $drop_dir

# ------------------------------------------------------------------
# Feed points by net
# ------------------------------------------------------------------
set handle [open $sources_file]
set net ""
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*sources\.(\S+)\s*=\s*\[} $line -> net] } {
    set points($net) {}
  } elseif { [regexp {^\s*\]} $line] } {
    set net ""
  } elseif { $net != "" } {
    if { ![regexp {^\s*\[\s*"(\S+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y] } {
      close $handle
      error "supply_drop: unread feed point in $sources_file: $line"
    }
    lappend points($net) [list $layer $x $y]
  }
}
close $handle

# ------------------------------------------------------------------
# Layer resistances of the technology LEF
# ------------------------------------------------------------------
# The platform's set_layer_rc values are fitted to signal wires, and
# the analysis takes them: Metal1 at ten times the kit's sheet
# resistance and the vias at a tenth. With them A0's rails dropped by
# 35 % and 38 % at the feed points, so the grid is solved with the
# technology LEF's values, as the sign-off does. Nothing is extracted
# after this.
set tech [ord::get_db_tech]
set handle [open $::env(TECH_LEF)]
set layer_name ""
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer_name $name
  } elseif { $layer_name != "" && [regexp "^\\s*END\\s+$layer_name\\s*$" $line] } {
    set layer_name ""
  } elseif { $layer_name != ""
             && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set layer [$tech findLayer $layer_name]
    if { [$layer getType] == "CUT" } {
      set_layer_rc -via $layer_name -resistance [expr { $ohms * 1e-3 }]
    } else {
      set width [expr { double([$layer getWidth]) / [$tech getDbUnitsPerMicron] }]
      set_layer_rc -layer $layer_name -resistance [expr { $ohms * 1e-3 / $width }]
    }
  }
}
close $handle

# ------------------------------------------------------------------
# Drop of each net
# ------------------------------------------------------------------
# The analysis places every source on the net's highest layer, so the
# feed points must lie on that layer. Each source is a 4 um square on
# its point, wider than the 2.2 um TopMetal1 stripe below it.
set source_size 4.0
set block [ord::get_db_block]
set supply_volts 0.0
foreach {net volts} $supply_nets {
  set supply_volts [expr { max($supply_volts, $volts) }]
}

set table [open $drop_dir/supply_drop.rpt w]
puts $table [format "%-6s %8s %9s %7s %10s %11s %9s" \
  net supply_v power_mw sources worst_mv average_mv worst_pct]
foreach {net volts} $supply_nets {
  if { ![info exists points($net)] || [llength $points($net)] == 0 } {
    error "supply_drop: $sources_file gives no feed point of $net"
  }
  set top_layer ""
  set top_level 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }

  set vsrc_file $drop_dir/$net.vsrc
  set vsrc [open $vsrc_file w]
  foreach point $points($net) {
    lassign $point layer x y
    if { $layer != $top_layer } {
      close $vsrc
      error "supply_drop: feed point of $net on $layer, not on the net's top layer $top_layer"
    }
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $source_size $volts]
  }
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable result [list analyze_power_grid -net $net -vsrc $vsrc_file \
    -error_file $drop_dir/$net.rpt]
  foreach {key label} {power {Total power} worst {Worstcase IR drop} average {Average IR drop}} {
    if { ![regexp "$label\\s*:\\s*(\\S+)" $result -> value($key)] } {
      error "supply_drop: no '$label' in the analysis of $net"
    }
  }
  puts $table [format "%-6s %8.3f %9.2f %7d %10.2f %11.3f %9.2f" $net $volts \
    [expr { $value(power) * 1e3 }] [llength $points($net)] [expr { $value(worst) * 1e3 }] \
    [expr { $value(average) * 1e3 }] [expr { 100.0 * $value(worst) / $supply_volts }]]
}
close $table
puts "supply_drop: [file normalize $drop_dir/supply_drop.rpt]"
