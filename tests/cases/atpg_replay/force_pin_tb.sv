`timescale 1ns/1ps
// A force on one input pin must leave the other loads of its net alone

module force_pin_netlist (
  input  net,
  input  clk,
  output first_y,
  output second_y,
  output first_qn,
  output second_qn
);

  NAND2xp33_ASAP7_75t_R \u_first.gate  (.A(net), .B(net), .Y(first_y));
  NAND2xp33_ASAP7_75t_R \u_second.gate  (.A(net), .B(net), .Y(second_y));
  SDFHx1_ASAP7_75t_R \u_first.flop  (.D(net), .SE(1'b0), .SI(1'b0), .CLK(clk), .QN(first_qn));
  SDFHx1_ASAP7_75t_R \u_second.flop  (.D(net), .SE(1'b0), .SI(1'b0), .CLK(clk), .QN(second_qn));

endmodule

module force_pin_tb;

  logic net = 1'b1;
  logic clk = 1'b0;
  wire  first_y;
  wire  second_y;
  wire  first_qn;
  wire  second_qn;
  int   errors = 0;

  force_pin_netlist dut (
    .net(net),
    .clk(clk),
    .first_y(first_y),
    .second_y(second_y),
    .first_qn(first_qn),
    .second_qn(second_qn)
  );

  task automatic expect_values(string step, logic [5:0] wanted);
    logic [5:0] got;
    got = {net, dut.net, first_y, second_y, first_qn, second_qn};
    if (got !== wanted) begin
      $display("FORCE PIN ERROR %s: net, its copy in the netlist, NAND outputs, QN outputs are %b, expected %b",
               step, got, wanted);
      errors++;
    end
  endtask

  // With net high both NANDs give 0 and both flops store 1, so QN is 0.
  // The forces are never released, as in a fault run, because Verilator
  // keeps a released input pin at its forced value until the net changes.
  initial begin
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_values("no force", 6'b11_00_00);

    force dut.\u_first.gate .A = 1'b0;
    #1 expect_values("A of the first NAND at 0", 6'b11_10_00);

    force dut.\u_first.flop .D = 1'b0;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_values("D of the first flop at 0", 6'b11_10_10);

    // An output pin takes its whole net with it
    force dut.\u_second.gate .Y = 1'b1;
    #1 expect_values("Y of the second NAND at 1", 6'b11_11_10);

    if (errors == 0)
      $display("FORCE PIN PASS (a forced input pin leaves the other loads of its net alone)");
    else
      $display("FORCE PIN FAIL (%0d steps)", errors);
    $finish;
  end

endmodule
