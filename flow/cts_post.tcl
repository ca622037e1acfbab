# ====================================================================
# cts_post.tcl : port buffers and timing repair on the built tree
# ====================================================================

# ------------------------------------------------------------------
# Buffers at inputs that meet logic
# ------------------------------------------------------------------
# The ports are buffered before the scan chains are stitched, so a scan
# input whose flop needed no hold cell still drives that flop directly.
# The root of each clock tree is an inverter, which counts as a buffer.
# Setup repair removes buffers it finds idle, so these are dont_touch.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      lappend loads [get_pins [$iterm getName]]
      continue
    }
    set cell [lindex [get_lib_cells [$master getName]] 0]
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$bterm getName] _ base_name
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
    -buffer_name ${base_name}_input -net_name ${base_name}_input]
  set_dont_touch $buffer
  puts "Input buffer added at [$bterm getName] for [llength $loads] load(s)"
  incr buffered
}
puts "Input ports buffered after the tree: $buffered"

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints can only read once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SCHED_FUNC_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------
# Hold is repaired with HOLD_SLACK_MARGIN, which the SRAM inputs need.
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
