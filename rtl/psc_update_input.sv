// Both update lanes: bank mapping, lane buffers and the head requests to the banks.
module psc_update_input
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   credit_start,
  input  logic [1:0]                             in_valid,
  input  logic [1:0][6:0]                        in_x,
  input  logic [1:0][6:0]                        in_y,
  input  logic [1:0][3:0]                        in_level,
  input  logic [1:0][3:0]                        in_rev,
  output logic [1:0]                             credit,
  output logic [BANKS-1:0][1:0]                  request,
  output logic [1:0][BANK_ADDRESS_BITS-1:0]      address,
  output logic [1:0][2:0]                        pixel,
  output logic [1:0][3:0]                        level,
  output logic [1:0][3:0]                        rev,
  input  logic [BANKS-1:0][1:0]                  grant
);

  typedef struct packed {
    logic [BANK_BITS-1:0]         bank;
    logic [BANK_ADDRESS_BITS-1:0] address;
    logic [2:0]                   pixel;
    logic [3:0]                   level;
    logic [3:0]                   rev;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t [1:0] in_entry;
  entry_t [1:0] head_entry;
  logic [1:0] head_valid;
  logic [1:0] pop;

  for (genvar i = 0; i < 2; i++) begin : g_lane

    // BANK MAP
    // Word column c = x[6:3]; bank (c + y) mod BANKS, address {y, upper bits of c}.
    assign in_entry[i].bank = in_x[i][3 +: BANK_BITS] + in_y[i][BANK_BITS-1:0];
    assign in_entry[i].address = {in_y[i], in_x[i][6:3+BANK_BITS]};
    assign in_entry[i].pixel = in_x[i][2:0];
    assign in_entry[i].level = in_level[i];
    assign in_entry[i].rev = in_rev[i];

    psc_lane_buffer #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_buffer (
      .clk          (clk),
      .reset_n      (reset_n),
      .credit_start (credit_start),
      .in_valid     (in_valid[i]),
      .in_echo      (in_level[i] != 4'd0),
      .in_entry     (in_entry[i]),
      .head_valid   (head_valid[i]),
      .head_entry   (head_entry[i]),
      .pop          (pop[i]),
      .credit       (credit[i])
    );

    // ROUTING TO THE BANKS
    logic [BANKS-1:0] lane_grant;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[b][i] = head_valid[i] && head_entry[i].bank == BANK_BITS'(b);
      assign lane_grant[b] = grant[b][i];
    end

    assign pop[i] = |lane_grant;

    assign address[i] = head_entry[i].address;
    assign pixel[i] = head_entry[i].pixel;
    assign level[i] = head_entry[i].level;
    assign rev[i] = head_entry[i].rev;
  end

endmodule
