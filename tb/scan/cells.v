// Behavioural models of the sequential cells and SRAM macros for the scan and reset simulations.
`timescale 1ns/1ps

// Every register output moves 50 ps after its clock edge. The netlists' clock trees have no delay here, and a
// zero-delay register would race its neighbours' data through the tree's buffers.
// A clock step from 0 to X or from X to 1 may be an edge, so it leaves the output X wherever the new value
// differs. A gated clock whose enable is unknown therefore spreads X instead of acting as an edge.

// SCAN FLOP
module scan_flop_model (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  wire next = ~(SE ? SI : D);
  reg  previous;

  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1) begin
      QN <= #0.05 next;
    end else if ((previous === 1'b0 || CLK === 1'b1) && QN !== next) begin
      QN <= #0.05 1'bx;
    end
    previous = CLK;
  end

endmodule

// PLAIN FLOP
module flop_model (
  output reg QN,
  input      D,
  input      CLK
);

  wire next = ~D;
  reg  previous;

  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1) begin
      QN <= #0.05 next;
    end else if ((previous === 1'b0 || CLK === 1'b1) && QN !== next) begin
      QN <= #0.05 1'bx;
    end
    previous = CLK;
  end

endmodule

// CLOCK GATE
module clock_gate_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ENA | SE;
    end else if (CLK !== 1'b1 && open !== (ENA | SE)) begin
      open = 1'bx;
    end
  end

  assign GCLK = CLK & open;

endmodule

// SRAM
// Unknown control corrupts what it may have written, and a read with the enable low returns X as the kit's
// model does. A write takes the new word alone, not its OR with the old one.
module sram_model #(
  parameter BITS = 64,
  parameter DEPTH = 256,
  parameter ADDRESS_BITS = 8
) (
  output reg [BITS-1:0]         rd_out,
  input      [ADDRESS_BITS-1:0] addr_in,
  input                         we_in,
  input      [BITS-1:0]         wd_in,
  input                         clk,
  input                         ce_in
);

  reg [BITS-1:0] memory [0:DEPTH-1];
  integer word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < DEPTH; word = word + 1) begin
          memory[word] <= {BITS{1'bx}};
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= {BITS{1'bx}};
      end
    end
    if (ce_in === 1'b1) begin
      rd_out <= #0.05 memory[addr_in];
    end else begin
      rd_out <= #0.05 {BITS{1'bx}};
    end
  end

endmodule

// MACROS
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  sram_model #(.BITS(64), .DEPTH(256), .ADDRESS_BITS(8)) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

module fakeram7_2048x39 (
  output [38:0] rd_out,
  input  [10:0] addr_in,
  input         we_in,
  input  [38:0] wd_in,
  input         clk,
  input         ce_in
);

  sram_model #(.BITS(39), .DEPTH(2048), .ADDRESS_BITS(11)) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  sram_model #(.BITS(32), .DEPTH(256), .ADDRESS_BITS(8)) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
