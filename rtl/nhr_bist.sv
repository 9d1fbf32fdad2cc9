// Memory BIST: March C- over all ten table macros at once
//
// A start from the register domain holds lookups and commits, waits for the
// pipeline to drain, and then runs March C- on every macro from one address
// counter, first over a solid and then over a checkerboard background. A
// 256-word macro takes part only while the address is below 256. Every read is
// compared in the cycle after the macro samples it, and the fail bit of each
// macro and the first failure stay put for the register domain until the next
// start.
module nhr_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_request,
  input  logic         start_blocked,
  output logic         request_seen,
  input  logic         pipeline_empty,
  output logic         hold_lookups,
  output logic         block_commits,
  output logic         bist_active,
  output logic [9:0]   ram_ce,
  output logic [9:0]   ram_we,
  output logic [10:0]  ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [38:0]  rdata_service0,
  input  logic [38:0]  rdata_service1,
  input  logic [255:0] rdata_tunnel0,
  input  logic [255:0] rdata_tunnel1,
  input  logic [63:0]  rdata_small0,
  input  logic [63:0]  rdata_small1,
  input  logic [63:0]  rdata_small2,
  input  logic [63:0]  rdata_small3,
  input  logic [63:0]  rdata_small4,
  input  logic [63:0]  rdata_small5,
  output logic         bist_ack,
  output logic [9:0]   bist_fail,
  output logic         bist_first_valid,
  output logic [3:0]   bist_first_macro,
  output logic [10:0]  bist_first_address
);

  // Start request
  logic [0:0] request_synced;

  nhr_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .async_in(bist_request),
    .sync_out(request_synced)
  );

  // The state codes carry the outputs, so that hold_lookups, block_commits,
  // bist_active and bist_ack come straight from flops. bist_ack crosses to the
  // register domain and must not glitch, so synthesis must keep the encoding.
  typedef enum logic [4:0] {
    STATE_IDLE  = 5'b00000,
    STATE_DRAIN = 5'b11000,
    STATE_RUN   = 5'b11100,
    STATE_FLUSH = 5'b11101,
    STATE_DONE  = 5'b10010
  } state_t;

  (* fsm_encoding = "none" *) state_t state_q;
  logic   armed_q;
  logic   start;
  logic   run_last;
  logic   compare_pending;

  assign start = (state_q == STATE_IDLE) && armed_q && request_synced[0] && !start_blocked;
  assign request_seen = request_synced[0];

  // A request already high after reset is ignored until it has been seen
  // low. The flag also records a request that fell during a run, which then
  // ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!request_synced[0]) begin
      armed_q <= 1'b1;
    end else if (start) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (pipeline_empty) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (run_last) begin
            state_q <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (!compare_pending) begin
            if (armed_q || !request_synced[0]) begin
              state_q <= STATE_IDLE;
            end else begin
              state_q <= STATE_DONE;
            end
          end
        end
        STATE_DONE: begin
          if (!request_synced[0]) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign hold_lookups = state_q[4];
  assign block_commits = state_q[3];
  assign bist_active = state_q[2];
  assign bist_ack = state_q[1];

  // March sequence
  // Elements 0 to 5: up (w D), up (r D, w ~D), up (r ~D, w D),
  // down (r D, w ~D), down (r ~D, w D), up (r D).
  logic        background_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [10:0] address_q;

  logic element_reads;
  logic element_writes;
  logic two_operations;
  logic descending;
  logic read_inverted;
  logic write_inverted;
  logic operation_write;
  logic operation_inverted;
  logic last_address;
  logic element_last;
  logic turn_around;

  assign element_reads = (element_q != 3'd0);
  assign element_writes = (element_q != 3'd5);
  assign two_operations = element_reads && element_writes;
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_inverted = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_inverted = (element_q == 3'd1) || (element_q == 3'd3);
  assign turn_around = (element_q == 3'd2) || (element_q == 3'd4);

  assign operation_write = two_operations ? phase_q : element_writes;
  assign operation_inverted = operation_write ? write_inverted : read_inverted;

  assign last_address = descending ? (address_q == 11'd0) : (&address_q);
  assign element_last = last_address && (!two_operations || phase_q);
  assign run_last = element_last && (element_q == 3'd5) && background_q;

  // The address keeps its value where the direction turns, because the next
  // element starts where the last one ended, and otherwise wraps around.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      background_q <= 1'b0;
      element_q <= 3'd0;
      phase_q <= 1'b0;
      address_q <= 11'd0;
    end else if (state_q == STATE_RUN) begin
      if (two_operations && !phase_q) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (!(element_last && turn_around)) begin
          address_q <= descending ? address_q - 11'd1 : address_q + 11'd1;
        end
        if (element_last) begin
          if (element_q == 3'd5) begin
            element_q <= 3'd0;
            background_q <= 1'b1;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // Macro inputs
  // Macros 0 and 1 are the service banks with 2048 words, the rest have 256.
  logic [9:0]  operation_enables;
  logic        pattern_even;
  logic        pattern_odd;
  logic [9:0]  ram_ce_q;
  logic [9:0]  ram_we_q;
  logic [10:0] ram_addr_q;
  logic        pattern_even_q;
  logic        pattern_odd_q;

  assign operation_enables = (state_q == STATE_RUN) ? {{8{address_q[10:8] == 3'd0}}, 2'b11} : 10'd0;

  // The checkerboard has data bit i equal to i mod 2, inverted at odd addresses
  assign pattern_even = (background_q & address_q[0]) ^ operation_inverted;
  assign pattern_odd = (background_q & ~address_q[0]) ^ operation_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= '0;
      ram_we_q <= '0;
    end else begin
      ram_ce_q <= operation_enables;
      ram_we_q <= operation_enables & {10{operation_write}};
    end
  end

  always_ff @(posedge clk) begin
    ram_addr_q <= address_q;
    pattern_even_q <= pattern_even;
    pattern_odd_q <= pattern_odd;
  end

  assign ram_ce = ram_ce_q;
  assign ram_we = ram_we_q;
  assign ram_addr = ram_addr_q;
  assign ram_wdata = {128{pattern_odd_q, pattern_even_q}};

  // Read tracking
  // The macro samples the inputs one edge after they are registered here and
  // returns the word one edge later.
  logic [9:0]  read_sampled_q;
  logic        expected_even_q;
  logic        expected_odd_q;
  logic [10:0] address_sampled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sampled_q <= '0;
    end else begin
      read_sampled_q <= ram_ce_q & ~ram_we_q;
    end
  end

  always_ff @(posedge clk) begin
    expected_even_q <= pattern_even_q;
    expected_odd_q <= pattern_odd_q;
    address_sampled_q <= ram_addr_q;
  end

  assign compare_pending = (|ram_ce_q) || (|read_sampled_q);

  // Compare
  logic [255:0] expected_word;
  logic [9:0]   mismatch;
  logic [9:0]   mismatch_q;
  logic [10:0]  address_compared_q;

  assign expected_word = {128{expected_odd_q, expected_even_q}};

  assign mismatch[0] = |(rdata_service0 ^ expected_word[38:0]);
  assign mismatch[1] = |(rdata_service1 ^ expected_word[38:0]);
  assign mismatch[2] = |(rdata_tunnel0 ^ expected_word);
  assign mismatch[3] = |(rdata_tunnel1 ^ expected_word);
  assign mismatch[4] = |(rdata_small0 ^ expected_word[63:0]);
  assign mismatch[5] = |(rdata_small1 ^ expected_word[63:0]);
  assign mismatch[6] = |(rdata_small2 ^ expected_word[63:0]);
  assign mismatch[7] = |(rdata_small3 ^ expected_word[63:0]);
  assign mismatch[8] = |(rdata_small4 ^ expected_word[63:0]);
  assign mismatch[9] = |(rdata_small5 ^ expected_word[63:0]);

  // The mismatch is registered before it reaches the fail bits, to keep the
  // macro read, the 256-bit compare and the first-failure choice out of one
  // cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= read_sampled_q & mismatch;
    end
  end

  always_ff @(posedge clk) begin
    address_compared_q <= address_sampled_q;
  end

  // Results
  logic [3:0]  lowest_mismatch;
  logic [9:0]  fail_q;
  logic        first_valid_q;
  logic [3:0]  first_macro_q;
  logic [10:0] first_address_q;

  always_comb begin
    lowest_mismatch = 4'd0;
    for (int macro = 9; macro >= 0; macro--) begin
      if (mismatch_q[macro]) begin
        lowest_mismatch = 4'(macro);
      end
    end
  end

  // The results have no reset. The register domain may capture them up to two
  // reg_clk cycles after a core reset that follows the acknowledge, so they
  // change only at the next start.
  always_ff @(posedge clk) begin
    if (start) begin
      fail_q <= '0;
      first_valid_q <= 1'b0;
      first_macro_q <= 4'd0;
      first_address_q <= 11'd0;
    end else begin
      fail_q <= fail_q | mismatch_q;
      if (!first_valid_q && (|mismatch_q)) begin
        first_valid_q <= 1'b1;
        first_macro_q <= lowest_mismatch;
        first_address_q <= address_compared_q;
      end
    end
  end

  assign bist_fail = fail_q;
  assign bist_first_valid = first_valid_q;
  assign bist_first_macro = first_macro_q;
  assign bist_first_address = first_address_q;

endmodule
