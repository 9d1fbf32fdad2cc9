// A functional path that test_mode closes
module blocked (clk, reg_clk, test_mode, scan_en, a, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire functional, gated, q0, q1;

 INVx1_ASAP7_75t_R u_tm (.A(test_mode), .Y(functional));
 AND2x2_ASAP7_75t_R u_gate (.A(functional), .B(a), .Y(gated));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(gated), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(a), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(scan_out[0]));
endmodule
