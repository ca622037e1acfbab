# ====================================================================
# pdn_check.tcl : grid checks and the floorplan DEF
# ====================================================================

set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning \
    -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}

# ------------------------------------------------------------------
# Every SRAM supply pin under a Metal4 via of its net
# ------------------------------------------------------------------
set via_boxes [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == "Metal4" } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  dict set via_boxes $net_name $boxes
}

set checked 0
set open_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr { $net == "NULL" ? "" : [$net getName] }]
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        incr checked
        set pin_box [odb::Rect]
        $pin_box init [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]
        [$inst getTransform] apply $pin_box
        set covered 0
        if { [dict exists $via_boxes $net_name] } {
          foreach box [dict get $via_boxes $net_name] {
            lassign $box x1 y1 x2 y2
            if { $x1 < [$pin_box xMax] && $x2 > [$pin_box xMin]
                 && $y1 < [$pin_box yMax] && $y2 > [$pin_box yMin] } {
              set covered 1
              break
            }
          }
        }
        if { !$covered } {
          puts "No grid via on [$inst getName]/[$mterm getName] at\
            [$pin_box xMin] [$pin_box yMin]"
          incr open_pins
        }
      }
    }
  }
}

puts "SRAM supply pin shapes: $checked checked, $open_pins without a grid via"
if { $checked == 0 || $open_pins > 0 } {
  utl::error FLW 40 "SRAM supply pins are not all on the grid."
}

# The floorplan check reads the outline and cell area from this DEF.
write_def $::env(RESULTS_DIR)/2_floorplan.def
