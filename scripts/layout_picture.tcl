# ====================================================================
# layout_picture.tcl : layout picture and trial global route
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and supply straps, without signal wires
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Signal false} \
  $::env(PICTURE_OUT)/layout.png

# Congestion of a trial global route with the flow's layer adjustments
if {[info exists ::env(PICTURE_ROUTE)]} {
  set_routing_layers -signal Metal1-Metal5
  foreach {layer adjustment} {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $::env(PICTURE_OUT)/congestion.rpt
}
