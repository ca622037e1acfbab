# ====================================================================
# run_clock_tree.tcl : clock tree script on one placed database
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Both corners, as the clock tree stage reads them
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(CLOCK_TREE_DB)
read_sdc $::env(CLOCK_TREE_SDC)
source $platform/setRC.tcl

source flow/clock_tree.tcl
puts "Clock tree script done: [llength [get_cells clock_*]] clock cells added"
