// Logic on both sides of a macro, tested by writing a word and reading it back
module macro_sequence (clk, reg_clk, test_mode, scan_en, a, c, w, d, b, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input [1:0] a;
 input c;
 input w;
 input d;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q_a0, q_a1, q_ce, q_we, q_wd, q_b, q_r;
 wire a0, a1, ce, we, wd, r0, n;

 SDFHx1_ASAP7_75t_R f_a0 (.CLK(clk), .D(a[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q_a0));
 SDFHx1_ASAP7_75t_R f_a1 (.CLK(clk), .D(a[1]), .SE(scan_en), .SI(q_a0), .QN(q_a1));
 SDFHx1_ASAP7_75t_R f_ce (.CLK(clk), .D(c), .SE(scan_en), .SI(q_a1), .QN(q_ce));
 SDFHx1_ASAP7_75t_R f_we (.CLK(clk), .D(w), .SE(scan_en), .SI(q_ce), .QN(q_we));
 SDFHx1_ASAP7_75t_R f_wd (.CLK(clk), .D(d), .SE(scan_en), .SI(q_we), .QN(q_wd));
 SDFHx1_ASAP7_75t_R f_b (.CLK(clk), .D(b), .SE(scan_en), .SI(q_wd), .QN(q_b));
 SDFHx1_ASAP7_75t_R f_r (.CLK(clk), .D(n), .SE(scan_en), .SI(q_b), .QN(q_r));
 BUFx2_ASAP7_75t_R u_out (.A(q_r), .Y(scan_out[0]));

 INVx1_ASAP7_75t_R u_a0 (.A(q_a0), .Y(a0));
 INVx1_ASAP7_75t_R u_a1 (.A(q_a1), .Y(a1));
 INVx1_ASAP7_75t_R u_ce (.A(q_ce), .Y(ce));
 INVx1_ASAP7_75t_R u_we (.A(q_we), .Y(we));
 INVx1_ASAP7_75t_R u_wd (.A(q_wd), .Y(wd));
 fakeram_256x64 u_ram (.clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in({a1, a1, a1, a1, a1, a1, a1, a0}),
    .wd_in({wd}),
    .rd_out({r0}));
 AND2x2_ASAP7_75t_R u_and (.A(r0), .B(q_b), .Y(n));
endmodule
