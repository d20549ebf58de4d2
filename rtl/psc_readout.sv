// Raster readout of the quadrant: word requests in raster order and the ras_* output.
module psc_readout
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   run,
  input  logic                                   credit_in,
  output logic [BANKS-1:0]                       request,
  output logic [BANK_ADDRESS_BITS-1:0]           address,
  input  logic [BANKS-1:0]                       grant,
  input  logic [BANKS-1:0]                       bank_valid,
  input  logic [BANKS-1:0][4*PIXELS-1:0]         bank_levels,
  output logic                                   ras_valid,
  output logic [4*PIXELS-1:0]                    ras_data
);

  localparam int CREDIT_BITS = $clog2(RASTER_CREDITS + 1);

  logic gated_clk;
  logic [6:0] row;
  logic [3:0] column;
  logic [BANKS-1:0] next_bank;
  logic [BANKS-1:0] request_bank;
  logic [CREDIT_BITS-1:0] credits;

  // ISSUE
  // Every bank has the same latency from grant to its write stage, so words come back in issue order.
  logic can_issue;
  logic issued;
  logic [6:0] next_row;
  logic [3:0] next_column;

  assign can_issue = run && (credits != '0 || credit_in);
  assign request = can_issue ? request_bank : '0;
  assign issued = |grant;
  assign {next_row, next_column} = {row, column} + 11'd1;
  assign next_bank = BANKS'(1) << (next_column[BANK_BITS-1:0] + next_row[BANK_BITS-1:0]);

  // DELIVERY
  logic delivered;
  logic [4*PIXELS-1:0] delivered_levels;

  always_comb begin
    delivered = 1'b0;
    delivered_levels = '0;
    for (int b = 0; b < BANKS; b++) begin
      delivered = delivered | bank_valid[b];
      delivered_levels = delivered_levels | ({4*PIXELS{bank_valid[b]}} & bank_levels[b]);
    end
  end

  // CLOCK GATE
  psc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (credit_in | can_issue | delivered | ras_valid),
    .test_enable (scan_en),
    .reset       (!reset_n),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      row <= '0;
      column <= '0;
      request_bank <= BANKS'(1);
      address <= '0;
      credits <= '0;
      ras_valid <= 1'b0;
    end else begin
      if (issued) begin
        row <= next_row;
        column <= next_column;
        request_bank <= next_bank;
        address <= {next_row, next_column[3:BANK_BITS]};
      end
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(issued);
      ras_valid <= delivered;
    end
  end

  always_ff @(posedge gated_clk) begin
    ras_data <= delivered_levels;
  end

endmodule
