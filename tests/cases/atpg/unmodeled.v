// A flop with asynchronous set and reset, which the ATPG does not model
module unmodeled (clk, reg_clk, test_mode, scan_en, a, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q0, q1;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 DFFASRHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .RESETN(a), .SETN(a), .QN(q1));
 BUFx2_ASAP7_75t_R u_out (.A(q0), .Y(scan_out[0]));
endmodule
