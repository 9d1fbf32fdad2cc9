// Logic behind a macro output and in front of a macro input
module macro (clk, reg_clk, test_mode, scan_en, a, b, c, d, w, scan_in, scan_out);
 input clk;
 input reg_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input c;
 input d;
 input w;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire ce, wd, r0, n, q0, q1;

 BUFx2_ASAP7_75t_R u_ce (.A(c), .Y(ce));
 BUFx2_ASAP7_75t_R u_wd (.A(d), .Y(wd));
 fakeram_256x64 u_ram (.clk(clk),
    .ce_in(ce),
    .we_in(w),
    .addr_in({a, a, a, a, a, a, a, a}),
    .wd_in({wd}),
    .rd_out({r0}));
 AND2x2_ASAP7_75t_R u_and (.A(r0), .B(b), .Y(n));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(n), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(b), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(scan_out[0]));
endmodule
