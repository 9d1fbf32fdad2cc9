// Core clock domain of the resolver, with the lookup pipeline and its tables
//
// Lookups and commit slots enter at edge 0 and walk the service, tunnel,
// transport and adjacency levels, each of which registers the next level's
// bank address one cycle before the bank samples it. The result leaves from
// the output register at edge 15. Memory BIST takes the bank pins over once
// the pipeline has drained, and the error counters take one strobe pair per
// level and cycle.
module nhr_core
  import nhr_pkg::*;
#(
  parameter int LABEL_SLOTS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Requests
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [11:0]               req_service,
  input  logic [127:0]              req_key,

  // Results
  output logic                      res_valid,
  output logic [1:0]                res_status,
  output logic [3:0]                res_depth,
  output logic [32*LABEL_SLOTS-1:0] res_stack,
  output logic [7:0]                res_port,
  output logic [15:0]               res_rewrite,
  input  logic                      res_credit,

  // Commit handshake
  input  logic                      commit_request,
  input  logic [1:0]                commit_table,
  input  logic [11:0]               commit_index,
  input  logic [255:0]              stage_data,
  output logic                      commit_ack,

  // Memory BIST handshake
  input  logic                      bist_request,
  output logic                      bist_ack,
  output logic                      bist_hold,
  output logic [9:0]                bist_fail,
  output logic                      bist_first_valid,
  output logic [3:0]                bist_first_macro,
  output logic [10:0]               bist_first_address,

  // Error counter snapshot
  input  logic                      snapshot_request,
  input  logic                      snapshot_clear,
  output logic                      snapshot_ack,
  output logic [127:0]              snapshot_counters,
  output logic [31:0]               snapshot_last_error,

  // Core reset flag
  output logic                      core_reset_flag,
  input  logic                      reset_flag_ack
);

  // Admission
  logic accept;
  logic hold_lookups;
  logic reserve_slot;

  nhr_admission u_admission (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .accept(accept),
    .res_credit(res_credit),
    .hold_lookups(hold_lookups),
    .reserve_slot(reserve_slot)
  );

  // Commit engine
  logic         block_commits;
  logic         engine_idle;
  logic         engine_blocked;
  logic         commit_request_seen;
  logic         bist_request_seen;
  logic         requests_idle;
  logic         inject_slot;
  logic         written;
  logic [1:0]   slot_table;
  logic [11:0]  slot_index;
  logic [255:0] write_word;

  // No commit is taken while the core reset flag is up: the register domain
  // fails any commit it sees then, so a capture could only be stale.
  assign engine_blocked = block_commits | core_reset_flag;
  assign requests_idle = ~commit_request_seen & ~bist_request_seen;

  nhr_commit_engine u_commit_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .commit_request(commit_request),
    .commit_table(commit_table),
    .commit_index(commit_index),
    .stage_data(stage_data),
    .commit_ack(commit_ack),
    .block_commits(engine_blocked),
    .idle(engine_idle),
    .request_seen(commit_request_seen),
    .reserve_slot(reserve_slot),
    .inject_slot(inject_slot),
    .written(written),
    .slot_table(slot_table),
    .slot_index(slot_index),
    .write_word(write_word)
  );

  // Pipeline side of the bank pins
  logic [1:0]                     service_ce;
  logic                           service_we;
  logic [SERVICE_ADDR_BITS-1:0]   service_address;
  logic [1:0]                     tunnel_ce;
  logic                           tunnel_we;
  logic [TUNNEL_ADDR_BITS-1:0]    tunnel_address;
  logic [3:0]                     transport_ce;
  logic                           transport_we;
  logic [TRANSPORT_ADDR_BITS-1:0] transport_address;
  logic [1:0]                     adjacency_ce;
  logic                           adjacency_we;
  logic [ADJACENCY_ADDR_BITS-1:0] adjacency_address;

  assign written = service_we | tunnel_we | transport_we | adjacency_we;

  // Read data, in macro order
  logic [38:0]  service_rdata0;
  logic [38:0]  service_rdata1;
  logic [255:0] tunnel_rdata0;
  logic [255:0] tunnel_rdata1;
  logic [63:0]  small_rdata0;
  logic [63:0]  small_rdata1;
  logic [63:0]  small_rdata2;
  logic [63:0]  small_rdata3;
  logic [63:0]  small_rdata4;
  logic [63:0]  small_rdata5;

  // Error strobes
  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [11:0] service_error_index;
  logic [8:0]  tunnel_error_index;
  logic [9:0]  transport_error_index;
  logic [8:0]  adjacency_error_index;

  // Service level, edges 0 to 3
  logic        service_active;
  logic        service_valid;
  logic        service_slot;
  logic [1:0]  service_table;
  logic [1:0]  service_status;
  logic        service_depth;
  logic [19:0] service_label;
  logic [8:0]  service_pointer;
  logic [15:0] service_hash;

  nhr_service_level u_service_level (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .accept(accept),
    .request_service(req_service),
    .request_key(req_key),
    .inject_slot(inject_slot),
    .slot_table(slot_table),
    .slot_index(slot_index),
    .service_ce(service_ce),
    .service_we(service_we),
    .service_address(service_address),
    .service_rdata0(service_rdata0),
    .service_rdata1(service_rdata1),
    .tunnel_ce(tunnel_ce),
    .tunnel_we(tunnel_we),
    .tunnel_address(tunnel_address),
    .corrected(corrected[0]),
    .uncorrectable(uncorrectable[0]),
    .error_index(service_error_index),
    .active(service_active),
    .entry_valid(service_valid),
    .entry_slot(service_slot),
    .entry_table(service_table),
    .entry_status(service_status),
    .entry_depth(service_depth),
    .entry_label(service_label),
    .entry_pointer(service_pointer),
    .entry_hash(service_hash)
  );

  // Tunnel level, edges 4 to 7
  logic                         tunnel_active;
  logic                         tunnel_valid;
  logic                         tunnel_slot;
  logic [1:0]                   tunnel_table;
  logic [1:0]                   tunnel_status;
  logic [3:0]                   tunnel_depth;
  logic [LABEL_SLOTS-1:0][19:0] tunnel_stack;
  logic [2:0]                   tunnel_tc;
  logic [7:0]                   tunnel_ttl;
  logic [9:0]                   tunnel_member;
  logic [7:0]                   tunnel_hash;

  nhr_tunnel_level #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_tunnel_level (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(service_valid),
    .in_slot(service_slot),
    .in_table(service_table),
    .in_status(service_status),
    .in_depth(service_depth),
    .in_label(service_label),
    .in_pointer(service_pointer),
    .in_hash(service_hash),
    .slot_index(slot_index[9:0]),
    .tunnel_rdata0(tunnel_rdata0),
    .tunnel_rdata1(tunnel_rdata1),
    .transport_ce(transport_ce),
    .transport_we(transport_we),
    .transport_address(transport_address),
    .corrected(corrected[1]),
    .uncorrectable(uncorrectable[1]),
    .error_index(tunnel_error_index),
    .active(tunnel_active),
    .merge_valid(tunnel_valid),
    .merge_slot(tunnel_slot),
    .merge_table(tunnel_table),
    .merge_status(tunnel_status),
    .merge_depth(tunnel_depth),
    .merge_stack(tunnel_stack),
    .merge_tc(tunnel_tc),
    .merge_ttl(tunnel_ttl),
    .merge_index(tunnel_member),
    .merge_hash(tunnel_hash)
  );

  // Transport level, edges 8 to 11
  logic                         transport_active;
  logic                         transport_valid;
  logic [1:0]                   transport_status;
  logic [3:0]                   transport_depth;
  logic [LABEL_SLOTS-1:0][19:0] transport_stack;
  logic [2:0]                   transport_tc;
  logic [7:0]                   transport_ttl;
  logic [8:0]                   transport_member;

  nhr_transport_level #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_transport_level (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(tunnel_valid),
    .in_slot(tunnel_slot),
    .in_table(tunnel_table),
    .in_status(tunnel_status),
    .in_depth(tunnel_depth),
    .in_stack(tunnel_stack),
    .in_tc(tunnel_tc),
    .in_ttl(tunnel_ttl),
    .in_index(tunnel_member),
    .in_hash(tunnel_hash),
    .slot_index(slot_index[8:0]),
    .transport_rdata0(small_rdata0),
    .transport_rdata1(small_rdata1),
    .transport_rdata2(small_rdata2),
    .transport_rdata3(small_rdata3),
    .adjacency_ce(adjacency_ce),
    .adjacency_we(adjacency_we),
    .adjacency_address(adjacency_address),
    .corrected(corrected[2]),
    .uncorrectable(uncorrectable[2]),
    .error_index(transport_error_index),
    .active(transport_active),
    .address_valid(transport_valid),
    .address_status(transport_status),
    .address_depth(transport_depth),
    .address_stack(transport_stack),
    .address_tc(transport_tc),
    .address_ttl(transport_ttl),
    .address_index(transport_member)
  );

  // Adjacency level, edges 12 to 14
  logic                         adjacency_active;
  logic                         adjacency_valid;
  logic [1:0]                   adjacency_status;
  logic [3:0]                   adjacency_depth;
  logic [LABEL_SLOTS-1:0][19:0] adjacency_stack;
  logic [2:0]                   adjacency_tc;
  logic [7:0]                   adjacency_ttl;
  logic [7:0]                   adjacency_port;
  logic [15:0]                  adjacency_rewrite;

  nhr_adjacency_level #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_adjacency_level (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(transport_valid),
    .in_status(transport_status),
    .in_depth(transport_depth),
    .in_stack(transport_stack),
    .in_tc(transport_tc),
    .in_ttl(transport_ttl),
    .in_index(transport_member),
    .adjacency_rdata0(small_rdata4),
    .adjacency_rdata1(small_rdata5),
    .corrected(corrected[3]),
    .uncorrectable(uncorrectable[3]),
    .error_index(adjacency_error_index),
    .active(adjacency_active),
    .entry_valid(adjacency_valid),
    .entry_status(adjacency_status),
    .entry_depth(adjacency_depth),
    .entry_stack(adjacency_stack),
    .entry_tc(adjacency_tc),
    .entry_ttl(adjacency_ttl),
    .entry_port(adjacency_port),
    .entry_rewrite(adjacency_rewrite)
  );

  // Result, edge 15
  nhr_result #(
    .LABEL_SLOTS(LABEL_SLOTS)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(adjacency_valid),
    .in_status(adjacency_status),
    .in_depth(adjacency_depth),
    .in_stack(adjacency_stack),
    .in_tc(adjacency_tc),
    .in_ttl(adjacency_ttl),
    .in_port(adjacency_port),
    .in_rewrite(adjacency_rewrite),
    .res_valid(res_valid),
    .res_status(res_status),
    .res_depth(res_depth),
    .res_stack(res_stack),
    .res_port(res_port),
    .res_rewrite(res_rewrite)
  );

  // Memory BIST
  // The pipeline counts as empty only while req_ready is low, because a
  // lookup can still be accepted in the first cycle that lookups are held.
  logic         pipeline_empty;
  logic         bist_active;
  logic [9:0]   bist_ce;
  logic [9:0]   bist_we;
  logic [10:0]  bist_address;
  logic [255:0] bist_wdata;

  assign pipeline_empty = ~req_ready & engine_idle & ~service_active & ~tunnel_active & ~transport_active & ~adjacency_active;
  assign bist_hold = hold_lookups;

  nhr_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_request(bist_request),
    .pipeline_empty(pipeline_empty),
    .hold_lookups(hold_lookups),
    .block_commits(block_commits),
    .start_blocked(core_reset_flag),
    .request_seen(bist_request_seen),
    .bist_active(bist_active),
    .ram_ce(bist_ce),
    .ram_we(bist_we),
    .ram_addr(bist_address),
    .ram_wdata(bist_wdata),
    .rdata_service0(service_rdata0),
    .rdata_service1(service_rdata1),
    .rdata_tunnel0(tunnel_rdata0),
    .rdata_tunnel1(tunnel_rdata1),
    .rdata_small0(small_rdata0),
    .rdata_small1(small_rdata1),
    .rdata_small2(small_rdata2),
    .rdata_small3(small_rdata3),
    .rdata_small4(small_rdata4),
    .rdata_small5(small_rdata5),
    .bist_ack(bist_ack),
    .bist_fail(bist_fail),
    .bist_first_valid(bist_first_valid),
    .bist_first_macro(bist_first_macro),
    .bist_first_address(bist_first_address)
  );

  // Bank pins, BIST or pipeline
  logic [9:0]                     ram_ce;
  logic [9:0]                     ram_we;
  logic [SERVICE_ADDR_BITS-1:0]   service_pin_address;
  logic [TUNNEL_ADDR_BITS-1:0]    tunnel_pin_address;
  logic [TRANSPORT_ADDR_BITS-1:0] transport_pin_address;
  logic [ADJACENCY_ADDR_BITS-1:0] adjacency_pin_address;
  logic [255:0]                   pin_wdata;

  assign ram_ce = bist_active ? bist_ce : {adjacency_ce, transport_ce, tunnel_ce, service_ce};
  assign ram_we = bist_active ? bist_we : {{2{adjacency_we}}, {4{transport_we}}, {2{tunnel_we}}, {2{service_we}}};
  assign service_pin_address = bist_active ? bist_address : service_address;
  assign tunnel_pin_address = bist_active ? bist_address[TUNNEL_ADDR_BITS-1:0] : tunnel_address;
  assign transport_pin_address = bist_active ? bist_address[TRANSPORT_ADDR_BITS-1:0] : transport_address;
  assign adjacency_pin_address = bist_active ? bist_address[ADJACENCY_ADDR_BITS-1:0] : adjacency_address;
  assign pin_wdata = bist_active ? bist_wdata : write_word;

  // Banks
  nhr_sram_service u_service_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(service_pin_address),
    .wdata(pin_wdata[38:0]),
    .rdata(service_rdata0)
  );

  nhr_sram_service u_service_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(service_pin_address),
    .wdata(pin_wdata[38:0]),
    .rdata(service_rdata1)
  );

  nhr_sram_tunnel u_tunnel_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(tunnel_pin_address),
    .wdata(pin_wdata),
    .rdata(tunnel_rdata0)
  );

  nhr_sram_tunnel u_tunnel_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(tunnel_pin_address),
    .wdata(pin_wdata),
    .rdata(tunnel_rdata1)
  );

  nhr_sram_small u_transport_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[4]),
    .we(ram_we[4]),
    .addr(transport_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata0)
  );

  nhr_sram_small u_transport_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[5]),
    .we(ram_we[5]),
    .addr(transport_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata1)
  );

  nhr_sram_small u_transport_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[6]),
    .we(ram_we[6]),
    .addr(transport_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata2)
  );

  nhr_sram_small u_transport_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[7]),
    .we(ram_we[7]),
    .addr(transport_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata3)
  );

  nhr_sram_small u_adjacency_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[8]),
    .we(ram_we[8]),
    .addr(adjacency_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata4)
  );

  nhr_sram_small u_adjacency_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce[9]),
    .we(ram_we[9]),
    .addr(adjacency_pin_address),
    .wdata(pin_wdata[63:0]),
    .rdata(small_rdata5)
  );

  // Error counters
  nhr_error_counters u_error_counters (
    .clk(clk),
    .rst_n(rst_n),
    .corrected(corrected),
    .uncorrectable(uncorrectable),
    .error_index0(service_error_index),
    .error_index1(12'(tunnel_error_index)),
    .error_index2(12'(transport_error_index)),
    .error_index3(12'(adjacency_error_index)),
    .snapshot_request(snapshot_request),
    .snapshot_clear(snapshot_clear),
    .snapshot_ack(snapshot_ack),
    .snapshot_counters(snapshot_counters),
    .snapshot_last_error(snapshot_last_error)
  );

  // Core reset flag
  nhr_reset_flag u_reset_flag (
    .clk(clk),
    .rst_n(rst_n),
    .reset_flag_ack(reset_flag_ack),
    .requests_idle(requests_idle),
    .core_reset_flag(core_reset_flag)
  );

endmodule
