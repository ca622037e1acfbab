# ====================================================================
# global_route_post.tcl : timing on global routes
# ====================================================================

# Detailed routing starts only from a clean global route that nearly
# meets setup, so these figures stand in the stage's log.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
