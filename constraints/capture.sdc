# nhr stuck-at scan capture (times in ps, capacitance in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# Test controls
# Capture holds test_mode high and scan_en low for one pulse of clk. The
# test clock mux puts the register file on clk, so reg_clk reaches no
# register, the clock gates are open through their test pin, the reset
# synchronizers are bypassed and every flop takes its functional D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take twice the margin
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays
# Every register is on clk, so every port is timed against it with 40% of
# the period outside the block. The tester drives rst_n and reg_rst_n like
# any other input in capture, and the bypass puts them straight onto the
# synchronous resets of their domains, so they get no exception here.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set inputs [get_ports {req_valid req_service* req_key* res_credit reg_req reg_we reg_addr* reg_wdata* rst_n reg_rst_n scan_in*}]
set outputs [get_ports {req_ready res_valid res_status* res_depth* res_stack* res_port* res_rewrite* reg_ack reg_err reg_rdata* scan_out*}]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
