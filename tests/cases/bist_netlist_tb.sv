`timescale 1ns/1ps
// Memory BIST through the register port on an nhr netlist, then the release to lookups
module bist_netlist_tb;

  // Register map and bits used here
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_STAGE0 = 8'h08;
  localparam logic [7:0] REG_COMMIT = 8'h10;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h11;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h18;
  localparam logic [7:0] REG_BIST_STATUS = 8'h19;
  localparam logic [7:0] REG_BIST_FAIL = 8'h1A;

  localparam int STATUS_RESET = 0;
  localparam int STATUS_HELD = 1;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int COMMIT_DONE = 1;
  localparam int COMMIT_ERROR = 2;
  localparam int BIST_RUNNING = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_PASS = 2;
  localparam int BIST_ABORTED = 3;

  localparam int SERVICE = 0;
  localparam int TUNNEL = 1;
  localparam int TRANSPORT = 2;
  localparam int ADJACENCY = 3;

  localparam int LABEL_SLOTS = 14;
  localparam logic [31:0] ID_VALUE = {16'h4E48, 8'h01, 8'(LABEL_SLOTS)};

  // March C- over the deepest macro is 2 backgrounds x 10 operations x 2048 words
  localparam int BIST_CYCLES = 40960;

  // Clocks at their functional rates, out of phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [11:0]  req_service = '0;
  logic [127:0] req_key = '0;
  logic         res_credit = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire                      req_ready;
  wire                      res_valid;
  wire [1:0]                res_status;
  wire [3:0]                res_depth;
  wire [32*LABEL_SLOTS-1:0] res_stack;
  wire [7:0]                res_port;
  wire [15:0]               res_rewrite;
  wire                      reg_ack;
  wire                      reg_err;
  wire [31:0]               reg_rdata;
  wire [15:0]               scan_out;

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

  // Errors
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d ns: %s", $time, text);
  endfunction

  task automatic give_up(string text);
    error(text);
    $display("MEMORY BIST FAIL (%s)", text);
    $finish;
  endtask

  // Register port
  // Inputs change half a cycle after the edge, and reg_ack is looked at on
  // the edge, where the flop outputs still hold the previous cycle.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data_in, output logic [31:0] data_out,
                        output logic refused);
    int waited = 0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data_in;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if (reg_ack !== 1'b0)
        error($sformatf("reg_ack is %b", reg_ack));
      waited++;
      if (waited > 2000)
        give_up($sformatf("no reg_ack for %s of register %02h", write ? "a write" : "a read", address));
    end
    data_out = reg_rdata;
    refused = reg_err;
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic refused;
    access(1'b1, address, data, unused, refused);
    if (refused !== 1'b0)
      error($sformatf("write of %08h to register %02h refused", data, address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic refused;
    access(1'b0, address, '0, data, refused);
    if (refused !== 1'b0)
      error($sformatf("read of register %02h refused", address));
    if (^data === 1'bx)
      error($sformatf("register %02h reads %h", address, data));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Entries, data fields from bit 0
  function automatic logic [255:0] service_entry(bit valid, bit push, logic [19:0] label, logic [8:0] tunnel);
    logic [255:0] data = '0;
    data[0] = valid;
    data[2] = push;
    data[22:3] = label;
    data[31:23] = tunnel;
    return data;
  endfunction

  function automatic logic [255:0] tunnel_entry(logic [3:0] push, logic [19:0] label0, logic [19:0] label1,
                                                logic [2:0] tc, logic [7:0] ttl, logic [9:0] base);
    logic [255:0] data = '0;
    data[0] = 1'b1;
    data[5:2] = push;
    data[25:6] = label0;
    data[45:26] = label1;
    data[208:206] = tc;
    data[216:209] = ttl;
    data[226:217] = base;
    return data;
  endfunction

  function automatic logic [255:0] transport_entry(logic [1:0] push, logic [19:0] label0, logic [8:0] base);
    logic [255:0] data = '0;
    data[0] = 1'b1;
    data[3:2] = push;
    data[23:4] = label0;
    data[52:44] = base;
    return data;
  endfunction

  function automatic logic [255:0] adjacency_entry(bit push, logic [19:0] label, logic [7:0] port,
                                                   logic [15:0] rewrite);
    logic [255:0] data = '0;
    data[0] = 1'b1;
    data[2] = push;
    data[22:3] = label;
    data[30:23] = port;
    data[46:31] = rewrite;
    return data;
  endfunction

  // Commits
  // A staging or commit write is stalled while the commit before it is busy,
  // so the entries follow each other without polling.
  task automatic commit(int table_id, int index, logic [255:0] data);
    int words = (table_id == SERVICE) ? 1 : (table_id == TUNNEL) ? 8 : 2;
    for (int word = 0; word < words; word++)
      write_register(REG_STAGE0 + 8'(word), data[32*word +: 32]);
    write_register(REG_COMMIT, {14'd0, 2'(table_id), 4'd0, 12'(index)});
  endtask

  task automatic wait_commits();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(REG_COMMIT_STATUS, status);
      if (status[COMMIT_DONE] === 1'b1) begin
        if (status[COMMIT_ERROR] !== 1'b0)
          error($sformatf("COMMIT_STATUS %08h", status));
        return;
      end
    end
    give_up("the last commit did not complete");
  endtask

  // Lookups and their expected results
  // A lookup is accepted at an edge where req_valid and req_ready are high.
  // The bench looks for that on the falling edge after it, when the monitor
  // has counted it, and drops req_valid there.
  typedef struct packed {
    logic [1:0]                status;
    logic [3:0]                depth;
    logic [32*LABEL_SLOTS-1:0] label_stack;
    logic [7:0]                port;
    logic [15:0]               rewrite;
  } result_t;

  localparam int OUTSTANDING = 64;

  result_t offered;
  result_t expected_results[OUTSTANDING];
  int accepted = 0;
  int results_seen = 0;
  int credits_owed = 0;
  bit watch_outputs = 1'b0;
  bit lookups_held = 1'b0;

  function automatic logic [31:0] stack_entry(logic [19:0] label, logic [2:0] tc, bit bottom, logic [7:0] ttl);
    return {label, tc, bottom, ttl};
  endfunction

  task automatic offer(logic [11:0] service, logic [127:0] key, result_t expected);
    @(negedge clk);
    req_valid = 1'b1;
    req_service = service;
    req_key = key;
    offered = expected;
  endtask

  task automatic wait_accepted(int accepted_before, int limit);
    int waited = 0;
    while (accepted == accepted_before) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        give_up($sformatf("lookup of service %0d not accepted", req_service));
    end
    req_valid = 1'b0;
  endtask

  task automatic lookup(logic [11:0] service, logic [127:0] key, result_t expected);
    int accepted_before = accepted;
    offer(service, key, expected);
    wait_accepted(accepted_before, 1000);
  endtask

  result_t awaited;

  always @(posedge clk) begin
    if (watch_outputs) begin
      if (req_ready !== 1'b0 && req_ready !== 1'b1)
        error($sformatf("req_ready is %b", req_ready));
      if (lookups_held && req_ready === 1'b1)
        error("req_ready high while BIST holds the lookups");
      if (res_valid === 1'b1) begin
        awaited = expected_results[results_seen % OUTSTANDING];
        results_seen++;
        credits_owed++;
        if (results_seen > accepted)
          error($sformatf("result with status %0d and no lookup outstanding", res_status));
        else if (res_status !== awaited.status || res_depth !== awaited.depth || res_stack !== awaited.label_stack
                 || res_port !== awaited.port || res_rewrite !== awaited.rewrite)
          error($sformatf("result %0d: status %0d depth %0d port %h rewrite %h stack %h, expected %0d %0d %h %h %h",
                          results_seen, res_status, res_depth, res_port, res_rewrite, res_stack,
                          awaited.status, awaited.depth, awaited.port, awaited.rewrite, awaited.label_stack));
      end else if (res_valid !== 1'b0) begin
        error($sformatf("res_valid is %b", res_valid));
      end
      if (req_valid && req_ready === 1'b1) begin
        expected_results[accepted % OUTSTANDING] = offered;
        accepted++;
      end
    end
  end

  // One credit back per result, a cycle later
  always @(negedge clk) begin
    if (credits_owed > 0) begin
      res_credit = 1'b1;
      credits_owed--;
    end else begin
      res_credit = 1'b0;
    end
  end

  // Chains of entries
  // Chain c walks service 256 + c, tunnel 64 + c, transport 512 + c and
  // adjacency 288 + c, so the four chains cover every bank. Every group has
  // one member, which makes the walk independent of the flow hash.
  localparam int CHAINS = 4;
  localparam logic [2:0] TUNNEL_TC = 3'd5;

  function automatic int chain_service(int chain);
    return 256 + chain;
  endfunction

  function automatic logic [19:0] chain_label(int level, int chain);
    return 20'(((level + 1) * 32'h11000) + 32'h10 * chain + 32'h5);
  endfunction

  task automatic reload_entries();
    for (int chain = 0; chain < CHAINS; chain++) begin
      commit(SERVICE, chain_service(chain), service_entry(1'b1, 1'b1, chain_label(0, chain), 9'(64 + chain)));
      commit(TUNNEL, 64 + chain, tunnel_entry(4'd2, chain_label(1, chain), chain_label(2, chain), TUNNEL_TC,
                                              8'(64 + chain), 10'(512 + chain)));
      commit(TRANSPORT, 512 + chain, transport_entry(2'd1, chain_label(3, chain), 9'(288 + chain)));
      commit(ADJACENCY, 288 + chain, adjacency_entry(1'b1, chain_label(4, chain), 8'(16 + chain), 16'(16'hBE00 + chain)));
    end

    // An invalid service entry, which resolves to a miss
    commit(SERVICE, 300, service_entry(1'b0, 1'b1, 20'h12345, 9'd64));
    wait_commits();
  endtask

  // Top first: adjacency, transport, tunnel label 1, tunnel label 0, service
  function automatic result_t chain_result(int chain);
    result_t result;
    logic [7:0] ttl = 8'(64 + chain);
    result.status = 2'd0;
    result.depth = 4'd5;
    result.label_stack = '0;
    result.label_stack[0 +: 32] = stack_entry(chain_label(4, chain), TUNNEL_TC, 1'b0, ttl);
    result.label_stack[32 +: 32] = stack_entry(chain_label(3, chain), TUNNEL_TC, 1'b0, ttl);
    result.label_stack[64 +: 32] = stack_entry(chain_label(2, chain), TUNNEL_TC, 1'b0, ttl);
    result.label_stack[96 +: 32] = stack_entry(chain_label(1, chain), TUNNEL_TC, 1'b0, ttl);
    result.label_stack[128 +: 32] = stack_entry(chain_label(0, chain), TUNNEL_TC, 1'b1, ttl);
    result.port = 8'(16 + chain);
    result.rewrite = 16'(16'hBE00 + chain);
    return result;
  endfunction

  task automatic check_lookups();
    result_t miss;
    int waited = 0;
    miss.status = 2'd2;
    miss.depth = 4'd0;
    miss.label_stack = '0;
    miss.port = 8'd0;
    miss.rewrite = 16'd0;
    for (int chain = 0; chain < CHAINS; chain++)
      lookup(12'(chain_service(chain)), {4{32'(32'h9E37_79B9 * (chain + 1))}}, chain_result(chain));
    lookup(12'd300, '0, miss);
    lookup(12'(chain_service(2)), '1, chain_result(2));
    while (results_seen < accepted) begin
      @(posedge clk);
      waited++;
      if (waited > 200)
        give_up($sformatf("%0d results missing after the lookups", accepted - results_seen));
    end
  endtask

  // Core cycles from the start to the read that sees BIST done
  bit counting = 1'b0;
  longint cycles = 0;

  always @(posedge clk)
    if (counting)
      cycles++;

  // Fault, given as +fault_macro=M +fault_address=A +fault_bit=B +fault_value=V
  int fault_macro = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 1;

  initial begin
    logic [31:0] data;
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    string run;
    int found;
    int accepted_before;

    nhr_tb_pkg::reset_hooks();
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      found = $value$plusargs("fault_address=%d", fault_address);
      found = $value$plusargs("fault_bit=%d", fault_bit);
      found = $value$plusargs("fault_value=%d", fault_value);
      if (fault_macro >= nhr_tb_pkg::MACROS || fault_address >= nhr_tb_pkg::MACRO_DEPTH[fault_macro]
          || fault_bit >= nhr_tb_pkg::MACRO_WIDTH[fault_macro])
        give_up($sformatf("no bit %0d at address %0d of macro %0d", fault_bit, fault_address, fault_macro));
      nhr_tb_pkg::stick_bit(fault_macro, fault_address, fault_bit, fault_value[0]);
      run = $sformatf("stuck-at-%0d on bit %0d of macro %0d at address %0d", fault_value, fault_bit, fault_macro,
                      fault_address);
    end else begin
      run = "no fault";
    end

    // A stuck cell fails at its own address on the first read that expects
    // the other value, before any other macro can fail.
    if (fault_macro < 0) begin
      expected_status = 32'((1 << BIST_DONE) | (1 << BIST_PASS));
      expected_fail = 32'h0;
    end else begin
      expected_status = 32'((1 << BIST_DONE) | (1 << (4 + fault_macro)));
      expected_fail = {1'b1, 11'd0, 4'(fault_macro), 5'd0, 11'(fault_address)};
    end

    // Reset of both domains
    repeat (4) @(posedge reg_clk);
    #1.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int poll = 0; ; poll++) begin
      if (poll == 50)
        give_up("STATUS still shows the core in reset");
      read_register(REG_STATUS, data);
      if (data[STATUS_RESET] === 1'b0)
        break;
    end
    watch_outputs = 1'b1;
    if (nhr_tb_pkg::models_found != nhr_tb_pkg::MACROS || nhr_tb_pkg::model_errors != 0)
      give_up($sformatf("%0d of %0d SRAM models found their bank", nhr_tb_pkg::models_found, nhr_tb_pkg::MACROS));
    expect_register(REG_ID, ID_VALUE, "identification");
    expect_register(REG_BIST_STATUS, 32'h0, "before the start");

    // BIST start, lookups held from here
    write_register(REG_BIST_CONTROL, 32'h1);
    counting = 1'b1;
    repeat (100) @(posedge clk);
    read_register(REG_STATUS, data);
    if (data[STATUS_HELD] !== 1'b1 || data[STATUS_BIST_BUSY] !== 1'b1)
      error($sformatf("STATUS %08h while BIST runs", data));
    lookups_held = 1'b1;
    expect_register(REG_BIST_STATUS, 32'(1 << BIST_RUNNING), "while BIST runs");

    for (int poll = 0; ; poll++) begin
      if (poll == 4 * BIST_CYCLES / 256)
        give_up("BIST did not finish");
      repeat (256) @(posedge clk);
      read_register(REG_BIST_STATUS, data);
      if (data[BIST_DONE] === 1'b1 || data[BIST_ABORTED] === 1'b1)
        break;
    end
    counting = 1'b0;
    $display("BIST_STATUS %08h after %0d core cycles", data, cycles);
    if (data !== expected_status)
      error($sformatf("BIST_STATUS %08h, expected %08h", data, expected_status));
    if (cycles < BIST_CYCLES)
      error($sformatf("BIST done after %0d core cycles, below the %0d of its march", cycles, BIST_CYCLES));
    read_register(REG_BIST_FAIL, data);
    $display("BIST_FAIL %08h", data);
    if (data !== expected_fail)
      error($sformatf("BIST_FAIL %08h, expected %08h", data, expected_fail));
    read_register(REG_STATUS, data);
    if (data[STATUS_HELD] !== 1'b1)
      error($sformatf("STATUS %08h after BIST, before the release", data));

    // Reload and release
    // A lookup is offered before the tables are reloaded and must wait for
    // the release.
    accepted_before = accepted;
    offer(12'(chain_service(0)), '0, chain_result(0));
    reload_entries();
    lookups_held = 1'b0;
    write_register(REG_BIST_CONTROL, 32'h2);
    wait_accepted(accepted_before, 200);
    // STATUS follows the core's release up to three reg_clk cycles late
    repeat (3) @(posedge reg_clk);
    read_register(REG_STATUS, data);
    if (data[STATUS_HELD] !== 1'b0)
      error($sformatf("STATUS %08h after the release", data));
    check_lookups();
    repeat (20) @(posedge clk);

    if (nhr_tb_pkg::model_errors != 0)
      error($sformatf("%0d SRAM model errors", nhr_tb_pkg::model_errors));
    if (errors == 0)
      $display("MEMORY BIST PASS (%s: BIST_STATUS %08h, BIST_FAIL %08h, %0d lookups after the release)", run,
               expected_status, expected_fail, results_seen);
    else
      $display("MEMORY BIST FAIL (%s: %0d errors)", run, errors);
    $finish;
  end

  // Time-out
  initial begin
    #200000;
    give_up("time-out at 200 us");
  end

endmodule
