# ====================================================================
# plan.tcl : column plan and netlist queries for the hooks
# ====================================================================

proc scan_twin { master } {
  set name [$master getName]
  if { ![regsub {^sg13g2_d} $name {sg13g2_sd} twin_name] } {
    return $master
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" || [$twin findMTerm SCD] == "NULL" } {
    return $master
  }
  return $twin
}

# Cell area in um2 as it stands once every flop is a scan flop
proc scan_cell_area { pattern } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match $pattern [$inst getName]] } {
      continue
    }
    set twin [scan_twin $master]
    set area [expr { $area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
  }
  return $area
}

# Share of the flops whose names match, which stands for the unit's
# share of the logic, as synthesis keeps register names only
proc flop_share { pattern } {
  set all 0
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[scan_twin [$inst getMaster]] findMTerm SCD] == "NULL" } {
      continue
    }
    incr all
    if { [string match $pattern [$inst getName]] } {
      incr matched
    }
  }
  return [expr { $all == 0 ? 0.0 : double($matched) / $all }]
}

proc master_size { name } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 1 "Master $name is not loaded."
  }
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

# Placement site, from the rows once they exist
proc site_size { } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set site "NULL"
  if { [llength [$block getRows]] > 0 } {
    set site [[lindex [$block getRows] 0] getSite]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
        set site [$lib findSite $::env(PLACE_SITE)]
      }
    }
  }
  if { $site == "NULL" } {
    utl::error FLW 2 "No placement site found."
  }
  return [list [expr { double([$site getWidth]) / $dbu }] \
    [expr { double([$site getHeight]) / $dbu }]]
}

# ------------------------------------------------------------------
# Column plan for a core box, all in microns
# ------------------------------------------------------------------
# Slices stack from slice 0 at the top. In each, bank A sits R0 above
# its channel and bank B MX below it, so both pin rows face the channel.
# Channel edges lie on row boundaries, which sets the seam between
# slices to the first row multiple above the minimum gap.
proc column_plan { llx lly urx ury ingest_area } {
  lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] bank_w bank_h
  lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] small_w small_h
  lassign [site_size] site_w row_h

  set side_halo $::env(SCHED_SIDE_HALO)
  set pin_halo [expr { $::env(SCHED_PIN_HALO_ROWS) * $row_h }]
  set util $::env(SCHED_UTILIZATION)
  set spare_share $::env(SCHED_SPARE_SHARE)

  # rows and channel
  set rows [expr { int(round(($ury - $lly) / $row_h)) }]
  set bank_rows [expr { int(ceil($bank_h / $row_h - 1e-6)) }]
  set seam_rows [expr { int(ceil((2.0 * $bank_h + $::env(SCHED_SEAM_GAP)) / $row_h - 1e-6)) }]
  set seam [expr { $seam_rows * $row_h - 2.0 * $bank_h }]
  set channel_rows [expr { ($rows - 2 * $bank_rows - 3 * $seam_rows) / 4 }]
  set channel [expr { $channel_rows * $row_h }]
  set slack_rows [expr { $rows - 2 * $bank_rows - 3 * $seam_rows - 4 * $channel_rows }]
  set base_row [expr { $bank_rows + $slack_rows / 2 }]

  # west strip holds the ingest at the target utilization, unless
  # SCHED_WEST_STRIP holds a revision to a released width
  set height [expr { $ury - $lly }]
  if { [info exists ::env(SCHED_WEST_STRIP)] } {
    set west $::env(SCHED_WEST_STRIP)
  } else {
    set west [expr { $ingest_area * (1.0 + $spare_share) / $util / $height + $side_halo }]
    set west [expr { ceil($west / $site_w - 1e-6) * $site_w }]
  }
  set column_x [expr { $llx + $west }]
  set column_urx [expr { $column_x + $bank_w }]

  set macros {}
  set blockages {}
  for { set level 0 } { $level < 4 } { incr level } {
    set slice [expr { 3 - $level }]
    set b_top [expr { $lly + ($base_row + $level * ($channel_rows + $seam_rows)) * $row_h }]
    set a_bottom [expr { $b_top + $channel }]
    set b_bottom [expr { $b_top - $bank_h }]
    set a_top [expr { $a_bottom + $bank_h }]
    lappend macros [list bank_a $slice $column_x $a_bottom R0]
    lappend macros [list bank_b $slice $column_x $b_bottom MX]

    set a_limit [expr { $slice == 0 ? $ury : $a_top + $seam / 2.0 }]
    set b_limit [expr { $slice == 3 ? $lly : $b_bottom - $seam / 2.0 }]
    lappend blockages [list [expr { $column_x - $side_halo }] [expr { $a_bottom - $pin_halo }] \
      [expr { $column_urx + $side_halo }] $a_limit]
    lappend blockages [list [expr { $column_x - $side_halo }] $b_limit \
      [expr { $column_urx + $side_halo }] [expr { $b_top + $pin_halo }]]
  }

  # age over the path queue at the east edge, pins facing a mid channel
  set east_x [expr { $llx + floor(($urx - $llx - $small_w) / $site_w) * $site_w }]
  set queue_top_row [expr { ($rows - $channel_rows) / 2 }]
  set queue_y [expr { $lly + $queue_top_row * $row_h - $small_h }]
  set age_y [expr { $lly + ($queue_top_row + $channel_rows) * $row_h }]
  lappend macros [list age 0 $east_x $age_y R0]
  lappend macros [list queue 0 $east_x $queue_y MX]
  lappend blockages [list [expr { $east_x - $side_halo }] [expr { $age_y - $pin_halo }] \
    $urx [expr { $age_y + $small_h + $side_halo }]]
  lappend blockages [list [expr { $east_x - $side_halo }] [expr { $queue_y - $side_halo }] \
    $urx [expr { $queue_y + $small_h + $pin_halo }]]

  set blocked 0.0
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    set blocked [expr { $blocked + ($x2 - $x1) * ($y2 - $y1) }]
  }

  return [dict create macros $macros blockages $blockages blocked $blocked \
    channel $channel channel_rows $channel_rows seam $seam west $west \
    east [expr { $urx - $column_urx }] column_x $column_x column_urx $column_urx \
    east_x $east_x]
}

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      return $driver
    }
    if { $kind != "pin" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if { $clock_pin != "NULL" && [[$inst getMaster] findMTerm GCLK] != "NULL" } {
      set net [$clock_pin getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm SCD] != "NULL" }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
