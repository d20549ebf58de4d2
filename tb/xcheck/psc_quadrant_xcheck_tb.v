// Four-state reset check of the partition netlist: no control output is X or Z after reset.
`timescale 1ns/1ps

module psc_quadrant_xcheck_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam integer RESET_CYCLES = 45;
  localparam integer CHECK_CYCLES = 1500;
  localparam integer OUTPUTS = 4;

  reg clk;
  reg rst_n = 1'b0;
  reg ras_credit = 1'b0;
  reg sweep_start = 1'b0;

  wire [1:0]  upd_credit;
  wire        sweep_busy;
  wire        ras_valid;
  wire [31:0] ras_data;
  wire        bist_done;
  wire [7:0]  bist_fail;
  wire [3:0]  scan_out;

  psc_quadrant dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd0_valid  (1'b0),
    .upd0_x      (7'd0),
    .upd0_y      (7'd0),
    .upd0_level  (4'd0),
    .upd0_rev    (4'd0),
    .upd1_valid  (1'b0),
    .upd1_x      (7'd0),
    .upd1_y      (7'd0),
    .upd1_level  (4'd0),
    .upd1_rev    (4'd0),
    .upd_credit  (upd_credit),
    .cur_rev     (4'd1),
    .sweep_start (sweep_start),
    .sweep_clear (1'b0),
    .sweep_busy  (sweep_busy),
    .cfg_valid   (1'b0),
    .cfg_addr    (4'd0),
    .cfg_data    (9'd0),
    .ras_valid   (ras_valid),
    .ras_data    (ras_data),
    .ras_credit  (ras_credit),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // CLOCK
  // The clock starts at X and falls to 0 before its first edge, as every register and SRAM does.
  initial begin
    #1 clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // RESET
  // Held for the specification's minimum length, counted from the first edge that samples it.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // TRAFFIC
  // After the initialization pass, readout credits and one sweep pass move the outputs off their reset values.
  initial begin
    wait (rst_n);
    wait (upd_credit[0] === 1'b1);
    repeat (8) @(negedge clk);
    repeat (16) begin
      ras_credit = 1'b1;
      @(negedge clk);
    end
    ras_credit = 1'b0;
    repeat (8) @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
  end

  // CHECK
  integer cycle = 0;
  integer index;
  integer unknown [0:OUTPUTS-1];
  integer first [0:OUTPUTS-1];
  integer seen [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] sample;
  reg [OUTPUTS-1:0] active;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
      seen[index] = 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle < CHECK_CYCLES) begin
      sample = {^upd_credit, sweep_busy, ras_valid, bist_done};
      active = {|upd_credit, sweep_busy, ras_valid, bist_done};
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (sample[index] === 1'bx || sample[index] === 1'bz) begin
          if (unknown[index] == 0) first[index] = cycle;
          unknown[index] = unknown[index] + 1;
        end
        if (active[index] === 1'b1) seen[index] = seen[index] + 1;
      end
      cycle = cycle + 1;
    end
  end

  initial begin
    wait (cycle == CHECK_CYCLES);
    $display("OUTPUT upd_credit unknown %0d first %0d active %0d", unknown[3], first[3], seen[3]);
    $display("OUTPUT sweep_busy unknown %0d first %0d active %0d", unknown[2], first[2], seen[2]);
    $display("OUTPUT ras_valid unknown %0d first %0d active %0d", unknown[1], first[1], seen[1]);
    $display("OUTPUT bist_done unknown %0d first %0d active %0d", unknown[0], first[0], seen[0]);
    $display("CHECKED %0d cycles after reset", cycle);
    $finish;
  end

endmodule
