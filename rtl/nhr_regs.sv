// Register file of the resolver and the register-domain side of the crossings
//
// An access is decided in the first cycle in which reg_req is seen with no
// acknowledge going out, and reg_ack follows one edge later. A stalled or
// waiting access is simply decided again in each later cycle. Commits, BIST
// and counter snapshots cross to the core as request levels answered by
// acknowledge levels, and a new request starts only while its request and its
// synchronized acknowledge are both low. While the core's reset flag is seen,
// every open handshake is dropped, and an unfinished one reports a failure.
module nhr_regs
  import nhr_pkg::*;
#(
  parameter int LABEL_SLOTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // Commit
  output logic         commit_request,
  output logic [1:0]   commit_table,
  output logic [11:0]  commit_index,
  output logic [255:0] stage_data,
  input  logic         commit_ack,

  // Memory BIST
  output logic         bist_request,
  input  logic         bist_ack,
  input  logic         bist_hold,
  input  logic [9:0]   bist_fail,
  input  logic         bist_first_valid,
  input  logic [3:0]   bist_first_macro,
  input  logic [10:0]  bist_first_address,

  // Error counter snapshot
  output logic         snapshot_request,
  output logic         snapshot_clear,
  input  logic         snapshot_ack,
  input  logic [127:0] snapshot_counters,
  input  logic [31:0]  snapshot_last_error,

  // Core reset flag
  input  logic         core_reset_flag,
  output logic         reset_flag_ack
);

  // Levels from the core
  logic commit_ack_sync;
  logic bist_ack_sync;
  logic bist_hold_sync;
  logic snapshot_ack_sync;
  logic flag_sync;

  nhr_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk(clk),
    .async_in(commit_ack),
    .sync_out(commit_ack_sync)
  );

  nhr_sync #(.WIDTH(1)) u_bist_ack_sync (
    .clk(clk),
    .async_in(bist_ack),
    .sync_out(bist_ack_sync)
  );

  // The core's lookup hold keeps a run in sight through a register-port reset,
  // which clears the request while the run goes on to its end.
  nhr_sync #(.WIDTH(1)) u_bist_hold_sync (
    .clk(clk),
    .async_in(bist_hold),
    .sync_out(bist_hold_sync)
  );

  nhr_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk(clk),
    .async_in(snapshot_ack),
    .sync_out(snapshot_ack_sync)
  );

  nhr_sync #(.WIDTH(1)) u_reset_flag_sync (
    .clk(clk),
    .async_in(core_reset_flag),
    .sync_out(flag_sync)
  );

  // Register state
  logic             ack_q;
  logic             err_q;
  logic [31:0]      rdata_q;
  logic [7:0][31:0] stage_words;
  logic [1:0]       table_q;
  logic [11:0]      index_q;
  logic             commit_request_q;
  logic             commit_done_q;
  logic             commit_error_q;
  logic             bist_request_q;
  logic             bist_done_q;
  logic             bist_aborted_q;
  logic [9:0]       bist_fail_q;
  logic             bist_first_valid_q;
  logic [3:0]       bist_first_macro_q;
  logic [10:0]      bist_first_address_q;
  logic             snapshot_request_q;
  logic             snapshot_clear_q;

  logic commit_busy;
  logic bist_held;
  logic bist_busy;
  logic bist_running;
  logic bist_pass;

  assign commit_busy = commit_request_q || commit_ack_sync;
  assign bist_held = bist_request_q || bist_hold_sync;
  assign bist_busy = bist_held || bist_ack_sync;
  assign bist_running = bist_request_q && !bist_done_q;
  assign bist_pass = bist_done_q && (bist_fail_q == '0);

  // Read words
  logic [31:0] id_word;
  logic [31:0] status_word;
  logic [31:0] commit_word;
  logic [31:0] commit_status_word;
  logic [31:0] bist_status_word;
  logic [31:0] bist_fail_word;
  logic [31:0] stage_word;
  logic [31:0] snapshot_word;

  assign stage_word = stage_words[reg_addr[2:0]];
  assign id_word = {ID_CODE, ID_VERSION, 8'(LABEL_SLOTS)};
  assign status_word = {28'd0, bist_busy, commit_request_q, bist_held, flag_sync};
  assign commit_word = {14'd0, table_q, 4'd0, index_q};
  // Software sees busy until done or error. The stall lasts a few cycles
  // longer, until the core's acknowledge is seen low again.
  assign commit_status_word = {29'd0, commit_error_q, commit_done_q, commit_request_q};
  assign bist_status_word = {18'd0, bist_fail_q, bist_aborted_q, bist_pass, bist_done_q, bist_running};
  assign bist_fail_word = {bist_first_valid_q, 11'd0, bist_first_macro_q, 5'd0, bist_first_address_q};

  // Corrected counters sit below the uncorrectable ones, so the low three
  // address bits index the sixteen-bit fields of the snapshot directly.
  assign snapshot_word = (reg_addr == REG_LAST_ERROR) ? snapshot_last_error : {16'd0, snapshot_counters[16*reg_addr[2:0] +: 16]};

  // Address decode
  logic access_open;
  logic stage_address;
  logic snapshot_address;
  logic start_bit;
  logic release_bit;

  assign access_open = reg_req && !ack_q;
  assign stage_address = (reg_addr >= REG_STAGE0) && (reg_addr <= REG_STAGE7);
  assign snapshot_address = (reg_addr >= REG_CORRECTED0) && (reg_addr <= REG_LAST_ERROR);
  assign start_bit = reg_wdata[0];
  assign release_bit = reg_wdata[1];

  // Access decision
  logic        access_done;
  logic        access_error;
  logic [31:0] read_word;
  logic        stage_write;
  logic        commit_start;
  logic        bist_start;
  logic        bist_release;
  logic        snapshot_needed;

  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    read_word = '0;
    stage_write = 1'b0;
    commit_start = 1'b0;
    bist_start = 1'b0;
    bist_release = 1'b0;
    snapshot_needed = 1'b0;

    if (stage_address) begin
      if (!reg_we) begin
        access_done = 1'b1;
        read_word = stage_word;
      end else if (!commit_busy) begin
        access_done = 1'b1;
        stage_write = 1'b1;
      end
    end else if (snapshot_address) begin
      if (reg_we) begin
        access_done = 1'b1;
        access_error = 1'b1;
      end else begin
        snapshot_needed = 1'b1;
      end
    end else begin
      case (reg_addr)
        REG_ID: begin
          access_done = 1'b1;
          access_error = reg_we;
          read_word = id_word;
        end

        REG_STATUS: begin
          access_done = 1'b1;
          access_error = reg_we;
          read_word = status_word;
        end

        REG_COMMIT: begin
          if (!reg_we) begin
            access_done = 1'b1;
            read_word = commit_word;
          end else if (flag_sync) begin
            access_done = 1'b1;
            access_error = 1'b1;
          end else if (!commit_busy) begin
            access_done = 1'b1;
            commit_start = 1'b1;
          end
        end

        REG_COMMIT_STATUS: begin
          access_done = 1'b1;
          access_error = reg_we;
          read_word = commit_status_word;
        end

        // Start and release in one write always breaks one of the two rules,
        // so such a write is refused as a whole.
        REG_BIST_CONTROL: begin
          if (!reg_we) begin
            access_done = 1'b1;
          end else if (start_bit && flag_sync) begin
            access_done = 1'b1;
            access_error = 1'b1;
          end else if (!commit_busy) begin
            access_done = 1'b1;
            if (start_bit && release_bit) begin
              access_error = 1'b1;
            end else if (start_bit) begin
              access_error = bist_busy;
              bist_start = !bist_busy;
            end else if (release_bit) begin
              access_error = !bist_done_q;
              bist_release = bist_done_q;
            end
          end
        end

        REG_BIST_STATUS: begin
          access_done = 1'b1;
          access_error = reg_we;
          read_word = bist_status_word;
        end

        REG_BIST_FAIL: begin
          access_done = 1'b1;
          access_error = reg_we;
          read_word = bist_fail_word;
        end

        REG_ERROR_CONTROL: begin
          if (!reg_we) begin
            access_done = 1'b1;
          end else if (flag_sync) begin
            access_done = 1'b1;
            access_error = 1'b1;
          end else if (start_bit) begin
            snapshot_needed = 1'b1;
          end else begin
            access_done = 1'b1;
          end
        end

        default: begin
          access_done = 1'b1;
          access_error = 1'b1;
        end
      endcase
    end

    // Snapshot handshake, one request per access
    if (snapshot_needed) begin
      if (flag_sync) begin
        access_done = 1'b1;
        access_error = 1'b1;
      end else if (snapshot_request_q && snapshot_ack_sync) begin
        access_done = 1'b1;
        read_word = snapshot_word;
      end
    end

    if (!access_open) begin
      access_done = 1'b0;
      stage_write = 1'b0;
      commit_start = 1'b0;
      bist_start = 1'b0;
      bist_release = 1'b0;
      snapshot_needed = 1'b0;
    end
  end

  logic snapshot_start;
  logic snapshot_finish;

  assign snapshot_start = snapshot_needed && !flag_sync && !snapshot_request_q && !snapshot_ack_sync;
  assign snapshot_finish = snapshot_needed && access_done;

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= access_done;
      err_q <= access_done && access_error;
      rdata_q <= (access_done && !access_error && !reg_we) ? read_word : 32'd0;
    end
  end

  // Staging words and commit target
  // These keep their values through a register-port reset, so that a commit
  // the core has already captured is written to the entry software named.
  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_words[reg_addr[2:0]] <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      table_q <= reg_wdata[17:16];
      index_q <= reg_wdata[11:0];
    end
  end

  // Commit handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request_q <= 1'b0;
      commit_done_q <= 1'b0;
      commit_error_q <= 1'b0;
    end else if (commit_start) begin
      commit_request_q <= 1'b1;
      commit_done_q <= 1'b0;
      commit_error_q <= 1'b0;
    end else if (commit_request_q && flag_sync) begin
      commit_request_q <= 1'b0;
      commit_done_q <= 1'b1;
      commit_error_q <= 1'b1;
    end else if (commit_request_q && commit_ack_sync) begin
      commit_request_q <= 1'b0;
      commit_done_q <= 1'b1;
    end
  end

  // BIST handshake and results
  logic bist_capture;

  assign bist_capture = bist_request_q && bist_ack_sync && !bist_done_q && !flag_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_aborted_q <= 1'b0;
    end else if (bist_start) begin
      bist_request_q <= 1'b1;
      bist_done_q <= 1'b0;
      bist_aborted_q <= 1'b0;
    end else if (flag_sync) begin
      bist_request_q <= 1'b0;
      bist_aborted_q <= bist_aborted_q || bist_running;
    end else if (bist_release) begin
      bist_request_q <= 1'b0;
    end else if (bist_capture) begin
      bist_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_fail_q <= '0;
      bist_first_valid_q <= 1'b0;
      bist_first_macro_q <= '0;
      bist_first_address_q <= '0;
    end else if (bist_capture) begin
      bist_fail_q <= bist_fail;
      bist_first_valid_q <= bist_first_valid;
      bist_first_macro_q <= bist_first_macro;
      bist_first_address_q <= bist_first_address;
    end
  end

  // Snapshot handshake
  // snapshot_clear has no reset, because a reset that changed it could catch
  // the core in the middle of sampling it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request_q <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_finish || flag_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_clear_q <= reg_we;
    end
  end

  // Core reset flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag_ack <= 1'b0;
    end else begin
      reset_flag_ack <= flag_sync;
    end
  end

  // Outputs
  // The synchronized reset gates the acknowledge directly, so that no access
  // completes in the cycle before the first edge at which the logic is reset.
  // The requests to the core leave straight from their flops, because logic
  // ahead of a synchronizer could glitch.
  assign reg_ack = ack_q && rst_n;
  assign reg_err = err_q && rst_n;
  assign reg_rdata = rdata_q;
  assign commit_request = commit_request_q;
  assign commit_table = table_q;
  assign commit_index = index_q;
  assign stage_data = stage_words;
  assign bist_request = bist_request_q;
  assign snapshot_request = snapshot_request_q;
  assign snapshot_clear = snapshot_clear_q;

endmodule
