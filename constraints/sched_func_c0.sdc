# ====================================================================
# sched_func_c0.sdc : functional mode constraints of the C0 speed grade
# ====================================================================

# ====================================================================
# Clocks
# ====================================================================
create_clock -name clk_core -period 6.25  [get_ports clk_core]
create_clock -name clk_apb  -period 20.0  [get_ports clk_apb]

set_clock_uncertainty -setup 0.188 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_apb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ====================================================================
# Mode
# ====================================================================
# Test mode is off in functional operation, which selects the
# synchronized resets and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is static in functional operation and is left free here, so
# that the shift paths through the scan inputs of the flops get their
# hold repair. It is bounded by one core period and needs no hold check
# because it only changes while the test clocks are slow.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ====================================================================
# Derates
# ====================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ====================================================================
# Drivers and loads
# ====================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ====================================================================
# Resets
# ====================================================================
# Both resets are asserted asynchronously and released through a
# synchronizer in their own clock, or straight to the flops in scan
# mode. They are bounded by one core period and have no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# ====================================================================
# Clock crossings
# ====================================================================
# The APB request enters a two-flop synchronizer in clk_core. Only its
# skew against the held request data matters, so it is bounded by one
# core period and has no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_cells u_regs.u_request_sync.meta*]
set_false_path -hold -from [get_clocks clk_apb] -to [get_cells u_regs.u_request_sync.meta*]

# The acknowledge, the core reset state and the interrupt each leave one
# clk_core flop for a two-flop synchronizer in clk_apb. They are bounded
# by one core period and have no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells {u_bridge.u_ack_sync.meta* u_bridge.u_core_reset_sync.meta* u_bridge.u_irq_sync.meta*}]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_bridge.u_ack_sync.meta* u_bridge.u_core_reset_sync.meta* u_bridge.u_irq_sync.meta*}]

# Address, direction and write data stay in their clk_apb flops from
# request to acknowledge, and the core reads them only after the request
# leaves its synchronizer. One core period lets them settle first.
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_bridge.req_addr* u_bridge.req_write* u_bridge.req_wdata*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_bridge.req_addr* u_bridge.req_write* u_bridge.req_wdata*}] -to [get_clocks clk_core]

# Read data and error stay in their clk_core flops until the request
# falls, and the bridge reads them only after the acknowledge leaves its
# synchronizer. One core period lets them settle first.
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_regs.ack_rdata* u_regs.ack_err*}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_cells {u_regs.ack_rdata* u_regs.ack_err*}] -to [get_clocks clk_apb]

# ====================================================================
# Port budgets
# ====================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

# Track interface, west edge
set track_inputs  [get_ports {trk_valid trk_data[*]}]
set track_outputs [get_ports trk_ready]
set_input_delay  {*}$core_outside -max 3.2 $track_inputs
set_input_delay  {*}$core_outside -min 0.0 $track_inputs
set_output_delay {*}$core_outside -max 3.2 $track_outputs
set_output_delay {*}$core_outside -min 0.0 $track_outputs

# Path interface, east edge
set path_inputs  [get_ports {path_ready path_sync}]
set path_outputs [get_ports {path_valid path_data[*]}]
set_input_delay  {*}$core_outside -max 2.9 $path_inputs
set_input_delay  {*}$core_outside -min 0.0 $path_inputs
set_output_delay {*}$core_outside -max 2.9 $path_outputs
set_output_delay {*}$core_outside -min 0.0 $path_outputs

# APB interface, north edge
set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay  {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# Scan ports, south edge. They are idle in functional operation and
# get a quarter of each period, as in shift, so that the ends of the
# chains are timed and repaired with the rest.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set apb_scan_inputs   [get_ports {scan_in[11]}]
set apb_scan_outputs  [get_ports {scan_out[11]}]
set_input_delay  {*}$core_outside -max 1.5625 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.5625 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 5.0 $apb_scan_inputs
set_input_delay  {*}$apb_outside  -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside  -max 5.0 $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0.0 $apb_scan_outputs
