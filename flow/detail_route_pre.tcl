# ====================================================================
# detail_route_pre.tcl : fill cells ahead of detailed routing
# ====================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Vias onto Metal1 pins stay inside the pin where they can. Planar access
# beside a pin's jog left sub-minimum patches that the open router checker
# flags. Pin access at global route keeps its planar ways, since some pins
# (sg13g2_nand4_1 A) take no via inside.
set ::env(VIA_IN_PIN_MIN_LAYER) Metal1
set ::env(VIA_IN_PIN_MAX_LAYER) Metal1
