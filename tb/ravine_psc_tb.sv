`timescale 1ns/1ps

module ravine_psc_tb;

  import psc_pkg::*;

  localparam int FRAME_BEATS = 8192;
  localparam int ROW_BEATS = 32;
  localparam int SPOKE_WORDS = 129;
  localparam int TABLE_WORDS = 8192;
  localparam int INDEX_WORDS = 512;
  localparam int IMAGE_PIXELS = 65536;

  // A core reset reaches the last flop at the fifth clk edge after rst_n is sampled low.
  localparam int RESET_REACH_EDGES = 6;

  // APB MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] REVOLUTION = 12'h00C;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_FAIL_BANKS = 12'h014;
  localparam logic [11:0] BIST_FAIL_TOP = 12'h018;
  localparam logic [11:0] UPDATES = 12'h020;
  localparam logic [11:0] WALK_CYCLES = 12'h024;
  localparam logic [11:0] SWEEP_OVERRUNS = 12'h028;
  localparam logic [11:0] SWEEP_CYCLES = 12'h030;
  localparam logic [11:0] TABLE_ADDR = 12'h080;
  localparam logic [11:0] TABLE_DATA_LO = 12'h084;
  localparam logic [11:0] TABLE_DATA_HI = 12'h088;
  localparam logic [11:0] THRESHOLD = 12'h100;
  localparam logic [11:0] DECAY_FACTOR = 12'h140;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;

  // CLOCKS
  real clk_period = 0.889;
  real pclk_period = 10.0;
  real pclk_fast = 1.0;
  bit clocks_run = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  initial begin
    wait (clocks_run);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Start pclk a third of a period late so that its edges do not fall on clk edges at the start.
  initial begin
    wait (clocks_run);
    #(pclk_period / 3.0);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic spoke_valid = 1'b0;
  logic spoke_ready;
  logic [63:0] spoke_data = '0;
  logic spoke_user = 1'b0;
  logic spoke_last = 1'b0;

  logic raster_valid;
  logic raster_ready = 1'b0;
  logic [31:0] raster_data;
  logic raster_user;
  logic raster_last;

  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic [SCAN_CHAINS-1:0] scan_out;

  ravine_psc dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_spoke_tvalid  (spoke_valid),
    .s_axis_spoke_tready  (spoke_ready),
    .s_axis_spoke_tdata   (spoke_data),
    .s_axis_spoke_tuser   (spoke_user),
    .s_axis_spoke_tlast   (spoke_last),
    .m_axis_raster_tvalid (raster_valid),
    .m_axis_raster_tready (raster_ready),
    .m_axis_raster_tdata  (raster_data),
    .m_axis_raster_tuser  (raster_user),
    .m_axis_raster_tlast  (raster_last),
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (apb_write),
    .apb_addr             (apb_addr),
    .apb_wdata            (apb_wdata),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              ({SCAN_CHAINS{1'b0}}),
    .scan_out             (scan_out)
  );

  // FAILURE AND WATCHDOG
  string run_name = "";
  longint watchdog_cycles = 1000000;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at clk cycle %0d (%0t)", run_name, message, cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog, the run did not end within %0d clk cycles", watchdog_cycles));
  end

  `include "psc_tb_monitors.svh"
  `include "psc_tb_bus.svh"
  `include "psc_tb_image.svh"
  `include "psc_tb_cases.svh"
  `include "psc_tb_runs.svh"
  `include "psc_tb_resets.svh"
  `include "psc_tb_bist_faults.svh"
  `include "psc_tb_raster_pace.svh"

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 0.889;
    if ($value$plusargs("test=%s", test) == 0)
      test = "image";
    if ($value$plusargs("seed=%d", seed) != 0)
      void'($urandom(seed));
    // The power run passes +pclk_ns=10 so that pclk never runs faster than its constraint. Without it, table loads
    // and register accesses take a 1 ns pclk to save simulation time.
    if ($value$plusargs("pclk_ns=%f", pclk_fast) != 0)
      $display("pclk for table loads and register accesses: %0.3f ns", pclk_fast);
    run_name = test;
    forget_table();
    need_no_spokes();
    clear_model();
    reset_thresholds_model();
    pclk_period = 10.0;
    clocks_run = 1'b1;
    $display("run %s, clk %0.3f ns, pclk %0.3f ns", test, clk_period, pclk_period);

    case (test)
      "image":      run_image();
      "merge":      run_case_alone("merge", "merge_table", 50000);
      "decay":      run_decay();
      "clear":      run_case_alone("clear", "table", 400000);
      "revolution": run_revolution();
      "stall":      run_stall();
      "reset_apb":  run_reset_apb();
      "reset_core": run_reset_core();
      "bist":       run_bist();
      "workload":   run_workload();
      "sweep_bound": run_sweep_bound();
      "bist_drain": run_bist_drain();
      default:      fail($sformatf("unknown run %s", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
