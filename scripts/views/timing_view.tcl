# ====================================================================
# timing_view.tcl : Liberty view at one corner
# ====================================================================

# One corner only. With several loaded, a view can take the slow
# corner's clock-to-output, which hides hold misses at the chip.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics of this corner, written by extract.tcl
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model counts source latency into each arc, and the chip brings
# its own.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name sched $::env(VIEW_LIBERTY)
