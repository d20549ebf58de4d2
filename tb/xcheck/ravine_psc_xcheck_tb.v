// Four-state reset check of the top netlist: no control output is X or Z after both resets.
`timescale 1ns/1ps

module ravine_psc_xcheck_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam integer RESET_CYCLES = 45;
  localparam integer CHECK_CYCLES = 2000;
  localparam integer OUTPUTS = 6;

  reg clk;
  reg pclk;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg apb_sel = 1'b0;
  reg apb_enable = 1'b0;
  reg [11:0] apb_addr = 12'd0;

  wire        s_axis_spoke_tready;
  wire        m_axis_raster_tvalid;
  wire [31:0] m_axis_raster_tdata;
  wire        m_axis_raster_tuser;
  wire        m_axis_raster_tlast;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire [20:0] scan_out;

  ravine_psc dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_spoke_tvalid  (1'b0),
    .s_axis_spoke_tready  (s_axis_spoke_tready),
    .s_axis_spoke_tdata   (64'd0),
    .s_axis_spoke_tuser   (1'b0),
    .s_axis_spoke_tlast   (1'b0),
    .m_axis_raster_tvalid (m_axis_raster_tvalid),
    .m_axis_raster_tready (1'b1),
    .m_axis_raster_tdata  (m_axis_raster_tdata),
    .m_axis_raster_tuser  (m_axis_raster_tuser),
    .m_axis_raster_tlast  (m_axis_raster_tlast),
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (1'b0),
    .apb_addr             (apb_addr),
    .apb_wdata            (32'd0),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (21'd0),
    .scan_out             (scan_out)
  );

  // CLOCKS
  // Both clocks start at X and fall to 0 before their first edges, as every register and SRAM does.
  initial begin
    #1 clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1 pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // RESETS
  // Both are held for the specification's minimum length, 45 clk cycles from the first edge that samples them,
  // which covers four pclk edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // APB
  task apb_read(input [11:0] address);
    begin
      @(negedge pclk);
      apb_sel = 1'b1;
      apb_addr = address;
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      while (apb_ready !== 1'b1) @(posedge pclk);
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  // The first read starts in the pclk cycle after the release and is refused. The later ones read STATUS
  // during and after the initialization.
  initial begin
    wait (rst_n);
    apb_read(12'h004);
    repeat (20) @(negedge pclk);
    apb_read(12'h004);
    repeat (120) @(negedge pclk);
    apb_read(12'h004);
  end

  // CHECK
  // AXI4-Stream gives tuser and tlast a meaning only with tvalid, so they are checked only while it is high.
  integer cycle = 0;
  integer index;
  integer unknown [0:OUTPUTS-1];
  integer first [0:OUTPUTS-1];
  integer seen [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] sample;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
      seen[index] = 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle < CHECK_CYCLES) begin
      sample = {s_axis_spoke_tready,
                m_axis_raster_tvalid,
                m_axis_raster_tvalid === 1'b1 ? m_axis_raster_tuser : 1'b0,
                m_axis_raster_tvalid === 1'b1 ? m_axis_raster_tlast : 1'b0,
                apb_ready,
                apb_slverr};
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (sample[index] === 1'bx || sample[index] === 1'bz) begin
          if (unknown[index] == 0) first[index] = cycle;
          unknown[index] = unknown[index] + 1;
        end
        if (sample[index] === 1'b1) seen[index] = seen[index] + 1;
      end
      cycle = cycle + 1;
    end
  end

  initial begin
    wait (cycle == CHECK_CYCLES);
    $display("OUTPUT s_axis_spoke_tready unknown %0d first %0d active %0d", unknown[5], first[5], seen[5]);
    $display("OUTPUT m_axis_raster_tvalid unknown %0d first %0d active %0d", unknown[4], first[4], seen[4]);
    $display("OUTPUT m_axis_raster_tuser unknown %0d first %0d active %0d", unknown[3], first[3], seen[3]);
    $display("OUTPUT m_axis_raster_tlast unknown %0d first %0d active %0d", unknown[2], first[2], seen[2]);
    $display("OUTPUT apb_ready unknown %0d first %0d active %0d", unknown[1], first[1], seen[1]);
    $display("OUTPUT apb_slverr unknown %0d first %0d active %0d", unknown[0], first[0], seen[0]);
    $display("CHECKED %0d cycles after reset", cycle);
    $finish;
  end

endmodule
