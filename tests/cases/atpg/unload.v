// Four scan cells whose captured values are fixed once u_and/Y is tested
module unload (clk, reg_clk, test_mode, scan_en, a, b, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire low;
 wire high;
 wire both;
 wire not_a;
 wire q0, q1, q2, q3;

 TIELOx1_ASAP7_75t_R u_low (.L(low));
 TIEHIx1_ASAP7_75t_R u_high (.H(high));
 AND2x2_ASAP7_75t_R u_and (.A(a),
    .B(b),
    .Y(both));
 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(not_a));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(high), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(both), .SE(scan_en), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(not_a), .SE(scan_en), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_R u_out (.A(q3),
    .Y(scan_out[0]));
endmodule
