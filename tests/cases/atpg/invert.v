// A chain link through an inverter
module invert (clk, reg_clk, test_mode, scan_en, a, b, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q0, link, q1;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_R u_link (.A(q0), .Y(link));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(b), .SE(scan_en), .SI(link), .QN(q1));
 BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(scan_out[0]));
endmodule
