# ====================================================================
# final_post.tcl : timing on extracted wires, drop at the feed points
# ====================================================================

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Drop at the feed points
source [file join [file dirname [info script]] supply_drop.tcl]
