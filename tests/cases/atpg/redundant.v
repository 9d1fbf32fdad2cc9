// y = a | (a & b), so the AND output stuck at 0 is redundant
module redundant (clk, reg_clk, test_mode, scan_en, a, b, scan_in, scan_out, y);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire n1, n2, q0, q1;

 AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
 OR2x2_ASAP7_75t_R u_or (.A(a), .B(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_y (.A(n2), .Y(y));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(b), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(scan_out[0]));
endmodule
