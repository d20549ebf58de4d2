// Table macro model.
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [38:0]  rd_out;
  input  [10:0]  addr_in;
  input          we_in;
  input  [38:0]  wd_in;
  input          clk;
  input          ce_in;

  psc_tb_sram_model #(
    .BITS       (39),
    .WORD_DEPTH (2048),
    .ADDR_WIDTH (11)
  ) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
