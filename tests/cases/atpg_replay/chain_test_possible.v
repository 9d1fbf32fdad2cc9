// Two scan chains with the test clocking of nhr, small enough for CI
module scan_case (clk,
    reg_clk,
    rst_n,
    reg_rst_n,
    test_mode,
    scan_en,
    req_valid,
    req_key,
    res_valid,
    res_port,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input test_mode;
 input scan_en;
 input req_valid;
 input [3:0] req_key;
 output res_valid;
 output [1:0] res_port;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire not_test;
 wire reg_clock;
 wire gated_clock;
 wire low;
 wire key_nand;
 wire key_xor;
 wire reset_xor;
 wire either;
 wire both;
 wire register_reset;
 wire valid_nor;
 wire mixed;
 wire last_inverted;
 wire link;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q0_3;
 wire q0_4;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q1_3;

 INVx1_ASAP7_75t_R u_not_test (.A(test_mode),
    .Y(not_test));
 AO22x1_ASAP7_75t_R u_clock_mux (.A1(reg_clk),
    .A2(not_test),
    .B1(clk),
    .B2(test_mode),
    .Y(reg_clock));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(req_valid),
    .SE(test_mode),
    .GCLK(gated_clock));
 TIELOx1_ASAP7_75t_R u_low (.L(low));
 NAND2xp33_ASAP7_75t_R u_key_nand (.A(req_key[0]),
    .B(req_key[1]),
    .Y(key_nand));
 XOR2xp5_ASAP7_75t_R u_key_xor (.A(q0_0),
    .B(req_key[2]),
    .Y(key_xor));
 AND2x2_ASAP7_75t_R u_reset_xor (.A(rst_n),
    .B(key_xor),
    .Y(reset_xor));
 OR2x2_ASAP7_75t_R u_either (.A(q0_1),
    .B(req_key[3]),
    .Y(either));
 AND2x2_ASAP7_75t_SL u_both (.A(q0_1),
    .B(either),
    .Y(both));
 AND2x2_ASAP7_75t_R u_register_reset (.A(reg_rst_n),
    .B(q1_3),
    .Y(register_reset));
 NOR2xp33_ASAP7_75t_R u_valid_nor (.A(req_valid),
    .B(q0_4),
    .Y(valid_nor));
 AO21x1_ASAP7_75t_R u_mixed (.A1(q1_1),
    .A2(req_key[0]),
    .B(q0_3),
    .Y(mixed));
 INVx1_ASAP7_75t_R u_last_inverted (.A(q1_2),
    .Y(last_inverted));
 INVx1_ASAP7_75t_R u_link (.A(q1_1),
    .Y(link));
 SDFHx1_ASAP7_75t_R \u_first.stage[0]_reg  (.CLK(clk),
    .D(key_nand),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0_0));
 SDFHx1_ASAP7_75t_R \u_first.stage[1]_reg  (.CLK(clk),
    .D(reset_xor),
    .SE(scan_en),
    .SI(q0_0),
    .QN(q0_1));
 SDFHx1_ASAP7_75t_L \u_first.stage[2]_reg  (.CLK(clk),
    .D(both),
    .SE(scan_en),
    .SI(q0_1),
    .QN(q0_2));
 SDFHx1_ASAP7_75t_R \u_regs.stage[3]_reg  (.CLK(reg_clock),
    .D(register_reset),
    .SE(scan_en),
    .SI(q0_2),
    .QN(q0_3));
 SDFHx1_ASAP7_75t_R \u_regs.stage[4]_reg  (.CLK(reg_clock),
    .D(low),
    .SE(scan_en),
    .SI(q0_3),
    .QN(q0_4));
 SDFHx1_ASAP7_75t_R \u_second.stage[0]_reg  (.CLK(gated_clock),
    .D(valid_nor),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q1_0));
 SDFHx1_ASAP7_75t_R \u_second.stage[1]_reg  (.CLK(gated_clock),
    .D(q0_2),
    .SE(scan_en),
    .SI(q1_0),
    .QN(q1_1));
 SDFHx1_ASAP7_75t_R \u_second.stage[2]_reg  (.CLK(gated_clock),
    .D(mixed),
    .SE(scan_en),
    .SI(link),
    .QN(q1_2));
 SDFHx1_ASAP7_75t_R \u_second.stage[3]_reg  (.CLK(gated_clock),
    .D(last_inverted),
    .SE(scan_en),
    .SI(q1_2),
    .QN(q1_3));
 BUFx2_ASAP7_75t_R u_valid_out (.A(q0_2),
    .Y(res_valid));
 INVx1_ASAP7_75t_R u_port_out (.A(q1_3),
    .Y(res_port[0]));
 NAND2xp33_ASAP7_75t_R u_port_nand (.A(req_valid),
    .B(q1_0),
    .Y(res_port[1]));
 BUFx2_ASAP7_75t_R u_scan_out0 (.A(q0_4),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_scan_out1 (.A(q1_3),
    .Y(scan_out[1]));
endmodule
