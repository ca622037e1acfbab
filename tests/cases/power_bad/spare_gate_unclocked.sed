# ====================================================================
# spare_gate_unclocked.sed : one spare gate cut off its clock
# ====================================================================
# A spare gate that the trace from the clock ports did not reach must
# stop the tables, since its flops would then count as ungated.
0,/^spare_[0-9]*_slgcp_1_0\t/s/^\(spare_[0-9]*_slgcp_1_0\t\([^\t]*\t\)\{7\}\)clk_[a-z]*\t/\1-\t/
