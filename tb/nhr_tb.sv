// Self-checking testbench of nhr, one run per +test=NAME
module nhr_tb;

  import nhr_tb_pkg::*;
  import nhr_model_pkg::*;

  // Clocks and resets
  real core_half;
  real register_half;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Lookups and results
  logic                      req_valid;
  logic                      req_ready;
  logic [11:0]               req_service;
  logic [127:0]              req_key;
  logic                      res_valid;
  logic [1:0]                res_status;
  logic [3:0]                res_depth;
  logic [32*LABEL_SLOTS-1:0] res_stack;
  logic [7:0]                res_port;
  logic [15:0]               res_rewrite;
  logic                      res_credit;

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  // Test
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nhr dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 0;
    forever #(core_half) clk = ~clk;
  end

  // 4.006 ns, so the register clock drifts through every phase of the core clock
  initial begin
    reg_clk = 0;
    #0.3;
    forever #(register_half) reg_clk = ~reg_clk;
  end

  // The register port runs on clk in test mode
  logic port_clk;

  assign port_clk = test_mode ? clk : reg_clk;

  function automatic real port_half();
    return test_mode ? core_half : register_half;
  endfunction

  nhr_model model;

  // Stimulus, the same for every simulator seed
  class Stimulus;

    logic [63:0] state;

    function new(string name);
      state = 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < name.len(); i++)
        state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function logic [127:0] key();
      return {next(), next()};
    endfunction

    // Mostly valid entries with deep stacks, some punted or invalid
    function entry_t entry(int table_id);
      entry_t result = empty_entry();
      int roll = below(100);
      result.valid = (roll >= 3);
      result.punt = (roll >= 3 && roll < 6);
      foreach (result.labels[k])
        result.labels[k] = 20'(next());
      result.tc = 3'(next());
      result.ttl = 8'(next());
      result.port = 8'(next());
      result.rewrite = 16'(next());
      result.reserved = 16'(next());
      case (table_id)
        SERVICE: begin
          result.push = (below(10) < 7) ? 1 : 0;
          result.pointer = below(TABLE_ENTRIES[TUNNEL]);
        end
        TUNNEL: begin
          roll = below(100);
          result.push = (roll < 1) ? 11 + below(5) : (roll < 45) ? 8 + below(3) : (roll < 75) ? 4 + below(4) : below(4);
          result.pointer = below(TABLE_ENTRIES[TRANSPORT]);
          result.group = below(16);
        end
        TRANSPORT: begin
          result.push = (below(100) < 1) ? 3 : below(3);
          result.pointer = below(TABLE_ENTRIES[ADJACENCY]);
          result.group = below(16);
        end
        default: begin
          result.push = below(2);
        end
      endcase
      return result;
    endfunction

    // A valid entry with a single-member group
    function entry_t chain(int table_id, int push, int pointer);
      entry_t result = entry(table_id);
      result.valid = 1;
      result.punt = 0;
      result.push = push;
      result.pointer = pointer;
      result.group = 0;
      return result;
    endfunction

    // Valid and not punted, with the deepest stack and groups of two members or more
    function entry_t full(int table_id);
      int pushes[4] = '{1, 10, 2, 1};
      entry_t result = entry(table_id);
      result.valid = 1;
      result.punt = 0;
      result.push = pushes[table_id];
      if (table_id == TUNNEL || table_id == TRANSPORT)
        result.group = 1 + below(15);
      return result;
    endfunction

    // New contents for an entry, keeping its place in the walk
    function entry_t varied(int table_id, entry_t current);
      entry_t result = entry(table_id);
      result.valid = 1;
      result.punt = 0;
      result.pointer = current.pointer;
      result.group = current.group;
      if (table_id == TUNNEL)
        result.push = below(11);
      if (table_id == TRANSPORT)
        result.push = below(3);
      return result;
    endfunction

  endclass

  Stimulus stimulus;

  // ---------------------------------------------------------------------
  // Parser

  typedef struct {
    int service;
    logic [127:0] key;
  } request_t;

  request_t requests[$];
  int gap_percent;
  bit parser_accepted;

  task automatic lookup(int service, logic [127:0] key);
    request_t request;
    request.service = service;
    request.key = key;
    requests.push_back(request);
  endtask

  always @(negedge clk) begin
    if (parser_accepted) begin
      parser_accepted = 0;
      req_valid = 0;
    end
    if (!req_valid && requests.size() != 0 && (gap_percent == 0 || stimulus.below(100) >= gap_percent)) begin
      req_valid = 1;
      req_service = 12'(requests[0].service);
      req_key = requests[0].key;
      void'(requests.pop_front());
    end
  end

  // ---------------------------------------------------------------------
  // Header editor: takes results and returns their credits

  localparam int CREDIT_LIMIT = 0;
  localparam int CREDIT_QUICK = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_HOLD = 3;

  int credit_mode;
  longint credit_edges[$];
  int credits_owed;
  longint credits_returned;

  function automatic void schedule_credit(longint result_edge);
    longint due;
    longint last = (credit_edges.size() != 0) ? credit_edges[$] : 0;
    case (credit_mode)
      CREDIT_LIMIT: due = result_edge + 16;
      CREDIT_QUICK: due = result_edge + 1;
      CREDIT_RANDOM: due = result_edge + 1 + stimulus.below(16);
      default: begin
        credits_owed++;
        return;
      end
    endcase
    if (due <= last)
      due = last + 1;
    credit_edges.push_back(due);
  endfunction

  // Returns held credits, one every spacing edges from the next edge
  task automatic release_credits(int count, int spacing);
    longint due = core_edges + 2;
    if (count > credits_owed)
      fail("bench: more credits released than results taken");
    for (int k = 0; k < count; k++) begin
      if (credit_edges.size() != 0 && credit_edges[$] >= due)
        due = credit_edges[$] + 1;
      credit_edges.push_back(due);
      due += spacing;
    end
    credits_owed -= count;
  endtask

  task automatic return_owed_credits(int mode);
    credit_mode = mode;
    release_credits(credits_owed, 1);
  endtask

  always @(negedge clk) begin
    res_credit = 0;
    if (!rst_n) begin
      credit_edges.delete();
      credits_owed = 0;
    end else if (credit_edges.size() != 0 && credit_edges[0] <= core_edges + 1) begin
      void'(credit_edges.pop_front());
      res_credit = 1;
      credits_returned++;
    end
  end

  // ---------------------------------------------------------------------
  // Core-side monitor: acceptances, commit slots, credits, results and core resets

  longint core_edges;
  int free_credits;
  bit credit_one_ago;
  bit credit_two_ago;
  bit hold_expected;
  bit bist_closed;
  int fixed_latency;
  int worst_latency;
  longint accepted_count;
  longint result_count;
  longint first_accept_edge;
  longint last_accept_edge;
  longint visible_slots;
  int status_count[4];
  int forward_depths[16];

  bit core_in_reset;
  bit core_started;
  bit core_rise_seen;
  longint core_fall_edge;
  longint core_rise_edge;
  realtime core_quiet_from;
  realtime core_quiet_until;
  int core_resets;

  // Result bits seen high and low
  logic [32*LABEL_SLOTS+30-1:0] result_ones;
  logic [32*LABEL_SLOTS+30-1:0] result_zeros;

  always @(negedge rst_n) begin
    core_in_reset = 1;
    core_rise_seen = 0;
    core_fall_edge = core_edges;
    credit_edges.delete();
    credits_owed = 0;
  end

  always @(posedge rst_n) begin
    core_rise_seen = 1;
    core_rise_edge = core_edges;
  end

  function automatic result_t observed();
    result_t result = empty_result();
    result.status = res_status;
    result.depth = int'(res_depth);
    for (int j = 0; j < LABEL_SLOTS; j++)
      result.stack[j] = res_stack[32 * j +: 32];
    result.port = res_port;
    result.rewrite = res_rewrite;
    return result;
  endfunction

  function automatic void take_result();
    int latency = model.check_result(observed(), core_edges);
    logic [32*LABEL_SLOTS+30-1:0] bits = {res_stack, res_rewrite, res_port, res_depth, res_status};
    result_count++;
    status_count[res_status]++;
    if (res_status == FORWARD)
      forward_depths[res_depth]++;
    result_ones |= bits;
    result_zeros |= ~bits;
    if (fixed_latency < 0)
      fixed_latency = latency;
    else if (latency != fixed_latency)
      fail($sformatf("latency %0d, where earlier lookups had %0d", latency, fixed_latency));
    if (latency > worst_latency)
      worst_latency = latency;
    if (rst_n)
      schedule_credit(core_edges);
  endfunction

  function automatic void take_lookup();
    model.accept(int'(req_service), req_key, core_edges);
    parser_accepted = 1;
    accepted_count++;
    if (first_accept_edge < 0)
      first_accept_edge = core_edges;
    last_accept_edge = core_edges;
  endfunction

  function automatic void core_running_edge();
    if (credit_two_ago)
      free_credits++;
    if (free_credits > RESULT_CREDITS)
      fail("bench: the header editor returned more credits than it took results");
    if (res_valid)
      take_result();
    if (req_ready) begin
      if (free_credits <= 0)
        fail($sformatf("req_ready high at edge %0d with no free credit", core_edges));
      if (req_valid) begin
        if (bist_closed)
          fail($sformatf("lookup accepted at edge %0d while BIST holds lookups", core_edges));
        take_lookup();
        free_credits--;
      end
    end else if (free_credits > 0 && !hold_expected) begin
      visible_slots++;
      if (!model.take_slot(core_edges))
        fail($sformatf("req_ready low at edge %0d with a free credit and no commit to take the slot", core_edges));
    end else begin
      model.slots_hidden();
    end
    credit_two_ago = credit_one_ago;
    credit_one_ago = res_credit;
  endfunction

  function automatic void core_reset_edge();
    longint after_fall = core_edges - core_fall_edge;
    int lag = test_mode ? 0 : 2;

    // The logic may still be running at the first two edges, except at power-on where it holds no state yet.
    // Test mode bypasses the synchronizer, so there the reset acts at the first edge.
    if (after_fall <= lag) begin
      if (!core_started)
        return;
      if (res_valid)
        take_result();
      if (req_valid && req_ready)
        take_lookup();
      return;
    end

    if (after_fall == lag + 1) begin
      model.core_reset(core_edges);
      free_credits = RESULT_CREDITS;
      credit_one_ago = 0;
      credit_two_ago = 0;
      core_quiet_from = $realtime;
      core_resets++;
    end

    if (!core_rise_seen || core_edges <= core_rise_edge + lag) begin
      if (req_ready)
        fail($sformatf("req_ready high at edge %0d, %0d edges after rst_n fell", core_edges, after_fall));
      if (res_valid)
        fail($sformatf("res_valid high at edge %0d during a core reset", core_edges));
      core_quiet_until = $realtime;
      return;
    end

    // Recovery: req_ready must be back within four cycles
    if (req_ready) begin
      core_in_reset = 0;
      core_started = 1;
      check_quiet_macros();
      core_running_edge();
    end else begin
      if (res_valid)
        take_result();
      if (core_edges >= core_rise_edge + 4) begin
        fail($sformatf("req_ready still low four edges after rst_n rose (edge %0d)", core_edges));
        core_in_reset = 0;
      end
    end
  endfunction

  function automatic void check_quiet_macros();
    if (!record_enables)
      return;
    for (int macro = 0; macro < MACROS; macro++)
      if (enables_between(macro, core_quiet_from, core_quiet_until) != 0)
        fail($sformatf("macro %0d (%s) enabled during the core reset, between %0.3f and %0.3f ns", macro,
                       MACRO_NAMES[macro], core_quiet_from, core_quiet_until));
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (core_in_reset)
      core_reset_edge();
    else
      core_running_edge();
  end

  // ---------------------------------------------------------------------
  // Register port: driver and monitor

  longint register_edges;
  bit register_in_reset;
  bit register_started;
  bit register_rise_seen;
  longint register_fall_edge;
  longint register_rise_edge;
  realtime last_register_negedge;
  bit access_active;
  bit access_write;
  longint access_first_seen;
  bit ack_last_edge;
  bit register_busy;
  longint register_accesses;

  always @(negedge reg_rst_n) begin
    register_in_reset = 1;
    register_rise_seen = 0;
    register_fall_edge = register_edges;
  end

  always @(posedge reg_rst_n) begin
    register_rise_seen = 1;
    register_rise_edge = register_edges;
  end

  always @(negedge port_clk)
    last_register_negedge = $realtime;

  always @(posedge port_clk) begin
    register_edges++;
    if (register_in_reset && register_edges - register_fall_edge >= (test_mode ? 1 : 3)) begin
      if (reg_ack)
        fail($sformatf("reg_ack high at register edge %0d, %0d edges after reg_rst_n fell", register_edges,
                       register_edges - register_fall_edge));
      if (register_rise_seen && register_edges >= register_rise_edge + (test_mode ? 1 : 2)) begin
        register_in_reset = 0;
        register_started = 1;
      end
    end else if (reg_ack && register_started) begin
      if (ack_last_edge)
        fail("reg_ack high in two consecutive cycles");
      if (!access_active)
        fail("reg_ack high with no access");
      else if (register_edges <= access_first_seen)
        fail("reg_ack high in the cycle in which the request was first seen");
      if ((access_write || reg_err) && reg_rdata != 0)
        fail($sformatf("reg_rdata %08h with the acknowledge of a write or a refused access", reg_rdata));
    end
    ack_last_edge = reg_ack;
  end

  // Keeps a driven access away from a rising edge of the port clock
  task automatic clear_of_register_edge();
    if (port_clk == 0 && $realtime - last_register_negedge > port_half() - 0.05) begin
      @(posedge port_clk);
      #0.05;
    end
  endtask

  // Software's view of the register port: accesses, commits and the error counters
  class RegisterPort;

    nhr_model model;
    int mixed_status_reads;

    function new(nhr_model scoreboard);
      model = scoreboard;
      mixed_status_reads = 0;
    endfunction

    // One access. now drives it at once if the port is idle, otherwise at a falling edge of the port clock.
    task access(input bit write, input logic [7:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit error, output bit aborted,
                input bit now = 0, input int commit_table = -1, input int commit_index = 0,
                input logic [246:0] commit_data = '0);
      RegisterAccess request = new();
      request.write = write;
      request.address = address;
      request.data = data;
      request.now = now;
      request.commit_table = commit_table;
      request.commit_index = commit_index;
      request.commit_data = commit_data;
      register_requests.push_back(request);
      @(request.finished);
      read_data = request.read_data;
      error = request.error;
      aborted = request.aborted;
    endtask

    task write(logic [7:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      access(1, address, data, read_data, error, aborted);
      if (error)
        fail($sformatf("write of %08h to %02h refused", data, address));
    endtask

    task read(logic [7:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      access(0, address, '0, data, error, aborted);
      if (error)
        fail($sformatf("read of %02h refused", address));
    endtask

    task expect_value(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    task expect_refused(bit write, logic [7:0] address, logic [31:0] data = '0);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      access(write, address, data, read_data, error, aborted);
      if (!error)
        fail($sformatf("%s of %02h completed without reg_err", write ? "write" : "read", address));
    endtask

    task stage(int table_id, logic [246:0] data);
      for (int word = 0; word < STAGE_WORDS[table_id]; word++)
        write(REG_STAGE0 + 8'(word), stage_word(data, word));
    endtask

    // Stages and commits without waiting; the next write stalls while the commit is busy
    task commit(int table_id, int index, entry_t entry, logic [11:0] index_written = 12'hFFF);
      logic [246:0] data = pack(table_id, entry);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      logic [11:0] written = (index_written == 12'hFFF) ? 12'(index) : index_written;
      stage(table_id, data);
      access(1, REG_COMMIT, {14'd0, 2'(table_id), 4'd0, written}, read_data, error, aborted, 0, table_id, index, data);
      if (error)
        fail($sformatf("commit of %s %0d refused", table_name(table_id), index));
    endtask

    // Polls COMMIT_STATUS until the commit is no longer busy
    task wait_commit(output logic [31:0] status);
      int issued_before;
      status = '0;
      for (int poll = 0; poll < 2000; poll++) begin
        issued_before = model.next_sequence - 1;
        read(REG_COMMIT_STATUS, status);
        if (status[COMMIT_BUSY] && (status[COMMIT_DONE] || status[COMMIT_ERROR])) begin
          if (mixed_status_reads == 0)
            fail($sformatf("COMMIT_STATUS %08h shows busy together with done or error (reported once)", status));
          mixed_status_reads++;
        end
        if (!status[COMMIT_BUSY]) begin
          if (status[COMMIT_DONE] && !status[COMMIT_ERROR])
            model.commits_done(issued_before);
          return;
        end
      end
      fail("COMMIT_STATUS stayed busy");
    endtask

    task commit_and_wait(int table_id, int index, entry_t entry);
      logic [31:0] status;
      commit(table_id, index, entry);
      wait_commit(status);
      if (status != 32'(1 << COMMIT_DONE))
        fail($sformatf("COMMIT_STATUS %08h after a commit of %s %0d", status, table_name(table_id), index));
    endtask

    // After a core reset: the register domain first learns of it, then acknowledges it
    task wait_core_flag_clear();
      logic [31:0] status;
      int poll = 0;
      do begin
        read(REG_STATUS, status);
        poll++;
      end while (!status[STATUS_CORE_RESET] && poll < 4);
      if (!status[STATUS_CORE_RESET])
        fail("STATUS never showed the core reset");
      for (poll = 0; poll < 500; poll++) begin
        read(REG_STATUS, status);
        if (!status[STATUS_CORE_RESET])
          return;
      end
      fail("STATUS still shows the core reset");
    endtask

    // Counters and LAST_ERROR against the model, with no lookup in flight
    task check_counters();
      if (!model.counters_exact) begin
        fail("bench: error counts are not exact here");
        return;
      end
      for (int level = 0; level < 4; level++) begin
        expect_value(REG_CORRECTED0 + 8'(level), 32'(model.corrected_count[level]));
        expect_value(REG_UNCORRECTABLE0 + 8'(level), 32'(model.uncorrectable_count[level]));
      end
      expect_value(REG_LAST_ERROR, model.last_error);
    endtask

    task clear_error_counters();
      write(REG_ERROR_CONTROL, 32'h1);
      model.clear_counters();
    endtask

  endclass

  RegisterPort registers;

  // A new access follows at the falling edge after an acknowledge, with reg_req kept high
  task automatic drive_registers();
    RegisterAccess access;
    bit aligned;
    int issued_before;
    int serial;
    int cycles;
    aligned = 0;
    forever begin
      if (register_requests.size() == 0) begin
        if (aligned) begin
          reg_req = 0;
          access_active = 0;
        end
        aligned = 0;
        register_busy = 0;
        wait (register_requests.size() != 0);
      end
      register_busy = 1;
      access = register_requests.pop_front();
      if (!aligned && !access.now)
        @(negedge port_clk);
      while (!reg_rst_n)
        @(negedge port_clk);

      issued_before = model.next_sequence - 1;
      serial = -1;
      if (access.commit_table >= 0)
        serial = model.issue_commit(access.commit_table, access.commit_index, access.commit_data);
      reg_req = 1;
      reg_we = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
      access_active = 1;
      access_write = access.write;
      access_first_seen = register_edges + 1;
      register_accesses++;

      access.read_data = '0;
      access.error = 0;
      access.aborted = 0;
      cycles = 0;
      forever begin
        @(posedge port_clk);
        cycles++;
        if (reg_ack) begin
          access.read_data = reg_rdata;
          access.error = reg_err;
          break;
        end
        if (!reg_rst_n) begin
          access.aborted = 1;
          break;
        end
        if (cycles > 20000) begin
          fail($sformatf("no reg_ack within %0d register cycles for %s of %02h", cycles,
                         access.write ? "a write" : "a read", access.address));
          access.aborted = 1;
          break;
        end
      end

      if (access.write)
        note($sformatf("write %02h %08h%s", access.address, access.data, access.error ? ", refused" : ""));
      else
        note($sformatf("read %02h %08h%s", access.address, access.read_data, access.error ? ", refused" : ""));

      // A write that the block took without refusal shows every earlier commit done
      if (!access.aborted && !access.error && access.write &&
          ((access.address >= REG_STAGE0 && access.address <= REG_STAGE0 + 7) || access.address == REG_COMMIT ||
           access.address == REG_BIST_CONTROL))
        model.commits_done(issued_before);
      if (serial >= 0 && access.error && !access.aborted)
        model.commit_refused(serial);
      ->access.finished;

      @(negedge port_clk);
      access_active = 0;
      aligned = !access.aborted;
      if (access.aborted)
        reg_req = 0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every lookup offered has been accepted and has its result
  task automatic drain();
    int cycles = 0;
    while ((requests.size() != 0 || req_valid || model.outstanding.size() != 0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 200000)
      fail($sformatf("lookups did not drain: %0d offered, %0d awaiting results", requests.size(),
                     model.outstanding.size()));
    core_cycles(2);
  endtask

  task automatic wait_ready_high(int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      if (req_ready)
        return;
    end
    fail($sformatf("req_ready did not rise within %0d cycles", limit));
  endtask

  // ---------------------------------------------------------------------
  // Table contents

  task automatic fill_tables();
    for (int table_id = 0; table_id < 4; table_id++)
      for (int index = 0; index < TABLE_ENTRIES[table_id]; index++)
        model.preload_entry(table_id, index, stimulus.entry(table_id));
  endtask

  task automatic preload_chain(int service, int tunnel, int transport, int adjacency,
                               int service_push = 1, int tunnel_push = 3, int transport_push = 1,
                               int adjacency_push = 1);
    model.preload_entry(SERVICE, service, stimulus.chain(SERVICE, service_push, tunnel));
    model.preload_entry(TUNNEL, tunnel, stimulus.chain(TUNNEL, tunnel_push, transport));
    model.preload_entry(TRANSPORT, transport, stimulus.chain(TRANSPORT, transport_push, adjacency));
    model.preload_entry(ADJACENCY, adjacency, stimulus.chain(ADJACENCY, adjacency_push, 0));
  endtask

  // A walk of the given total depth, with the tunnel taking as many labels as
  // it holds and the transport and adjacency the rest
  task automatic preload_split(int service, int tunnel, int transport, int adjacency,
                               int service_push, int total);
    int tunnel_push = (total - service_push - 3 > 0) ? total - service_push - 3 : 0;
    int transport_push;
    int adjacency_push;
    if (tunnel_push > 10)
      tunnel_push = 10;
    transport_push = (total - service_push - tunnel_push > 2) ? 2 : total - service_push - tunnel_push;
    adjacency_push = total - service_push - tunnel_push - transport_push;
    if (adjacency_push > 1) begin
      tunnel_push += adjacency_push - 1;
      adjacency_push = 1;
    end
    preload_chain(service, tunnel, transport, adjacency, service_push, tunnel_push, transport_push, adjacency_push);
  endtask

  function automatic entry_t entry_at(int table_id, int index);
    return model.entry_at(table_id, index);
  endfunction

  function automatic entry_t varied_entry(int table_id, int index);
    return stimulus.varied(table_id, entry_at(table_id, index));
  endfunction

  // ---------------------------------------------------------------------
  // Bring-up and closing

  string test_name;
  realtime watchdog_ns;
  bit verbose;

  function automatic void note(string text);
    if (verbose)
      $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // Tables are loaded while the core is held in reset, because before the reset has acted the logic may
  // write anything into the macros
  task automatic bring_up();
    rst_n = 0;
    reg_rst_n = 0;
    core_cycles(10);
    fill_tables();
    @(negedge port_clk);
    reg_rst_n = 1;
    @(negedge clk);
    #0.2;
    rst_n = 1;
    wait (!core_in_reset);
    wait (!register_in_reset);
    note("out of reset");
    registers.wait_core_flag_clear();
    note("core reset flag clear");
    registers.expect_value(REG_ID, id_word());
  endtask

  task automatic finish_test();
    logic [31:0] status;
    drain();
    if (model.commits_outstanding())
      registers.wait_commit(status);
    return_owed_credits(CREDIT_QUICK);
    core_cycles(40);
    if (model.outstanding.size() != 0)
      fail($sformatf("%0d lookups without results", model.outstanding.size()));
    if (model.commits_outstanding())
      fail("commits neither done nor resolved at the end");
    if (models_found != MACROS)
      fail($sformatf("%0d SRAM models found their bank, of %0d", models_found, MACROS));
    if (model_errors != 0)
      fail("SRAM model errors");
    $display("%s: %0d lookups, %0d results (%0d checked, %0d on uncertain entries), %0d commits, %0d slots seen",
             test_name, accepted_count, result_count, model.results_checked, model.results_unchecked, model.next_sequence,
             visible_slots);
    $display("%s: status forward %0d, slow path %0d, miss %0d, error %0d; latency %0d; %0d register accesses; %0.1f ns",
             test_name, status_count[0], status_count[1], status_count[2], status_count[3], fixed_latency,
             register_accesses, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (verbose && core_edges % 1000 == 0)
      note($sformatf("edge %0d: %0d accepted, %0d results, %0d offered, valid %b ready %b, reset %b, credits %0d",
                     core_edges, accepted_count, result_count, requests.size(), req_valid, req_ready, core_in_reset,
                     free_credits));
    if (errors >= error_limit) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
    if ($realtime > watchdog_ns) begin
      $display("ERROR watchdog: %s still running at %0.1f ns (%0d lookups offered, %0d awaiting results, req_ready %b, %0d credits free)",
               test_name, $realtime, requests.size(), model.outstanding.size(), req_ready, free_credits);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Runs

  // Lookup stream over chosen services, topped up every cycle, or one lookup every stream_spacing cycles
  bit streaming;
  int stream_services[$];
  int stream_spacing;

  always @(posedge clk) begin
    if (streaming && (stream_spacing == 0 ? requests.size() < 4 :
                      requests.size() == 0 && !req_valid && core_edges % stream_spacing == 0)) begin
      if (stream_services.size() == 0)
        lookup(stimulus.below(TABLE_ENTRIES[SERVICE]), stimulus.key());
      else
        lookup(stream_services[stimulus.below(stream_services.size())], stimulus.key());
    end
  end

  task automatic start_stream();
    streaming = 1;
  endtask

  task automatic stop_stream();
    streaming = 0;
    @(posedge clk);
    drain();
  endtask

  // Macro contents against the model, word by word
  task automatic check_macro_contents();
    int mismatches = 0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < MACRO_DEPTH[macro]; address++)
        if (ram_words[macro][address] != model.stored[macro][address]) begin
          if (mismatches < 4)
            fail($sformatf("macro %0d address %0d holds %064h, expected %064h", macro, address,
                           ram_words[macro][address], model.stored[macro][address]));
          mismatches++;
        end
    if (mismatches != 0)
      fail($sformatf("%0d macro words differ from the model", mismatches));
  endtask

  // Core reset of a given length, falling at a given phase after a clk edge
  task automatic core_reset_pulse(real phase, int cycles, bit counter_read_after);
    logic [31:0] data;
    bit error;
    bit aborted;
    @(posedge clk);
    #(phase);
    rst_n = 0;
    #(cycles * 2.0 * core_half);
    rst_n = 1;
    if (counter_read_after && !register_busy) begin
      clear_of_register_edge();
      registers.access(0, REG_CORRECTED0 + 8'(stimulus.below(9)), '0, data, error, aborted, 1);
      if (!error)
        fail("counter read in the first cycle after a core reset completed without reg_err");
    end
  endtask

  // Register-port reset: falls at some phase, held for cycles, released at a falling edge
  task automatic register_reset_pulse(int cycles);
    @(posedge port_clk);
    #((0.2 + 0.1 * stimulus.below(35)) * port_half() / register_half);
    reg_rst_n = 0;
    model.register_reset();
    repeat (cycles) @(posedge port_clk);
    @(negedge port_clk);
    reg_rst_n = 1;
  endtask

  // BIST start with lookups held from here on. The lookups accepted before the hold still read the
  // tables as they were, so their results are checked before the model forgets the contents.
  task automatic start_bist();
    hold_expected = 1;
    registers.write(REG_BIST_CONTROL, 32'h1);
    core_cycles(20);
    bist_closed = 1;
    while (model.outstanding.size() != 0)
      @(posedge clk);
    model.bist_interrupted();
  endtask

  task automatic wait_bist_done(output logic [31:0] status);
    for (int poll = 0; poll < 100; poll++) begin
      core_cycles(1000);
      registers.read(REG_BIST_STATUS, status);
      if (status[BIST_DONE] || status[BIST_ABORTED])
        return;
    end
    fail("BIST did not finish");
  endtask

  task automatic release_lookups();
    bist_closed = 0;
    registers.write(REG_BIST_CONTROL, 32'h2);
    core_cycles(30);
    hold_expected = 0;
  endtask

  // Chains with fixed entries, and the stream over them
  int chain_service[$];
  int chain_tunnel[$];
  int chain_transport[$];
  int chain_adjacency[$];

  task automatic add_chain(int service, int tunnel, int transport, int adjacency, int service_push = 1,
                           int tunnel_push = 3, int transport_push = 1, int adjacency_push = 1);
    preload_chain(service, tunnel, transport, adjacency, service_push, tunnel_push, transport_push, adjacency_push);
    chain_service.push_back(service);
    chain_tunnel.push_back(tunnel);
    chain_transport.push_back(transport);
    chain_adjacency.push_back(adjacency);
    stream_services.push_back(service);
  endtask

  // Commits the fixed entries of every chain again, as after BIST
  task automatic reload_chains();
    logic [31:0] status;
    foreach (chain_service[c]) begin
      registers.commit(SERVICE, chain_service[c], stimulus.chain(SERVICE, 1, chain_tunnel[c]));
      registers.commit(TUNNEL, chain_tunnel[c], stimulus.chain(TUNNEL, 1 + stimulus.below(10), chain_transport[c]));
      registers.commit(TRANSPORT, chain_transport[c], stimulus.chain(TRANSPORT, stimulus.below(3), chain_adjacency[c]));
      registers.commit(ADJACENCY, chain_adjacency[c], stimulus.chain(ADJACENCY, stimulus.below(2), 0));
    end
    registers.wait_commit(status);
  endtask

  // ---------------------------------------------------------------------
  // workload: random tables, and the throughput and latency figures

  bit committing;
  bit committer_done;

  task automatic test_workload();
    localparam int LOOKUPS = 8000;
    longint counts_before[MACROS];
    longint window;
    real mpps;
    watchdog_ns = 40000;
    credit_mode = CREDIT_LIMIT;
    bring_up();

    committing = 1;
    committer_done = 0;
    fork
      begin
        while (committing) begin
          int table_id = stimulus.below(4);
          registers.commit(table_id, stimulus.below(TABLE_ENTRIES[table_id]), stimulus.entry(table_id));
        end
        committer_done = 1;
      end
    join_none

    foreach (counts_before[macro])
      counts_before[macro] = enable_counts[macro];
    for (int n = 0; n < LOOKUPS; n++)
      lookup(stimulus.below(TABLE_ENTRIES[SERVICE]), stimulus.key());
    wait (accepted_count == LOOKUPS);
    window = last_accept_edge - first_accept_edge + 1;
    mpps = 1000.0 * real'(accepted_count) / real'(window);
    committing = 0;
    wait (committer_done);
    drain();

    $display("FIGURE lookup_mpps %0.1f", mpps);
    $display("FIGURE latency_cycles %0d", worst_latency);
    for (int macro = 0; macro < MACROS; macro++)
      $display("FIGURE sram_access_rate_%s %0.3f", MACRO_NAMES[macro].substr(2, MACRO_NAMES[macro].len() - 1),
               real'(enable_counts[macro] - counts_before[macro]) / real'(window));
    if (mpps < 893.0)
      fail($sformatf("%0.1f lookups per microsecond, below 893", mpps));
    if (worst_latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles, above %0d", worst_latency, LATENCY_BOUND));
    if (model.next_sequence < 20)
      fail($sformatf("only %0d commits interleaved", model.next_sequence));

    // Every bank read, every read and result bit toggled
    for (int macro = 0; macro < MACROS; macro++)
      if ((read_ones[macro] & read_zeros[macro]) != width_mask(macro))
        fail($sformatf("read data of macro %0d did not toggle in every bit: %064h", macro,
                       ~(read_ones[macro] & read_zeros[macro]) & width_mask(macro)));
    if ((result_ones & result_zeros) != '1)
      fail($sformatf("result bits that did not toggle: %0h", ~(result_ones & result_zeros)));
  endtask

  // ---------------------------------------------------------------------
  // virus: back-to-back lookups with full stacks and ECMP that flip the read data at every level

  // Every lookup is followed by a partner whose complemented service index walks the complement of each
  // entry, in another bank of each level, with nearly the complement of the key. Eight epochs with walks
  // of their own swap the banks of the two faces and change the held bits, so that every bank sees every
  // bit both ways.
  localparam int VIRUS_EPOCHS = 8;
  localparam int VIRUS_PAIRS = 500;
  localparam int VIRUS_GROUP = 7;

  // Valid, punt and push bits, the same in every entry
  localparam int SHAPE_BITS[4] = '{3, 6, 4, 3};

  typedef struct {
    int table_id;
    int index;
  } owner_t;

  owner_t virus_owners[$];
  int virus_walked[4][$];
  bit virus_taken[int];
  logic [127:0] virus_keys[8][$];
  logic [127:0] virus_partners[8][$];

  // An entry and its complement differ in every bit above the push field except these. Held, they let
  // the two words differ in every check bit (all but one at the service level) and in as many bits as
  // two SEC-DED codewords can, which is always an even number.
  function automatic logic [246:0] virus_held(int table_id);
    logic [246:0] held = '0;
    case (table_id)
      SERVICE: held[3] = 1'b1;
      TUNNEL: begin
        held[231] = 1'b1;
        held[235] = 1'b1;
      end
      TRANSPORT: begin
        held[4] = 1'b1;
        held[9] = 1'b1;
      end
      default: ;
    endcase
    return held;
  endfunction

  function automatic logic [246:0] virus_flips(int table_id);
    logic [246:0] flips = '0;
    for (int i = SHAPE_BITS[table_id]; i < DATA_BITS[table_id]; i++)
      flips[i] = 1'b1;
    return flips & ~virus_held(table_id);
  endfunction

  // The second four epochs set the held bits. The adjacency word holds only its parity bit, so there a
  // reserved bit is set instead, which moves it.
  function automatic logic [246:0] virus_data(int table_id, entry_t entry, int epoch);
    logic [246:0] data = pack(table_id, entry);
    logic [246:0] marks = virus_held(table_id);
    if (table_id == ADJACENCY)
      marks[47] = 1'b1;
    return (epoch >= VIRUS_EPOCHS / 2) ? data | marks : data & ~marks;
  endfunction

  function automatic int virus_service(int epoch);
    return 16 * (epoch + 1) + epoch % 2;
  endfunction

  function automatic int partner(int table_id, int index);
    return TABLE_ENTRIES[table_id] - 1 - index;
  endfunction

  task automatic virus_load(int table_id, int index, logic [246:0] data);
    model.preload(table_id, index, data);
    virus_walked[table_id].push_back(index);
    virus_taken[table_id * TABLE_ENTRIES[SERVICE] + index] = 1;
  endtask

  task automatic virus_pair(int table_id, int index, logic [246:0] data);
    virus_load(table_id, index, data);
    virus_load(table_id, partner(table_id, index), data ^ virus_flips(table_id));
  endtask

  // Every member of a group holds the same entry, and every member of the partner group its complement,
  // so the member picked does not change the data
  task automatic virus_group(int table_id, int base, logic [246:0] data);
    for (int member = 0; member <= VIRUS_GROUP; member++)
      virus_load(table_id, base + member, data);
    for (int member = 0; member <= 15 - VIRUS_GROUP; member++)
      virus_load(table_id, partner(table_id, base) + member, data ^ virus_flips(table_id));
  endtask

  // Epoch e: service bank e[0] and tunnel bank e[1] for the first lookup of each pair, adjacency bank
  // e[0] ^ e[1], and walks and held bits of their own for e[2]
  task automatic virus_tables();
    entry_t base[4];
    for (int table_id = 0; table_id < 4; table_id++) begin
      for (int index = 0; index < TABLE_ENTRIES[table_id]; index++)
        model.preload_entry(table_id, index, stimulus.full(table_id));
      base[table_id] = stimulus.full(table_id);
    end
    base[TUNNEL].group = VIRUS_GROUP;
    base[TRANSPORT].group = VIRUS_GROUP;

    for (int half = 0; half < 2; half++) begin
      int epoch = half * VIRUS_EPOCHS / 2;
      int tunnel = 16 + 32 * half;
      int transport = 64 + 64 * half;
      int adjacency = 64 + 64 * half;
      entry_t entry;
      for (int face = 0; face < 4; face++) begin
        entry = base[SERVICE];
        entry.pointer = tunnel + face / 2;
        virus_pair(SERVICE, virus_service(epoch + face), virus_data(SERVICE, entry, epoch));
      end
      for (int bank = 0; bank < 2; bank++) begin
        entry = base[TUNNEL];
        entry.pointer = transport;
        virus_pair(TUNNEL, tunnel + bank, virus_data(TUNNEL, entry, epoch));
        virus_owners.push_back('{TUNNEL, tunnel + bank});
        virus_owners.push_back('{TUNNEL, partner(TUNNEL, tunnel + bank)});
      end
      entry = base[TRANSPORT];
      entry.pointer = adjacency;
      virus_group(TRANSPORT, transport, virus_data(TRANSPORT, entry, epoch));
      virus_owners.push_back('{TRANSPORT, transport});
      virus_owners.push_back('{TRANSPORT, partner(TRANSPORT, transport)});
      virus_group(ADJACENCY, adjacency, virus_data(ADJACENCY, base[ADJACENCY], epoch));
    end
  endtask

  // The complement of a key, with its low 16 bits changed until it reaches transport bank + 2 and the
  // other adjacency bank. The complement alone cannot, because its hash is the key's hash XOR a constant.
  function automatic logic [127:0] virus_partner(logic [127:0] key, int transport_bank, int adjacency_bank);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [127:0] other = ~key ^ 128'(stimulus.next() & 64'hFFFF);
      logic [31:0] hash = crc32c(other);
      int transport = (int'(hash[7:0]) * (16 - VIRUS_GROUP)) >> 8;
      int adjacency = (int'(hash[15:8]) * (16 - VIRUS_GROUP)) >> 8;
      if ((3 + transport) % 4 == (transport_bank + 2) % 4 && (1 + adjacency) % 2 != adjacency_bank)
        return other;
    end
    fail("bench: no partner key found");
    return ~key;
  endfunction

  // Keys binned by the transport bank (0 to 3) and adjacency bank (0 or 1) that they reach, each with its partner
  task automatic virus_key_pool();
    int filled = 0;
    while (filled < 8) begin
      logic [127:0] key = stimulus.key();
      logic [31:0] hash = crc32c(key);
      int transport = (int'(hash[7:0]) * (VIRUS_GROUP + 1)) >> 8;
      int adjacency = (int'(hash[15:8]) * (VIRUS_GROUP + 1)) >> 8;
      int bin = 2 * (transport % 4) + adjacency % 2;
      if (virus_keys[bin].size() < 16) begin
        virus_keys[bin].push_back(key);
        virus_partners[bin].push_back(virus_partner(key, transport % 4, adjacency % 2));
        if (virus_keys[bin].size() == 16)
          filled++;
      end
    end
  endtask

  task automatic test_virus();
    localparam int LOOKUPS = 2 * VIRUS_EPOCHS * VIRUS_PAIRS;
    longint counts_before[MACROS];
    longint window;
    longint slots;
    real mpps;
    real toggled;
    real compared;
    logic [32*LABEL_SLOTS+30-1:0] fixed_result;
    watchdog_ns = 40000;
    credit_mode = CREDIT_LIMIT;
    bring_up();
    virus_tables();
    virus_key_pool();

    // Commits rewrite walked entries as they are, or other entries with new full ones
    committing = 1;
    committer_done = 0;
    fork
      begin
        while (committing) begin
          int table_id = stimulus.below(4);
          int index = virus_walked[table_id][stimulus.below(virus_walked[table_id].size())];
          if (stimulus.below(2) == 0) begin
            registers.commit(table_id, index, entry_at(table_id, index));
          end else begin
            do
              index = stimulus.below(TABLE_ENTRIES[table_id]);
            while (virus_taken.exists(table_id * TABLE_ENTRIES[SERVICE] + index));
            registers.commit(table_id, index, stimulus.full(table_id));
          end
        end
        committer_done = 1;
      end
    join_none

    // Transport banks 0 to 3 in turn for the first lookup of each pair, and two banks on for its partner
    foreach (counts_before[macro])
      counts_before[macro] = enable_counts[macro];
    for (int epoch = 0; epoch < VIRUS_EPOCHS; epoch++) begin
      int adjacency_bank = (epoch ^ (epoch >> 1)) % 2;
      for (int pair = 0; pair < VIRUS_PAIRS; pair++) begin
        int bin = 2 * (pair % 4) + adjacency_bank;
        int choice = stimulus.below(virus_keys[bin].size());
        lookup(virus_service(epoch), virus_keys[bin][choice]);
        lookup(partner(SERVICE, virus_service(epoch)), virus_partners[bin][choice]);
      end
    end
    wait (accepted_count == LOOKUPS);
    window = last_accept_edge - first_accept_edge + 1;
    slots = visible_slots;
    mpps = 1000.0 * real'(accepted_count) / real'(window);
    committing = 0;
    wait (committer_done);
    drain();

    toggled = 0.0;
    compared = 0.0;
    for (int level = 0; level < 4; level++) begin
      toggled += real'(level_toggles[level]);
      compared += real'(level_compared_bits[level]);
    end
    $display("FIGURE virus_lookup_mpps %0.1f", mpps);
    $display("FIGURE virus_latency_cycles %0d", worst_latency);
    for (int macro = 0; macro < MACROS; macro++)
      $display("FIGURE virus_sram_access_rate_%s %0.3f", MACRO_NAMES[macro].substr(2, MACRO_NAMES[macro].len() - 1),
               real'(enable_counts[macro] - counts_before[macro]) / real'(window));
    $display("FIGURE virus_read_toggle_rate %0.3f", toggled / compared);

    if (mpps < 893.0)
      fail($sformatf("%0.1f lookups per microsecond, below 893", mpps));
    if (worst_latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles, above %0d", worst_latency, LATENCY_BOUND));
    if (slots < 20)
      fail($sformatf("only %0d commit slots among the lookups", slots));

    // Full stacks only
    if (result_count != LOOKUPS || forward_depths[MAX_LABELS] != result_count)
      fail($sformatf("%0d of %0d results forwarded with %0d labels", forward_depths[MAX_LABELS], result_count,
                     MAX_LABELS));

    // Every bank read, and groups of two members or more with more than one member read
    for (int macro = 0; macro < MACROS; macro++)
      if (read_counts[macro] == 0)
        fail($sformatf("no lookup read macro %0d (%s)", macro, MACRO_NAMES[macro]));
    foreach (virus_owners[n]) begin
      entry_t owner = entry_at(virus_owners[n].table_id, virus_owners[n].index);
      int members_read = 0;
      for (int member = 0; member <= owner.group; member++) begin
        int macro;
        int address;
        place(virus_owners[n].table_id + 1, owner.pointer + member, macro, address);
        if (read_places.exists(fault_key(macro, address)))
          members_read++;
      end
      if (owner.group == 0 || members_read < 2)
        fail($sformatf("%s %0d: group of %0d members, %0d of them read", table_name(virus_owners[n].table_id),
                       virus_owners[n].index, owner.group + 1, members_read));
    end

    // Every bit above the push field toggled in the read data, every result bit but status, depth and S
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [255:0] still = width_mask(macro) & ~((256'd1 << SHAPE_BITS[MACRO_LEVEL[macro]]) - 256'd1) &
                            ~(read_ones[macro] & read_zeros[macro]);
      if (still != '0)
        fail($sformatf("read data of macro %0d did not toggle in bits %064h", macro, still));
    end
    fixed_result = 'h3F;
    for (int j = 0; j < LABEL_SLOTS; j++)
      fixed_result[30 + 32 * j + 8] = 1'b1;
    if ((result_ones & result_zeros | fixed_result) != '1)
      fail($sformatf("result bits that did not toggle: %0h", ~(result_ones & result_zeros | fixed_result)));
  endtask

  // ---------------------------------------------------------------------
  // commit_order: lookups and commits on one walk

  // The tables of the commit runs hold no faults, so the model must count nothing either
  function automatic void check_zero_counters();
    for (int level = 0; level < 4; level++)
      if (model.corrected_count[level] != 0 || model.uncorrectable_count[level] != 0)
        fail($sformatf("bench: the model counted errors at the %s level", table_name(level)));
  endfunction

  task automatic test_commit_order();
    logic [31:0] status;
    watchdog_ns = 40000;
    credit_mode = CREDIT_QUICK;
    bring_up();

    // service 7, tunnel 21, transports 300 to 303, adjacencies 100 and 101
    model.preload_entry(SERVICE, 7, stimulus.chain(SERVICE, 1, 21));
    begin
      entry_t entry = stimulus.chain(TUNNEL, 6, 300);
      entry.group = 3;
      model.preload_entry(TUNNEL, 21, entry);
      model.preload_entry(TUNNEL, 22, stimulus.chain(TUNNEL, 2, 310));
    end
    for (int member = 0; member < 4; member++) begin
      entry_t entry = stimulus.chain(TRANSPORT, 2, 100);
      entry.group = 1;
      model.preload_entry(TRANSPORT, 300 + member, entry);
      model.preload_entry(TRANSPORT, 310 + member, stimulus.chain(TRANSPORT, 1, 110));
    end
    for (int member = 0; member < 2; member++) begin
      model.preload_entry(ADJACENCY, 100 + member, stimulus.chain(ADJACENCY, 1, 0));
      model.preload_entry(ADJACENCY, 110 + member, stimulus.chain(ADJACENCY, 0, 0));
    end
    stream_services = '{7};
    start_stream();

    for (int round = 0; round < 24; round++) begin
      int table_id = round % 4;
      int index;
      entry_t entry;
      gap_percent = (round >= 12) ? 30 : 0;
      core_cycles(20 + stimulus.below(100));
      case (table_id)
        SERVICE: index = 7;
        TUNNEL: index = 21;
        TRANSPORT: index = 300 + stimulus.below(4);
        default: index = 100 + stimulus.below(2);
      endcase
      entry = varied_entry(table_id, index);

      // Now and then move the walk to the other branch and back
      if (table_id == SERVICE && round % 8 == 4)
        entry.pointer = 22;
      if (table_id == SERVICE && round % 8 == 0)
        entry.pointer = 21;
      registers.commit_and_wait(table_id, index, entry);
    end
    stop_stream();
    gap_percent = 0;
    if (visible_slots != model.next_sequence)
      fail($sformatf("%0d slots seen for %0d commits", visible_slots, model.next_sequence));

    // Committed words carry correct check bits, so no lookup counted an error
    registers.check_counters();
    check_zero_counters();
  endtask

  // ---------------------------------------------------------------------
  // commit_burst: commits written back to back, each then looked up

  task automatic test_commit_burst();
    logic [31:0] status;
    logic [31:0] data;
    realtime started;
    watchdog_ns = 40000;
    credit_mode = CREDIT_QUICK;
    bring_up();
    for (int c = 0; c < 4; c++)
      add_chain(200 + c, 40 + c, 500 + c, 300 + c);
    start_stream();
    core_cycles(50);

    registers.commit(SERVICE, 200, varied_entry(SERVICE, 200));

    // A read right after a commit is answered at once and shows it busy
    started = $realtime;
    registers.read(REG_COMMIT_STATUS, data);
    if (data != 32'(1 << COMMIT_BUSY))
      fail($sformatf("COMMIT_STATUS %08h just after a commit, expected busy", data));
    if ($realtime - started > 6 * 2.0 * register_half)
      fail("a read waited for the commit");
    registers.read(REG_STATUS, data);
    if (!data[STATUS_COMMIT_BUSY])
      fail($sformatf("STATUS %08h while a commit is busy", data));

    // Index bits above the table's size are ignored
    registers.commit(TUNNEL, 40, varied_entry(TUNNEL, 40), 12'hE28);
    registers.commit(TRANSPORT, 500, varied_entry(TRANSPORT, 500), 12'hDF4);
    registers.commit(ADJACENCY, 300, varied_entry(ADJACENCY, 300), 12'hF2C);
    registers.commit(SERVICE, 201, varied_entry(SERVICE, 201));
    registers.commit(TUNNEL, 41, varied_entry(TUNNEL, 41));
    registers.commit(TRANSPORT, 501, varied_entry(TRANSPORT, 501));
    registers.commit(ADJACENCY, 301, varied_entry(ADJACENCY, 301));

    // Two commits to one entry: the second one's data stands
    registers.commit(TUNNEL, 42, varied_entry(TUNNEL, 42));
    registers.commit(TUNNEL, 42, varied_entry(TUNNEL, 42));
    registers.commit(TRANSPORT, 503, varied_entry(TRANSPORT, 503));
    registers.commit(SERVICE, 203, varied_entry(SERVICE, 203));
    registers.commit(ADJACENCY, 302, varied_entry(ADJACENCY, 302), 12'h52E);
    registers.wait_commit(status);
    if (status != 32'(1 << COMMIT_DONE))
      fail($sformatf("COMMIT_STATUS %08h after the burst", status));
    registers.expect_value(REG_COMMIT, {14'd0, 2'(ADJACENCY), 4'd0, 12'h52E});
    registers.expect_value(REG_STATUS, 32'h0);
    core_cycles(300);
    stop_stream();
    if (visible_slots != model.next_sequence)
      fail($sformatf("%0d slots seen for %0d commits", visible_slots, model.next_sequence));
    registers.check_counters();
    check_zero_counters();
    check_macro_contents();
  endtask

  // ---------------------------------------------------------------------
  // status: every rule of the walk

  task automatic flip_entry(int table_id, int index, int first, int second = -1, int third = -1);
    logic [255:0] mask = '0;
    mask[first] = 1'b1;
    if (second >= 0)
      mask[second] = 1'b1;
    if (third >= 0)
      mask[third] = 1'b1;
    model.flip(table_id, index, mask);
  endtask

  task automatic unflip_entry(int table_id, int index);
    model.flip(table_id, index, '0);
  endtask

  // A bit of a label field at each level, well away from the pointers
  function automatic int label_bit(int table_id, int offset);
    case (table_id)
      SERVICE: return 5 + offset;
      TUNNEL: return 30 + offset;
      TRANSPORT: return 8 + offset;
      default: return 6 + offset;
    endcase
  endfunction

  task automatic test_status();
    int scenario = 0;
    int services[$];
    watchdog_ns = 40000;
    credit_mode = CREDIT_RANDOM;
    bring_up();

    // Scenario s walks service 1000 + s, tunnel 100 + s, transport 600 + s, adjacency 400 + s
    for (int s = 0; s < 40; s++)
      add_chain(1000 + s, 100 + s, 600 + s, 400 + s);

    // Forward: empty stack, a stack of exactly LABEL_SLOTS, one of LABEL_SLOTS - 1, and short ones
    preload_chain(1000, 100, 600, 400, 0, 0, 0, 0);
    preload_split(1001, 101, 601, 401, 1, LABEL_SLOTS);
    preload_split(1002, 102, 602, 402, 0, LABEL_SLOTS - 1);
    preload_chain(1003, 103, 603, 403, 1, 3, 2, 1);
    preload_split(1038, 138, 638, 438, 1, LABEL_SLOTS - 3);

    // Slow path by depth: one above LABEL_SLOTS where the tables can reach it,
    // and the deepest stack (forward at 14 slots)
    if (LABEL_SLOTS < 14)
      preload_split(1004, 104, 604, 404, 1, LABEL_SLOTS + 1);
    preload_chain(1005, 105, 605, 405, 1, 10, 2, 1);

    // Punt bit at each level, and push counts above the labels held
    for (int level = 0; level < 4; level++) begin
      int index = (level == 0) ? 1006 : (level == 1) ? 107 : (level == 2) ? 608 : 409;
      entry_t entry = entry_at(level, index);
      entry.punt = 1;
      model.preload_entry(level, index, entry);
    end
    for (int push = 11; push <= 15; push++) begin
      entry_t entry = entry_at(TUNNEL, 100 + push - 1);
      entry.push = push;
      model.preload_entry(TUNNEL, 100 + push - 1, entry);
    end
    begin
      entry_t entry = entry_at(TRANSPORT, 615);
      entry.push = 3;
      model.preload_entry(TRANSPORT, 615, entry);
    end

    // Invalid at each level
    for (int level = 0; level < 4; level++) begin
      int index = (level == 0) ? 1016 : (level == 1) ? 117 : (level == 2) ? 618 : 419;
      entry_t entry = entry_at(level, index);
      entry.valid = 0;
      model.preload_entry(level, index, entry);
    end

    // Uncorrectable at each level, and a service syndrome that names no bit
    flip_entry(SERVICE, 1020, label_bit(SERVICE, 0), label_bit(SERVICE, 4));
    flip_entry(TUNNEL, 121, label_bit(TUNNEL, 0), label_bit(TUNNEL, 7));
    flip_entry(TRANSPORT, 622, label_bit(TRANSPORT, 0), 60);
    flip_entry(ADJACENCY, 423, 63, label_bit(ADJACENCY, 2));
    flip_entry(SERVICE, 1024, 3, 4, 37);

    // The first level decides
    begin
      entry_t entry = entry_at(SERVICE, 1025);
      entry.punt = 1;
      model.preload_entry(SERVICE, 1025, entry);
      entry = entry_at(TUNNEL, 125);
      entry.valid = 0;
      model.preload_entry(TUNNEL, 125, entry);

      entry = entry_at(SERVICE, 1026);
      entry.punt = 1;
      model.preload_entry(SERVICE, 1026, entry);
      flip_entry(TUNNEL, 126, label_bit(TUNNEL, 3), label_bit(TUNNEL, 9));

      entry = entry_at(SERVICE, 1027);
      entry.valid = 0;
      model.preload_entry(SERVICE, 1027, entry);
      entry = entry_at(TUNNEL, 127);
      entry.punt = 1;
      model.preload_entry(TUNNEL, 127, entry);

      entry = entry_at(TUNNEL, 128);
      entry.valid = 0;
      model.preload_entry(TUNNEL, 128, entry);
      flip_entry(TRANSPORT, 628, label_bit(TRANSPORT, 1), label_bit(TRANSPORT, 5));

      entry = entry_at(TRANSPORT, 629);
      entry.punt = 1;
      model.preload_entry(TRANSPORT, 629, entry);
      entry = entry_at(ADJACENCY, 429);
      entry.valid = 0;
      model.preload_entry(ADJACENCY, 429, entry);

      flip_entry(SERVICE, 1030, label_bit(SERVICE, 1), label_bit(SERVICE, 2));
      entry = entry_at(TUNNEL, 130);
      entry.valid = 0;
      model.preload_entry(TUNNEL, 130, entry);

      entry = entry_at(TUNNEL, 131);
      entry.valid = 0;
      entry.punt = 1;
      model.preload_entry(TUNNEL, 131, entry);

      entry = entry_at(ADJACENCY, 432);
      entry.valid = 0;
      entry.punt = 1;
      model.preload_entry(ADJACENCY, 432, entry);
    end

    // Single errors, on the pointers and on the check and parity bits
    flip_entry(SERVICE, 1033, 25);
    flip_entry(TUNNEL, 134, 220);
    flip_entry(TRANSPORT, 635, 45);
    flip_entry(ADJACENCY, 436, 30);
    flip_entry(TUNNEL, 137, 247 + 3);

    // Full ECMP groups at both levels
    begin
      entry_t entry = stimulus.chain(TUNNEL, 4, 700);
      entry.group = 15;
      model.preload_entry(TUNNEL, 139, entry);
      model.preload_entry(SERVICE, 1039, stimulus.chain(SERVICE, 1, 139));
      for (int member = 0; member < 16; member++) begin
        entry = stimulus.chain(TRANSPORT, 1, 450);
        entry.group = 15;
        model.preload_entry(TRANSPORT, 700 + member, entry);
        model.preload_entry(ADJACENCY, 450 + member, stimulus.chain(ADJACENCY, 1, 0));
      end
    end

    // Every scenario many times, in random order, back to back
    for (int round = 0; round < 30; round++) begin
      int order[$];
      for (int s = 0; s < 40; s++)
        order.push_back(s);
      order.shuffle();
      foreach (order[n])
        lookup(1000 + order[n], stimulus.key());
    end
    drain();
    for (int status = 0; status < 4; status++)
      if (status_count[status] == 0)
        fail($sformatf("no result with status %0d", status));
    registers.check_counters();
  endtask

  // ---------------------------------------------------------------------
  // credits: starvation and the return timing

  task automatic test_credits();
    longint accepted_before;
    int batches[5] = '{1, 3, 5, 2, 10};
    watchdog_ns = 20000;
    credit_mode = CREDIT_HOLD;
    bring_up();
    start_stream();
    core_cycles(150);
    if (accepted_count != RESULT_CREDITS)
      fail($sformatf("%0d lookups accepted with no credit returned, expected %0d", accepted_count, RESULT_CREDITS));
    if (result_count != RESULT_CREDITS)
      fail($sformatf("%0d results without credits returned", result_count));

    // Returning k credits admits exactly k more
    foreach (batches[n]) begin
      int count = batches[n];
      accepted_before = accepted_count;
      gap_percent = (n == 4) ? 50 : 0;
      release_credits(count, 1 + 2 * (n % 2));
      core_cycles(80);
      if (accepted_count != accepted_before + count)
        fail($sformatf("%0d credits returned admitted %0d lookups", count, accepted_count - accepted_before));
    end
    gap_percent = 0;

    // A core reset gives the block 48 credits again
    core_reset_pulse(0.4, 3, 0);
    accepted_before = accepted_count;
    registers.wait_core_flag_clear();
    core_cycles(150);
    if (accepted_count != accepted_before + RESULT_CREDITS)
      fail($sformatf("%0d lookups accepted after a core reset, expected %0d", accepted_count - accepted_before,
                     RESULT_CREDITS));
    return_owed_credits(CREDIT_RANDOM);
    core_cycles(200);
    stop_stream();
  endtask

  // ---------------------------------------------------------------------
  // core_reset: in mid-traffic, at each phase of a commit, during BIST and a counter read

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    watchdog_ns = 60000;
    credit_mode = CREDIT_LIMIT;
    bring_up();
    record_enables = 1;
    for (int c = 0; c < 4; c++)
      add_chain(5 + c, 60 + c, 900 + c, 480 + c);
    foreach (chain_service[c])
      stream_services.push_back(stimulus.below(TABLE_ENTRIES[SERVICE]));
    start_stream();

    // Mid-traffic, at several phases of the clock, with a counter read right after
    for (int n = 0; n < 5; n++) begin
      core_cycles(60 + stimulus.below(40));
      core_reset_pulse(0.1 + 0.2 * n, 3, 1);
      registers.read(REG_STATUS, data);
      if (!data[STATUS_CORE_RESET])
        fail($sformatf("STATUS %08h soon after a core reset", data));
      registers.wait_core_flag_clear();
    end

    // Refusals while the register domain sees the reset, one per reset since the flag is short
    for (int n = 0; n < 4; n++) begin
      core_reset_pulse(0.45, 3, 0);
      do
        registers.read(REG_STATUS, data);
      while (!data[STATUS_CORE_RESET] && core_edges - core_rise_edge < 30);
      case (n)
        0: registers.expect_refused(1, REG_COMMIT, 32'h0);
        1: registers.expect_refused(1, REG_BIST_CONTROL, 32'h1);
        2: registers.expect_refused(1, REG_ERROR_CONTROL, 32'h1);
        default: registers.expect_refused(0, REG_LAST_ERROR);
      endcase
      registers.wait_core_flag_clear();
    end

    // At every phase of a commit handshake, three cycles long: cycle by cycle while the commit is in flight
    for (int offset = 0; offset <= 60; offset += (offset < 24) ? 1 : 6) begin
      int table_id = offset % 4;
      int index = (table_id == SERVICE) ? chain_service[0] : (table_id == TUNNEL) ? chain_tunnel[0] :
                  (table_id == TRANSPORT) ? chain_transport[0] : chain_adjacency[0];
      entry_t entry = varied_entry(table_id, index);
      logic [246:0] payload = pack(table_id, entry);
      bit slotted_before;
      registers.stage(table_id, payload);
      fork
        begin
          logic [31:0] ignored;
          bit refused;
          bit lost;
          registers.access(1, REG_COMMIT, {14'd0, 2'(table_id), 4'd0, 12'(index)}, ignored, refused, lost, 0,
                           table_id, index, payload);
        end
      join_none
      wait (access_active && reg_addr == REG_COMMIT);
      core_cycles(offset);
      slotted_before = model.commits.size() != 0 && model.commits[0].slotted;
      core_reset_pulse(0.2 + 0.05 * (offset % 10), 3, 1);
      wait (!register_busy);
      registers.wait_commit(status);
      note($sformatf("core reset %0d cycles into a commit: COMMIT_STATUS %08h, slot %s", offset, status,
                     slotted_before ? "seen" : "not seen"));
      if (!status[COMMIT_DONE])
        fail($sformatf("COMMIT_STATUS %08h after a core reset %0d cycles into a commit", status, offset));
      if (!slotted_before && !status[COMMIT_ERROR])
        fail($sformatf("a commit cut by a core reset before its slot completed without error (offset %0d)", offset));
      registers.wait_core_flag_clear();
      registers.commit_and_wait(table_id, index, entry);
    end

    // A counter read during a core reset, and counts from zero after it
    flip_entry(SERVICE, chain_service[1], label_bit(SERVICE, 1));
    core_cycles(100);
    stop_stream();
    registers.read(REG_CORRECTED0, data);
    if (data == 0)
      fail("no corrected error counted before the reset");
    start_stream();
    @(posedge clk);
    #0.3;
    rst_n = 0;
    core_cycles(2);
    clear_of_register_edge();
    registers.access(0, REG_CORRECTED0, '0, data, error, aborted, 1);
    if (!error)
      fail("counter read during a core reset completed without reg_err");
    core_cycles(3);
    rst_n = 1;
    unflip_entry(SERVICE, chain_service[1]);
    registers.wait_core_flag_clear();
    stop_stream();
    registers.check_counters();

    // BIST aborted by a core reset releases the lookups
    start_stream();
    start_bist();
    core_cycles(2000);
    bist_closed = 0;
    core_reset_pulse(0.6, 3, 0);
    hold_expected = 0;
    registers.wait_core_flag_clear();
    registers.read(REG_BIST_STATUS, data);
    if (!data[BIST_ABORTED] || data[BIST_RUNNING])
      fail($sformatf("BIST_STATUS %08h after a core reset during BIST", data));
    registers.read(REG_STATUS, data);
    if (data[STATUS_HELD] || data[STATUS_BIST_BUSY])
      fail($sformatf("STATUS %08h after BIST was aborted", data));
    reload_chains();
    core_cycles(300);
    stop_stream();
    if (core_resets < 30)
      fail($sformatf("only %0d core resets seen", core_resets));

    test_mode_resets();
  endtask

  // Test mode with scan_en low. Both resets then act without their synchronizers and the register port
  // runs on clk; test_mode itself changes only while both domains are in reset.
  task automatic test_mode_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint accepted_before;
    stream_services = chain_service;
    wait (!register_busy);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    reg_rst_n = 0;
    model.register_reset();
    core_cycles(4);
    test_mode = 1;

    // Lookups offered while rst_n is low find req_ready low
    accepted_before = accepted_count;
    start_stream();
    core_cycles(20);

    // Register port first, with an access in its first cycle, while the core is still in reset
    @(negedge clk);
    reg_rst_n = 1;
    registers.access(0, REG_ID, '0, data, error, aborted, 1);
    if (error || data != id_word())
      fail($sformatf("ID read %08h (error %0d) in the first cycle after reg_rst_n rose in test mode", data, error));
    registers.read(REG_STATUS, data);
    if (!data[STATUS_CORE_RESET])
      fail($sformatf("STATUS %08h while rst_n is low in test mode", data));
    if (accepted_count != accepted_before)
      fail($sformatf("%0d lookups accepted while rst_n was low in test mode", accepted_count - accepted_before));

    // Core out of reset: lookups and commits run
    @(negedge clk);
    #0.2;
    rst_n = 1;
    registers.wait_core_flag_clear();
    core_cycles(100);
    if (accepted_count - accepted_before < 80)
      fail($sformatf("only %0d lookups accepted in test mode", accepted_count - accepted_before));
    registers.commit_and_wait(TRANSPORT, chain_transport[2], varied_entry(TRANSPORT, chain_transport[2]));
    registers.commit_and_wait(ADJACENCY, chain_adjacency[3], varied_entry(ADJACENCY, chain_adjacency[3]));
    core_cycles(100);

    // Each reset alone in mid-traffic, with an access right after
    core_reset_pulse(0.3, 3, 1);
    registers.wait_core_flag_clear();
    core_cycles(100);
    register_reset_pulse(3);
    wait (!register_busy);
    registers.access(0, REG_ID, '0, data, error, aborted, 1);
    if (error || data != id_word())
      fail($sformatf("ID read %08h (error %0d) right after a register-port reset in test mode", data, error));
    core_cycles(100);
    stop_stream();
    registers.check_counters();

    // Back to functional mode through both resets
    @(posedge clk);
    #0.3;
    rst_n = 0;
    reg_rst_n = 0;
    model.register_reset();
    core_cycles(4);
    test_mode = 0;
    core_cycles(16);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    #0.2;
    rst_n = 1;
    registers.wait_core_flag_clear();
    start_stream();
    core_cycles(300);
    stop_stream();
  endtask

  // ---------------------------------------------------------------------
  // register_reset: in mid-traffic, at each phase of a commit, and during BIST

  task automatic test_register_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    logic [31:0] commit_word;
    longint bist_started;
    watchdog_ns = 80000;
    credit_mode = CREDIT_LIMIT;
    bring_up();
    add_chain(0, 0, 0, 0);
    for (int c = 0; c < 4; c++)
      add_chain(11 + c, 70 + c, 910 + c, 490 + c);
    start_stream();
    registers.commit_and_wait(TUNNEL, 70, varied_entry(TUNNEL, 70));
    commit_word = {14'd0, 2'(TUNNEL), 4'd0, 12'd70};

    // Mid-traffic, with an access in flight, then an access in the first cycle after
    for (int n = 0; n < 4; n++) begin
      fork
        begin
          logic [31:0] ignored;
          bit refused;
          bit lost;
          case (n)
            0: registers.access(0, REG_CORRECTED0, '0, ignored, refused, lost);
            1: registers.access(1, REG_STAGE0 + 3, 32'h1234_5678, ignored, refused, lost);
            2: registers.access(0, REG_COMMIT_STATUS, '0, ignored, refused, lost);
            default: registers.access(0, REG_ID, '0, ignored, refused, lost);
          endcase
        end
      join_none
      wait (access_active);
      register_reset_pulse(3 + n);
      wait (!register_busy);
      registers.access(0, REG_ID, '0, data, error, aborted, 1);
      if (error || data != id_word())
        fail($sformatf("ID read %08h (error %0d) in the first cycle after a register-port reset", data, error));
      registers.expect_value(REG_COMMIT, commit_word);
      registers.expect_value(REG_COMMIT_STATUS, 32'h0);
      core_cycles(50);
    end

    // At every phase of a commit handshake
    for (int offset = 0; offset <= 64; offset += (offset < 32) ? 1 : 8) begin
      int table_id = offset % 4;
      int chain = 1 + (offset / 4) % 4;
      int index = (table_id == SERVICE) ? chain_service[chain] : (table_id == TUNNEL) ? chain_tunnel[chain] :
                  (table_id == TRANSPORT) ? chain_transport[chain] : chain_adjacency[chain];
      entry_t entry = varied_entry(table_id, index);
      logic [246:0] payload = pack(table_id, entry);
      registers.stage(table_id, payload);
      fork
        begin
          logic [31:0] ignored;
          bit refused;
          bit lost;
          registers.access(1, REG_COMMIT, {14'd0, 2'(table_id), 4'd0, 12'(index)}, ignored, refused, lost, 0,
                           table_id, index, payload);
        end
      join_none
      wait (access_active && reg_addr == REG_COMMIT);
      core_cycles(offset);
      register_reset_pulse(3);
      wait (!register_busy);
      commit_word = {14'd0, 2'(table_id), 4'd0, 12'(index)};
      registers.access(0, REG_COMMIT, '0, data, error, aborted, 1);
      if (error || data != commit_word)
        fail($sformatf("COMMIT reads %08h after a register-port reset, expected %08h", data, commit_word));
      registers.expect_value(REG_COMMIT_STATUS, 32'h0);
      core_cycles(100);
      model.settle_after_register_reset();
      core_cycles(100);
      registers.commit_and_wait(table_id, index, entry);
    end

    // BIST runs to its end through a register-port reset, and then releases the lookups. Until then STATUS
    // shows it, a start is refused, and a commit written meanwhile is served after the run and stands.
    stop_stream();
    bist_started = core_edges;
    start_bist();
    core_cycles(1000);
    model.bist_finished();
    register_reset_pulse(3);
    wait (!register_in_reset);
    repeat (6) @(posedge port_clk);
    registers.expect_value(REG_STATUS, 32'((1 << STATUS_HELD) | (1 << STATUS_BIST_BUSY)));
    registers.expect_refused(1, REG_BIST_CONTROL, 32'h1);
    registers.expect_value(REG_BIST_STATUS, 32'h0);
    registers.commit(SERVICE, chain_service[2], varied_entry(SERVICE, chain_service[2]));
    registers.expect_value(REG_COMMIT_STATUS, 32'(1 << COMMIT_BUSY));
    registers.expect_value(REG_STATUS, 32'((1 << STATUS_HELD) | (1 << STATUS_COMMIT_BUSY) | (1 << STATUS_BIST_BUSY)));
    bist_closed = 0;
    wait_ready_high(60000);
    if (core_edges - bist_started < 40000)
      fail($sformatf("lookups released %0d cycles after BIST started", core_edges - bist_started));
    registers.wait_commit(status);
    if (status != 32'(1 << COMMIT_DONE))
      fail($sformatf("COMMIT_STATUS %08h for the commit written during BIST", status));
    core_cycles(30);
    hold_expected = 0;
    registers.expect_value(REG_STATUS, 32'h0);
    single_lookup(chain_service[2]);
    start_stream();
    core_cycles(500);
    check_macro_contents();
    core_cycles(500);
    stop_stream();
  endtask

  // ---------------------------------------------------------------------
  // bist_pass: a clean run, the hold and the release

  task automatic test_bist_pass();
    logic [31:0] data;
    logic [31:0] status;
    longint accepted_held;
    watchdog_ns = 70000;
    credit_mode = CREDIT_LIMIT;
    bring_up();
    for (int c = 0; c < 4; c++)
      add_chain(30 + c, 80 + c, 920 + c, 500 + c);
    for (int n = 0; n < 4; n++)
      stream_services.push_back(stimulus.below(TABLE_ENTRIES[SERVICE]));
    start_stream();
    core_cycles(100);

    // A start written while a commit is busy waits for it
    registers.commit(TUNNEL, 81, varied_entry(TUNNEL, 81));
    while (model.commits.size() != 0 && !model.commits[0].slotted)
      @(posedge clk);
    hold_expected = 1;
    registers.write(REG_BIST_CONTROL, 32'h1);
    registers.expect_value(REG_COMMIT_STATUS, 32'(1 << COMMIT_DONE));
    core_cycles(20);
    bist_closed = 1;
    accepted_held = accepted_count;
    while (model.outstanding.size() != 0)
      @(posedge clk);
    model.bist_interrupted();

    registers.read(REG_STATUS, data);
    if (!data[STATUS_HELD] || !data[STATUS_BIST_BUSY])
      fail($sformatf("STATUS %08h during BIST", data));
    registers.expect_value(REG_BIST_STATUS, 32'(1 << BIST_RUNNING));
    registers.expect_refused(1, REG_BIST_CONTROL, 32'h2);
    registers.expect_refused(1, REG_BIST_CONTROL, 32'h1);

    // A commit during the run is served when it ends
    registers.commit(SERVICE, 31, varied_entry(SERVICE, 31));
    registers.expect_value(REG_COMMIT_STATUS, 32'(1 << COMMIT_BUSY));

    wait_bist_done(status);
    if (status != 32'((1 << BIST_DONE) | (1 << BIST_PASS)))
      fail($sformatf("BIST_STATUS %08h after a clean run", status));
    registers.expect_value(REG_BIST_FAIL, 32'h0);
    model.bist_finished();
    registers.wait_commit(status);
    if (status != 32'(1 << COMMIT_DONE))
      fail($sformatf("COMMIT_STATUS %08h for the commit written during BIST", status));
    check_macro_contents();

    // Still held after the run, also after a refused start with release; tables reloaded before the release
    registers.expect_refused(1, REG_BIST_CONTROL, 32'h3);
    registers.expect_value(REG_BIST_STATUS, 32'((1 << BIST_DONE) | (1 << BIST_PASS)));
    core_cycles(200);
    registers.read(REG_STATUS, data);
    if (!data[STATUS_HELD])
      fail($sformatf("STATUS %08h after BIST, before the release", data));
    reload_chains();
    if (accepted_count != accepted_held)
      fail("lookups accepted before the release");
    release_lookups();
    registers.read(REG_STATUS, data);
    if (data[STATUS_HELD])
      fail($sformatf("STATUS %08h after the release", data));
    core_cycles(600);
    stop_stream();
  endtask

  // ---------------------------------------------------------------------
  // bist_fail: stuck bits in two macros, a clean run after them, core resets at the end of a run

  task automatic test_bist_fail();
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    watchdog_ns = 60000;
    credit_mode = CREDIT_QUICK;
    bring_up();
    add_chain(40, 90, 930, 510);

    // One lookup every eight cycles, so the last one accepted before the hold is alone in the pipeline
    // and the drain must follow it through every level before BIST takes the banks
    stream_spacing = 8;
    start_stream();
    core_cycles(100);

    // A stuck one fails at address 10 of transport bank 3 before the stuck zero of tunnel bank 0
    stick_bit(7, 10, 33, 1'b1);
    stick_bit(2, 5, 100, 1'b0);
    bist_expectation(expected_status, expected_fail);
    start_bist();
    stream_spacing = 0;
    wait_bist_done(status);
    if (status != expected_status)
      fail($sformatf("BIST_STATUS %08h, expected %08h", status, expected_status));
    registers.expect_value(REG_BIST_FAIL, expected_fail);
    model.bist_finished();
    check_macro_contents();
    reload_chains();
    release_lookups();
    core_cycles(300);
    stop_stream();
    clean_run_after_fail();
    core_reset_after_bist();
  endtask

  // A clean run after the failing one. Its start clears BIST_FAIL, which must read zero during the run and
  // after it, so no part of the earlier first failure (transport bank 3, address 10) is left.
  task automatic clean_run_after_fail();
    logic [31:0] status;
    watchdog_ns = $realtime + 60000;
    clear_faults();
    start_bist();
    registers.expect_value(REG_BIST_FAIL, 32'h0);
    wait_bist_done(status);
    if (status != 32'((1 << BIST_DONE) | (1 << BIST_PASS)))
      fail($sformatf("BIST_STATUS %08h for a clean run after a failing one", status));
    registers.expect_value(REG_BIST_FAIL, 32'h0);
    model.bist_finished();
    check_macro_contents();
    reload_chains();
    release_lookups();
    start_stream();
    core_cycles(300);
    stop_stream();
  endtask

  // A core reset from 0 to 20 ns after the core raises its acknowledge at the end of a failing run, in steps
  // of a quarter of a reg_clk cycle at 250 and at 125 MHz. BIST_STATUS must then show the failing macro and BIST_FAIL
  // its first failure, or the run aborted, and never a pass. The acknowledge is not a port: it rises two
  // core edges after the last access of the run, which the service bank models count.
  localparam int BIST_SERVICE_ACCESSES = 2 * 10 * 2048;

  task automatic core_reset_after_bist();
    logic [31:0] status;
    logic [31:0] first_fail;
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    real saved_half = register_half;
    watchdog_ns = $realtime + 2.5e6;
    clear_faults();
    for (int address = 0; address < MACRO_DEPTH[5]; address++)
      stick_bit(5, address, 40, 1'b1);
    bist_expectation(expected_status, expected_fail);
    for (int rate = 0; rate < 2; rate++) begin
      register_half = (rate == 0) ? 2.0 : 4.0;
      for (int offset = 0; offset <= 20; offset += rate + 1) begin
        longint accesses_before = enable_counts[0];
        realtime acknowledge_time;
        start_bist();
        while (enable_counts[0] < accesses_before + BIST_SERVICE_ACCESSES)
          @(negedge clk);
        acknowledge_time = $realtime - core_half + 4.0 * core_half;
        #(acknowledge_time + offset - $realtime);
        bist_closed = 0;
        rst_n = 0;
        #(10.0 * core_half);
        rst_n = 1;
        hold_expected = 0;
        model.bist_finished();
        registers.wait_core_flag_clear();
        repeat (100) @(posedge port_clk);
        registers.read(REG_BIST_STATUS, status);
        registers.read(REG_BIST_FAIL, first_fail);
        note($sformatf("core reset %0d ns after the acknowledge, register port at %0.0f MHz: BIST_STATUS %08h, BIST_FAIL %08h",
                       offset, 500.0 / register_half, status, first_fail));
        if (status[BIST_ABORTED] ? (status != 32'(1 << BIST_ABORTED)) :
            (status != expected_status || first_fail != expected_fail))
          fail($sformatf("BIST_STATUS %08h, BIST_FAIL %08h after a core reset %0d ns after the acknowledge at %0.0f MHz",
                         status, first_fail, offset, 500.0 / register_half));
      end
    end
    register_half = saved_half;
    check_macro_contents();
  endtask

  // ---------------------------------------------------------------------
  // ecc: single and double errors, the burst, clearing and saturation

  task automatic single_lookup(int service);
    lookup(service, stimulus.key());
    drain();
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    longint burst_base;
    longint read_from;
    watchdog_ns = 250000;
    credit_mode = CREDIT_QUICK;
    bring_up();
    for (int c = 0; c < 12; c++)
      add_chain(2000 + c, 200 + c, 800 + c, 440 + c);
    registers.clear_error_counters();
    registers.check_counters();

    // One corrected error at each level: data, check, parity and a pointer bit
    flip_entry(SERVICE, 2000, 23);
    flip_entry(TUNNEL, 201, 247 + 5);
    flip_entry(TRANSPORT, 802, 63);
    flip_entry(ADJACENCY, 443, label_bit(ADJACENCY, 7));
    for (int level = 0; level < 4; level++) begin
      single_lookup(2000 + level);
      registers.check_counters();
    end

    // One uncorrectable error at each level
    flip_entry(SERVICE, 2004, label_bit(SERVICE, 0), label_bit(SERVICE, 3));
    flip_entry(TUNNEL, 205, label_bit(TUNNEL, 0), 250);
    flip_entry(TRANSPORT, 806, 58, 63);
    flip_entry(ADJACENCY, 447, label_bit(ADJACENCY, 0), label_bit(ADJACENCY, 9));
    for (int level = 0; level < 4; level++) begin
      single_lookup(2004 + level);
      registers.check_counters();
    end

    // A single error in every bit of the word at every level is corrected
    for (int level = 0; level < 4; level++) begin
      int index = (level == SERVICE) ? 2011 : (level == TUNNEL) ? 211 : (level == TRANSPORT) ? 811 : 451;
      for (int bit_index = 0; bit_index <= DATA_BITS[level] + CHECK_BITS[level]; bit_index++) begin
        flip_entry(level, index, bit_index);
        single_lookup(2011);
      end
      unflip_entry(level, index);
    end
    registers.check_counters();

    // A syndrome that names no bit, and errors behind a level that decides
    flip_entry(SERVICE, 2008, 3, 4, 37);
    single_lookup(2008);
    registers.check_counters();
    begin
      entry_t entry = entry_at(SERVICE, 2009);
      entry.valid = 0;
      model.preload_entry(SERVICE, 2009, entry);
      flip_entry(TUNNEL, 209, label_bit(TUNNEL, 2), label_bit(TUNNEL, 6));
      flip_entry(ADJACENCY, 449, label_bit(ADJACENCY, 1));
    end
    single_lookup(2009);
    registers.check_counters();

    // Clearing
    registers.clear_error_counters();
    for (int level = 0; level < 4; level++) begin
      registers.expect_value(REG_CORRECTED0 + 8'(level), 32'h0);
      registers.expect_value(REG_UNCORRECTABLE0 + 8'(level), 32'h0);
    end

    // A long burst with a corrected error at every level in every cycle
    flip_entry(SERVICE, 2010, label_bit(SERVICE, 5));
    flip_entry(TUNNEL, 210, 226);
    flip_entry(TRANSPORT, 810, 50);
    flip_entry(ADJACENCY, 450, 40);
    burst_base = accepted_count;
    repeat (1200)
      lookup(2010, stimulus.key());
    wait (accepted_count > burst_base + 600);
    read_from = accepted_count - burst_base;
    registers.read(REG_CORRECTED0 + 8'd2, data);
    if (data + 16 < read_from || data > accepted_count - burst_base)
      fail($sformatf("CORRECTED2 reads %0d in the middle of the burst, between %0d and %0d accepted", data,
                     read_from, accepted_count - burst_base));
    drain();

    // A control write without bit 0 clears nothing
    registers.write(REG_ERROR_CONTROL, 32'hFFFF_FFFE);
    registers.check_counters();

    // Counters stop at their top, the corrected ones first and then the uncorrectable ones, with the
    // pointer bits left intact so that the walk stays on its entries
    registers.clear_error_counters();
    repeat (COUNTER_MAX + 300)
      lookup(2010, stimulus.key());
    drain();
    registers.check_counters();
    flip_entry(SERVICE, 2010, label_bit(SERVICE, 5), label_bit(SERVICE, 9));
    flip_entry(TUNNEL, 210, label_bit(TUNNEL, 4), label_bit(TUNNEL, 100));
    flip_entry(TRANSPORT, 810, label_bit(TRANSPORT, 2), label_bit(TRANSPORT, 30));
    flip_entry(ADJACENCY, 450, label_bit(ADJACENCY, 0), label_bit(ADJACENCY, 9));
    repeat (COUNTER_MAX + 300)
      lookup(2010, stimulus.key());
    drain();
    registers.check_counters();
    for (int level = 0; level < 4; level++)
      if (model.corrected_count[level] != COUNTER_MAX || model.uncorrectable_count[level] != COUNTER_MAX)
        fail("bench: the saturation bursts were too short");
  endtask

  // ---------------------------------------------------------------------
  // registers: the map, refusals and the staging words

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values[256];
    bit error;
    bit aborted;
    logic [31:0] words[8];
    logic [7:0] zero_after_reset[6] = '{REG_STATUS, REG_COMMIT_STATUS, REG_BIST_STATUS, REG_BIST_FAIL,
                                        REG_BIST_CONTROL, REG_ERROR_CONTROL};
    watchdog_ns = 40000;
    credit_mode = CREDIT_QUICK;
    bring_up();
    gap_percent = 50;
    start_stream();

    // Every address read: refused where nothing is mapped
    for (int address = 0; address < 256; address++) begin
      registers.access(0, 8'(address), '0, data, error, aborted);
      values[address] = data;
      if (error != (register_kind(8'(address)) == REG_ABSENT))
        fail($sformatf("read of %02h: reg_err %0d", address, error));
    end
    if (values[REG_ID] != id_word())
      fail($sformatf("ID reads %08h", values[REG_ID]));
    foreach (zero_after_reset[n]) begin
      logic [7:0] address = zero_after_reset[n];
      if (values[address] != 0)
        fail($sformatf("register %02h reads %08h after reset", address, values[address]));
    end
    for (int address = REG_CORRECTED0; address <= REG_LAST_ERROR; address++)
      if (values[address] != 0)
        fail($sformatf("counter %02h reads %08h after reset", address, values[address]));

    // Writes to read-only and unmapped addresses are refused and change nothing
    for (int address = 0; address < 256; address++)
      if (register_kind(8'(address)) != REG_READ_WRITE)
        registers.expect_refused(1, 8'(address), 32'(stimulus.next()));
    for (int address = 0; address < 256; address++)
      if (register_kind(8'(address)) == REG_READ_ONLY)
        registers.expect_value(8'(address), values[address]);

    // Staging words read back
    foreach (words[k]) begin
      words[k] = 32'(stimulus.next());
      registers.write(REG_STAGE0 + 8'(k), words[k]);
    end
    foreach (words[k])
      registers.expect_value(REG_STAGE0 + 8'(k), words[k]);

    // COMMIT reads back the table and index as written
    registers.commit_and_wait(TRANSPORT, 77, stimulus.entry(TRANSPORT));
    registers.expect_value(REG_COMMIT, {14'd0, 2'(TRANSPORT), 4'd0, 12'd77});
    registers.commit(TRANSPORT, 77, stimulus.entry(TRANSPORT), 12'h44D);
    registers.expect_value(REG_COMMIT, {14'd0, 2'(TRANSPORT), 4'd0, 12'h44D});
    begin
      logic [31:0] status;
      registers.wait_commit(status);
    end

    // Control registers read zero
    registers.write(REG_ERROR_CONTROL, 32'h1);
    model.clear_counters();
    registers.expect_value(REG_ERROR_CONTROL, 32'h0);
    registers.expect_value(REG_BIST_CONTROL, 32'h0);

    // BIST control without its bits does nothing, and start with release is refused as a whole
    registers.write(REG_BIST_CONTROL, 32'hFFFF_FFFC);
    registers.expect_refused(1, REG_BIST_CONTROL, 32'h3);
    registers.expect_value(REG_STATUS, 32'h0);
    registers.expect_value(REG_BIST_STATUS, 32'h0);
    stop_stream();
    registers.check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "virus": test_virus();
      "commit_order": test_commit_order();
      "commit_burst": test_commit_burst();
      "status": test_status();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "bist_pass": test_bist_pass();
      "bist_fail": test_bist_fail();
      "ecc": test_ecc();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    real period;

    // Inputs and bench state, set before anything runs
    rst_n = 0;
    reg_rst_n = 0;
    req_valid = 0;
    req_service = '0;
    req_key = '0;
    res_credit = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_half = 0.5;
    register_half = 2.003;
    gap_percent = 0;
    parser_accepted = 0;
    streaming = 0;
    stream_spacing = 0;
    credit_mode = CREDIT_QUICK;
    credits_owed = 0;
    credits_returned = 0;
    core_edges = 0;
    free_credits = RESULT_CREDITS;
    credit_one_ago = 0;
    credit_two_ago = 0;
    hold_expected = 0;
    bist_closed = 0;
    fixed_latency = -1;
    worst_latency = 0;
    accepted_count = 0;
    result_count = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
    visible_slots = 0;
    status_count = '{0, 0, 0, 0};
    forward_depths = '{default: 0};
    core_in_reset = 1;
    core_started = 0;
    core_rise_seen = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    core_quiet_from = 0;
    core_quiet_until = 0;
    core_resets = 0;
    result_ones = '0;
    result_zeros = '0;
    register_edges = 0;
    register_in_reset = 1;
    register_started = 0;
    register_rise_seen = 0;
    register_fall_edge = 0;
    register_rise_edge = 0;
    last_register_negedge = 0;
    access_active = 0;
    access_write = 0;
    access_first_seen = 0;
    ack_last_edge = 0;
    register_busy = 0;
    register_accesses = 0;
    watchdog_ns = 1.0e6;
    reset_hooks();
    model = new();
    registers = new(model);
    fork
      drive_registers();
    join_none

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    stimulus = new(test_name);

    run_test(test_name);
    finish_test();
  end

endmodule
