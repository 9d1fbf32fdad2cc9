// Trent-NHR hierarchical next-hop resolver
//
// Lookups walk the service, tunnel, transport and adjacency tables in a fixed
// pipeline on clk and leave on the east edge under credits. The register port
// on reg_clk stages and commits entries, starts memory BIST and reads the error
// counters; every request to the core crosses as a level with an acknowledge.
module nhr #(
  parameter int LABEL_SLOTS = 14
) (
  // Core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests from the parser
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [11:0]               req_service,
  input  logic [127:0]              req_key,

  // Results to the header editor
  output logic                      res_valid,
  output logic [1:0]                res_status,
  output logic [3:0]                res_depth,
  output logic [32*LABEL_SLOTS-1:0] res_stack,
  output logic [7:0]                res_port,
  output logic [15:0]               res_rewrite,
  input  logic                      res_credit,

  // Register port
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic                      reg_err,
  output logic [31:0]               reg_rdata,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // Clocks and resets
  logic reg_clk_muxed;
  logic core_rst_n;
  logic regs_rst_n;

  nhr_clock_mux u_reg_clock_mux (
    .clk_func(reg_clk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(reg_clk_muxed)
  );

  nhr_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  nhr_reset_sync u_regs_reset_sync (
    .clk(reg_clk_muxed),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(regs_rst_n)
  );

  // Crossings, register domain to core
  logic         commit_request;
  logic [1:0]   commit_table;
  logic [11:0]  commit_index;
  logic [255:0] stage_data;
  logic         bist_request;
  logic         snapshot_request;
  logic         snapshot_clear;
  logic         reset_flag_ack;

  // Crossings, core to register domain
  logic         commit_ack;
  logic         bist_ack;
  logic         bist_hold;
  logic [9:0]   bist_fail;
  logic         bist_first_valid;
  logic [3:0]   bist_first_macro;
  logic [10:0]  bist_first_address;
  logic         snapshot_ack;
  logic [127:0] snapshot_counters;
  logic [31:0]  snapshot_last_error;
  logic         core_reset_flag;

  nhr_core #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_service(req_service),
    .req_key(req_key),
    .res_valid(res_valid),
    .res_status(res_status),
    .res_depth(res_depth),
    .res_stack(res_stack),
    .res_port(res_port),
    .res_rewrite(res_rewrite),
    .res_credit(res_credit),
    .commit_request(commit_request),
    .commit_table(commit_table),
    .commit_index(commit_index),
    .stage_data(stage_data),
    .commit_ack(commit_ack),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_hold(bist_hold),
    .bist_fail(bist_fail),
    .bist_first_valid(bist_first_valid),
    .bist_first_macro(bist_first_macro),
    .bist_first_address(bist_first_address),
    .snapshot_request(snapshot_request),
    .snapshot_clear(snapshot_clear),
    .snapshot_ack(snapshot_ack),
    .snapshot_counters(snapshot_counters),
    .snapshot_last_error(snapshot_last_error),
    .core_reset_flag(core_reset_flag),
    .reset_flag_ack(reset_flag_ack)
  );

  nhr_regs #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_regs (
    .clk(reg_clk_muxed),
    .rst_n(regs_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .commit_request(commit_request),
    .commit_table(commit_table),
    .commit_index(commit_index),
    .stage_data(stage_data),
    .commit_ack(commit_ack),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_hold(bist_hold),
    .bist_fail(bist_fail),
    .bist_first_valid(bist_first_valid),
    .bist_first_macro(bist_first_macro),
    .bist_first_address(bist_first_address),
    .snapshot_request(snapshot_request),
    .snapshot_clear(snapshot_clear),
    .snapshot_ack(snapshot_ack),
    .snapshot_counters(snapshot_counters),
    .snapshot_last_error(snapshot_last_error),
    .core_reset_flag(core_reset_flag),
    .reset_flag_ack(reset_flag_ack)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
