STIL 1.0;
Header { Title "scan_case stuck-at patterns"; Source "tests/cases/atpg_replay/small.v"; History { Ann {* written by atpg/nhr_atpg, seed 1 *} } }
Signals {
  "clk" In;
  "reg_clk" In;
  "rst_n" In;
  "reg_rst_n" In;
  "test_mode" In;
  "scan_en" In;
  "req_valid" In;
  "req_key[0]" In;
  "req_key[1]" In;
  "req_key[2]" In;
  "req_key[3]" In;
  "scan_in[0]" In;
  "scan_in[1]" In;
  "res_valid" Out;
  "res_port[0]" Out;
  "res_port[1]" Out;
  "scan_out[0]" Out;
  "scan_out[1]" Out;
}
SignalGroups {
  "all_inputs" = '"clk" + "reg_clk" + "rst_n" + "reg_rst_n" + "test_mode" + "scan_en" + "req_valid" + "req_key[0]" + "req_key[1]" + "req_key[2]" + "req_key[3]" + "scan_in[0]" + "scan_in[1]"';
  "all_outputs" = '"res_valid" + "res_port[0]" + "res_port[1]" + "scan_out[0]" + "scan_out[1]"';
  "pi" = '"rst_n" + "reg_rst_n" + "req_valid" + "req_key[0]" + "req_key[1]" + "req_key[2]" + "req_key[3]"';
  "po" = '"res_valid" + "res_port[0]" + "res_port[1]"';
  "si" = '"scan_in[0]" + "scan_in[1]"';
  "so" = '"scan_out[0]" + "scan_out[1]"';
}
ScanStructures {
  ScanChain "chain0" { ScanLength 5; ScanIn "scan_in[0]"; ScanOut "scan_out[0]";
    ScanMasterClock "clk"; ScanCells
      "u_first.stage[0]_reg" "u_first.stage[1]_reg" "u_first.stage[2]_reg" "u_regs.stage[3]_reg"
      "u_regs.stage[4]_reg"; }
  ScanChain "chain1" { ScanLength 4; ScanIn "scan_in[1]"; ScanOut "scan_out[1]";
    ScanMasterClock "clk"; ScanCells
      "u_second.stage[0]_reg" "u_second.stage[1]_reg" ! "u_second.stage[2]_reg" "u_second.stage[3]_reg"; }
}
Timing { WaveformTable "wft" { Period '10ns'; Waveforms {
  "all_inputs" { 01 { '0ns' D/U; } }
  "clk" { P { '0ns' D; '5ns' U; '10ns' D; } }
  "all_outputs" { LHX { '0ns' X; '4ns' L/H/X; } } } } }
PatternBurst "burst" { PatList { "patterns"; } }
PatternExec { PatternBurst "burst"; }
Procedures {
  "load_unload" { W "wft"; C { "pi" = 1100000; "test_mode" = 1; "scan_en" = 1; "reg_clk" = 0; "all_outputs" = XXXXX; "clk" = 0; }
    Shift { V { "si" = ##; "so" = ##; "clk" = P; } } }
  "capture" { W "wft"; C { "test_mode" = 1; "scan_en" = 0; "reg_clk" = 0; } V { "pi" = #######; "po" = ###; "clk" = P; } }
}
MacroDefs { "test_setup" { W "wft"; V { "all_inputs" = 0011110000000; } } }
Pattern "patterns" {
  W "wft";
  Macro "test_setup";
  Ann {* chain test *}
  Call "load_unload" {
    "chain0_si" = 00110;
    "chain0_so" = XXXXX;
    "chain1_si" = 00110;
    "chain1_so" = XXXXX; }
  Ann {* pattern 0 *}
  Call "load_unload" {
    "chain0_si" = 01100;
    "chain0_so" = HHLLH;
    "chain1_si" = 00001;
    "chain1_so" = HLLHX; }
  Call "capture" { "pi" = 0011110; "po" = LLH; }
  Ann {* pattern 1 *}
  Call "load_unload" {
    "chain0_si" = 00101;
    "chain0_so" = XLHLH;
    "chain1_si" = 00010;
    "chain1_so" = LLLHX; }
  Call "capture" { "pi" = 0111111; "po" = LLL; }
  Ann {* pattern 2 *}
  Call "load_unload" {
    "chain0_si" = 10011;
    "chain0_so" = XHHLH;
    "chain1_si" = 00110;
    "chain1_so" = LHLHX; }
  Call "capture" { "pi" = 1100101; "po" = HLH; }
  Ann {* pattern 3 *}
  Call "load_unload" {
    "chain0_si" = 11111;
    "chain0_so" = XHLLL;
    "chain1_si" = 01011;
    "chain1_so" = HHHLX; }
  Call "capture" { "pi" = 1110110; "po" = LHH; }
  Ann {* pattern 4 *}
  Call "load_unload" {
    "chain0_si" = 10100;
    "chain0_so" = XLLHL;
    "chain1_si" = 01011;
    "chain1_so" = LLLHX; }
  Call "capture" { "pi" = 1111001; "po" = LHH; }
  Ann {* pattern 5 *}
  Call "load_unload" {
    "chain0_si" = 01111;
    "chain0_so" = XLHHL;
    "chain1_si" = 00001;
    "chain1_so" = LHLHX; }
  Call "capture" { "pi" = 1001101; "po" = LLH; }
  Ann {* pattern 6 *}
  Call "load_unload" {
    "chain0_si" = 11010;
    "chain0_so" = XLLLH;
    "chain1_si" = 00011;
    "chain1_so" = LHLHX; }
  Call "capture" { "pi" = 1001010; "po" = HLH; }
  Ann {* pattern 7 *}
  Call "load_unload" {
    "chain0_si" = 00100;
    "chain0_so" = XLLLL;
    "chain1_si" = 01111;
    "chain1_so" = LHHLX; }
  Call "capture" { "pi" = 0100010; "po" = LHH; }
  Call "capture" { "pi" = 0010011; "po" = HLL; }
  Call "capture" { "pi" = 1011101; "po" = LLL; }
  Call "capture" { "pi" = 0110000; "po" = LHL; }
  Ann {* pattern 8 *}
  Call "load_unload" {
    "chain0_si" = 01010;
    "chain0_so" = LLLLL;
    "chain1_si" = 00000;
    "chain1_so" = LLLHX; }
  Call "capture" { "pi" = 1011110; "po" = HLL; }
  Call "capture" { "pi" = 1011100; "po" = LHL; }
  Call "capture" { "pi" = 1101001; "po" = LLH; }
  Call "capture" { "pi" = 0000100; "po" = HLH; }
  Ann {* final unload *}
  Call "load_unload" {
    "chain0_si" = 00000;
    "chain0_so" = HLHLL;
    "chain1_si" = 00000;
    "chain1_so" = LLHHX; }
}
