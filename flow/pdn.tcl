# ====================================================================
# pdn.tcl : supply grid of the block and its SRAMs
# ====================================================================

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# TopMetal2 is the chip's. Its straps, assumed horizontal at a pitch of
# 75.6 um, cross every TopMetal1 strap below, and those crossings feed
# the block through the TopMetal1 pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 runs parallel to the rails, so each Metal5 strap lies centred
# on a rail of its own net (pitch of 14 rows, offset 0). Off a rail, the
# grid generator leaves the rails under Metal5 unconnected and stops.
# The join is held to a few cuts, because a via along the whole overlap
# would wall off Metal2 to Metal4 across the core.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 52.92 -offset 0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4. Metal5 straps at 25.2 um
# cross the VDD! stubs (lowest 38.8 um of the macro, top in MX) as
# well as VDDARRAY! and VSS!, in both orientations.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 25.2 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
