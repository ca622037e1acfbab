# ====================================================================
# planner_equiv.tcl : planner proved equal to an edited copy
# ====================================================================

set work $::env(PROOF_DIR)
set rtl  $::env(PROOF_RTL)

# Clock gate cell as a black box
set stub [open $work/cells.v w]
puts $stub "(* blackbox *)"
puts $stub "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);"
puts $stub "endmodule"
close $stub

yosys read_verilog -lib $work/cells.v
yosys read_slang $rtl/sched_clock_gate.sv $rtl/sched_select.sv $work/gold.sv --top planner_gold -G COLUMNS=$::env(PROOF_COLUMNS)
yosys read_slang $rtl/sched_clock_gate.sv $rtl/sched_select.sv $work/gate.sv --top planner_gate -G COLUMNS=$::env(PROOF_COLUMNS)

yosys proc
yosys memory
yosys opt_clean
yosys async2sync

# Induction over two cycles from any state
yosys equiv_make planner_gold planner_gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
