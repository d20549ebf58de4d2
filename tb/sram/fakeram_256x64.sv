// Bank macro model, which also counts the bank writes for the raster pacing check.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [63:0]  rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [63:0]  wd_in;
  input          clk;
  input          ce_in;

  psc_tb_sram_model #(
    .BITS       (64),
    .WORD_DEPTH (256),
    .ADDR_WIDTH (8)
  ) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always @(posedge clk) begin
    if (ce_in && we_in)
      psc_tb_sram::bank_writes <= psc_tb_sram::bank_writes + 1;
  end

endmodule
