# ====================================================================
# pins.tcl : ports by edge and interface
# ====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]

# ------------------------------------------------------------------
# Landmarks from the placed macros
# ------------------------------------------------------------------
set column_urx 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master == "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    set column_urx [expr { max($column_urx, double([$box xMax]) / $dbu) }]
  } elseif { $master == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    if { [string match *pathq* [$inst getName]] } {
      set queue_top [expr { double([$box yMax]) / $dbu }]
    } else {
      set age_bottom [expr { double([$box yMin]) / $dbu }]
    }
  }
}
set east_start [expr { $column_urx + $::env(SCHED_SIDE_HALO) }]

# ------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------
# Track records enter at mid height on the west edge.
set mid [expr { $die_h / 2.0 }]
set_io_pin_constraint -pin_names [get_ports {trk_valid trk_ready trk_data*}] \
  -region left:[expr { $mid - 60 }]-[expr { $mid + 60 }]

# Points leave on the east edge between the queue and the age macro.
set_io_pin_constraint -pin_names [get_ports {path_*}] \
  -region right:$queue_top-$age_bottom

# APB on the north edge above the bridge and register file.
set_io_pin_constraint -pin_names [get_ports {apb_* clk_apb rst_apb_n}] \
  -region top:$east_start-[expr { $die_w - 20 }]

# Test ports, core clock and reset on the south edge east of the column.
set_io_pin_constraint -pin_names [get_ports {scan_* clk_core rst_core_n}] \
  -region bottom:$east_start-[expr { $east_start + 200 }]
