// Simulation model of the ASAP7 kit macro fakeram_256x64, with fault hooks
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  int macro;
  bit registered;

  initial begin
    macro = nhr_tb_pkg::macro_of($sformatf("%m"), 64);
    registered = 0;
  end

  // The whole word is written, where the kit's model ORs it into the old one
  always @(posedge clk) begin
    if (!registered) begin
      nhr_tb_pkg::register_macro(macro, $sformatf("%m"));
      registered = 1;
    end
    if (ce_in) begin
      rd_out <= 64'(nhr_tb_pkg::ram_read(macro, int'(addr_in), we_in));
      if (we_in)
        nhr_tb_pkg::ram_write(macro, int'(addr_in), 256'(wd_in));
      nhr_tb_pkg::note_enable(macro);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
