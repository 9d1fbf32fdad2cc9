# nhr functional mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# Test controls
# test_mode is low in functional use. Holding it puts the register file on
# reg_clk through the test clock mux and keeps the reset synchronizers in the
# reset paths. scan_en stays free, so that the flow repairs hold on the chains.
set_case_analysis 0 [get_ports test_mode]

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

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Requests from the parser (west)
set_input_delay {*}$core_clock -max 400 [get_ports {req_valid req_service* req_key*}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_service* req_key*}]
set_output_delay {*}$core_clock -max 400 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# Results to the header editor (east)
set results [get_ports {res_valid res_status* res_depth* res_stack* res_port* res_rewrite*}]
set_output_delay {*}$core_clock -max 500 $results
set_output_delay {*}$core_clock -min 0 $results
set_input_delay {*}$core_clock -max 500 [get_ports res_credit]
set_input_delay {*}$core_clock -min 0 [get_ports res_credit]

# Test ports
set_input_delay {*}$core_clock -max 400 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Register port (south)
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max 1800 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1800 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_err reg_rdata*}]

# Resets
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 1800 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]

# rst_n is asserted asynchronously and reaches only the first stage of its
# synchronizer. It is bounded to one core cycle and has no hold check,
# because its edge may fall anywhere in the cycle.
set core_reset_stage [get_pins u_core_reset_sync.*stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# reg_rst_n enters its own synchronizer in the same way, bounded to one
# reg_clk cycle and without a hold check.
set register_reset_stage [get_pins u_regs_reset_sync.*stage1_q*/D]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_stage
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stage

# Crossings from reg_clk to clk
# The commit, BIST and snapshot requests and the reset flag acknowledge are
# levels that enter two-flop synchronizers. Their wires are bounded to one
# core cycle, so that a level is seen within a known number of cycles, and
# they have no hold check against an unrelated clock.
set core_sync_stages [get_pins u_core.*stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -to $core_sync_stages
set_false_path -hold -to $core_sync_stages

# The staged entry, its table and index and the snapshot clear bit stand still
# while their request is high, and the core reads them only after its
# synchronizer has passed the request, at least two core cycles later. One
# core cycle on the wire keeps them ahead of the request.
set held_requests [get_cells {u_regs.stage_data* u_regs.commit_table* u_regs.commit_index* u_regs.snapshot_clear_reg*}]
set_max_delay 1000 -ignore_clock_latency -from $held_requests -to [get_clocks clk]
set_false_path -hold -from $held_requests -to [get_clocks clk]

# Crossings from clk to reg_clk
# The commit, BIST and snapshot acknowledges and the core reset flag enter
# two-flop synchronizers in the register file, bounded to one reg_clk cycle.
set register_sync_stages [get_pins {u_regs.u_commit_ack_sync.stage1_q*/D u_regs.u_bist_ack_sync.stage1_q*/D
  u_regs.u_snapshot_ack_sync.stage1_q*/D u_regs.u_reset_flag_sync.stage1_q*/D}]
set_max_delay 4000 -ignore_clock_latency -to $register_sync_stages
set_false_path -hold -to $register_sync_stages

# The BIST lookup hold must reach its synchronizer two reg_clk cycles after a
# start, because a register-port reset of three cycles can clear the request
# before the core answers and the next access must still see the run. The
# round trip is 1 ns of wire to the core, four core cycles through its
# synchronizer and the BIST state (one for a late first stage), and this wire,
# bounded to one core cycle, so the hold arrives 2 ns ahead of that edge.
set hold_sync_stage [get_pins u_regs.u_bist_hold_sync.stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -to $hold_sync_stage
set_false_path -hold -to $hold_sync_stage

# The BIST result and the counter snapshot are registered in the core no later
# than the edge at which their acknowledge rises. The BIST result then changes
# only at the next start, and the snapshot only at the next request, both
# after this request has fallen, and neither has a reset. The register file
# reads them two reg_clk cycles after the acknowledge at the earliest, so one
# reg_clk cycle on the wire keeps them ahead of it.
set held_results [get_cells {u_core.bist_fail* u_core.bist_first_* u_core.snapshot_counters* u_core.snapshot_last_error*}]
set_max_delay 4000 -ignore_clock_latency -from $held_results -to [get_clocks reg_clk]
set_false_path -hold -from $held_results -to [get_clocks reg_clk]
