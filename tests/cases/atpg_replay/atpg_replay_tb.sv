`timescale 1ns/1ps
// Replay of stuck-at vectors on an nhr netlist, clean or with one forced fault
module atpg_replay_tb;

  `include "replay_ports.svh"

  // Port faults act at the bench's own drivers and strobes
  logic [INPUTS-1:0]  input_stuck = '0;
  logic [INPUTS-1:0]  input_stuck_value = '0;
  logic [OUTPUTS-1:0] output_stuck = '0;
  logic [OUTPUTS-1:0] output_stuck_value = '0;

  `include "replay_faults.svh"

  localparam int CHAIN_TEST = -1;
  localparam int REPORTED = 10;

  logic [INPUTS-1:0]  applied = '0;
  logic [OUTPUTS-1:0] seen;

  assign driven = (applied & ~input_stuck) | (input_stuck_value & input_stuck);
  assign seen = (observed & ~output_stuck) | (output_stuck_value & output_stuck);

  // Vector fields
  int number;
  int code;
  int load;
  int observe;
  int cycle;
  int pulse;
  logic [INPUTS-1:0]  inputs;
  logic [OUTPUTS-1:0] care;
  logic [OUTPUTS-1:0] level;

  // Run settings
  string vectors_path;
  int    offset;
  int    last;
  int    target;
  int    fault;
  bit    stop_first;

  // Results
  longint compared;
  longint mismatches;
  int     vectors_run;
  int     patterns;
  int     pin_split_strobes;
  string  first_mismatch;

  function automatic string pattern_name(int pattern);
    if (pattern == CHAIN_TEST)
      return "chain test";
    return $sformatf("pattern %0d", pattern);
  endfunction

  function automatic string place(int index);
    if (output_chain(index) >= 0)
      return $sformatf("chain %0d", output_chain(index));
    return output_name(index);
  endfunction

  function automatic string procedure_name(int kind);
    case (kind)
      0: return "test_setup";
      1: return "load_unload";
      default: return "capture";
    endcase
  endfunction

  task automatic strobe();
    logic [OUTPUTS-1:0] mask;
    logic [OUTPUTS-1:0] differ;
    mask = care;
    if (target != -99 && observe != target)
      mask = '0;
    differ = (seen ^ level) & mask;
    compared += $countones(mask);
    if (differ !== '0) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (mask[index] && seen[index] !== level[index]) begin
          if (mismatches < REPORTED && fault < 0)
            $display("MISMATCH %s, %s, %s cycle %0d: expected %s, got %b", pattern_name(observe), place(index),
                     procedure_name(code), cycle, level[index] ? "H" : "L", seen[index]);
          if (mismatches == 0)
            first_mismatch = $sformatf("at %s, %s cycle %0d", place(index), procedure_name(code), cycle);
          mismatches++;
        end
      end
    end
    if (fault >= 0 && pin_checked(fault) && pin_differs(fault))
      pin_split_strobes++;
  endtask

  // Inputs change at 0 ns, outputs are strobed at 4 ns and a pulse rises
  // at 5 ns and falls at 10 ns.
  task automatic run_vector();
    applied = inputs;
    if (pulse != 0)
      applied[CLOCK_INPUT] = 1'b0;
    #4;
    strobe();
    #1;
    if (pulse != 0)
      applied[CLOCK_INPUT] = 1'b1;
    #5;
    if (pulse != 0)
      applied[CLOCK_INPUT] = 1'b0;
  endtask

  initial begin
    int file;
    int status;
    bit ended;
    string note;

    if (!$value$plusargs("vectors=%s", vectors_path)) begin
      $display("REPLAY ERROR no +vectors file");
      $finish;
    end
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("last=%d", last))
      last = -1;
    if (!$value$plusargs("observe=%d", target))
      target = -99;
    if (!$value$plusargs("fault=%d", fault))
      fault = -1;
    stop_first = $test$plusargs("stop_first");

    file = $fopen(vectors_path, "r");
    if (file == 0) begin
      $display("REPLAY ERROR cannot open %s", vectors_path);
      $finish;
    end
    status = $fseek(file, offset, 0);
    if (status != 0) begin
      $display("REPLAY ERROR cannot seek to %0d in %s", offset, vectors_path);
      $finish;
    end

    if (fault >= FAULTS) begin
      $display("REPLAY ERROR fault %0d is not among the %0d compiled in", fault, FAULTS);
      $finish;
    end
    if (fault >= 0)
      apply_fault(fault);

    compared = 0;
    mismatches = 0;
    vectors_run = 0;
    patterns = 0;
    pin_split_strobes = 0;
    ended = 0;
    while (1) begin
      status = $fscanf(file, "%d %d %d %d %d %d %h %h %h\n", number, code, load, observe, cycle, pulse, inputs,
                       care, level);
      if (status != 9)
        break;
      if (number < 0 || (last >= 0 && number > last)) begin
        ended = 1;
        break;
      end
      run_vector();
      vectors_run++;
      if (observe + 1 > patterns)
        patterns = observe + 1;
      if (stop_first && mismatches != 0) begin
        ended = 1;
        break;
      end
    end

    if (!ended) begin
      $display("REPLAY ERROR the vector file stops at vector %0d without its end line", number);
    end else if (fault >= 0) begin
      // A conditional of two string literals comes out padded in Verilator, so the note is set apart
      note = "";
      if (!pin_checked(fault))
        note = " (not checked)";
      $display("FAULT %0d: %0d mismatched bits of %0d compared in %0d vectors, pin apart from its net in %0d strobes%s",
               fault, mismatches, compared, vectors_run, pin_split_strobes, note);
      if (mismatches != 0)
        $display("FIRST MISMATCH %s", first_mismatch);
    end else if (mismatches == 0 && compared != 0) begin
      $display("ATPG REPLAY PASS (chain test and %0d patterns, %0d vectors, %0d bits compared)", patterns, vectors_run,
               compared);
    end else begin
      $display("ATPG REPLAY FAIL (%0d of %0d compared bits mismatch in %0d vectors)", mismatches, compared, vectors_run);
    end
    $finish;
  end

endmodule
