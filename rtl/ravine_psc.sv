// Top of the ravine-psc scan converter: spine units and four quadrant partitions.
module ravine_psc
  import psc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   s_axis_spoke_tvalid,
  output logic                   s_axis_spoke_tready,
  input  logic [63:0]            s_axis_spoke_tdata,
  input  logic                   s_axis_spoke_tuser,
  input  logic                   s_axis_spoke_tlast,

  output logic                   m_axis_raster_tvalid,
  input  logic                   m_axis_raster_tready,
  output logic [31:0]            m_axis_raster_tdata,
  output logic                   m_axis_raster_tuser,
  output logic                   m_axis_raster_tlast,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // Each port level passes a two-flop synchronizer and one more register. In test mode the pin drives the
  // logic directly.
  logic core_reset_synced;
  logic apb_reset_synced;
  logic apb_reset_distributed;
  logic apb_reset_n;

  psc_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_synced)
  );

  // Each unit takes its own copy of the distributed core reset, so that every copy drives a local tree.
  logic       reset_n_bridge;
  logic       reset_n_registers;
  logic       reset_n_intake;
  logic       reset_n_walker;
  logic       reset_n_merge;
  logic       reset_n_spine;
  logic [3:0] reset_n_quadrant;

  psc_reset_register u_reset_bridge (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_bridge)
  );

  psc_reset_register u_reset_registers (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_registers)
  );

  psc_reset_register u_reset_intake (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_intake)
  );

  psc_reset_register u_reset_walker (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_walker)
  );

  psc_reset_register u_reset_merge (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_merge)
  );

  psc_reset_register u_reset_spine (
    .clk       (clk),
    .synced_n  (core_reset_synced),
    .test_mode (test_mode),
    .port_n    (rst_n),
    .reset_n   (reset_n_spine)
  );

  for (genvar q = 0; q < 4; q++) begin : g_reset_quadrant
    psc_reset_register u_reset (
      .clk       (clk),
      .synced_n  (core_reset_synced),
      .test_mode (test_mode),
      .port_n    (rst_n),
      .reset_n   (reset_n_quadrant[q])
    );
  end

  psc_sync u_apb_reset_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_reset_synced)
  );

  always_ff @(posedge pclk) begin
    apb_reset_distributed <= apb_reset_synced;
  end

  assign apb_reset_n = test_mode ? presetn : apb_reset_distributed;

  logic core_reset;

  assign core_reset = !reset_n_spine;

  // APB
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [31:0] response_read_data;
  logic        response_error;

  psc_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .apb_reset_n        (apb_reset_n),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .clk                (clk),
    .core_reset_n       (reset_n_bridge),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  // REGISTER FILE
  logic             enable;
  logic [119:0]     thresholds;
  logic [31:0]      sweep_interval;
  logic             cfg_valid;
  logic [3:0]       cfg_addr;
  logic [8:0]       cfg_data;
  logic             table_write;
  logic [12:0]      table_address;
  logic [38:0]      table_data;
  logic             init_done_north;
  logic             idle_north;
  logic [3:0]       cur_rev_north;
  logic [15:0]      saved_count_north;
  logic [1:0]       issued_north;
  logic             issued_first_north;
  logic [15:0]      overruns;
  logic [3:0][15:0] pass_cycles;
  logic             bist_start;
  logic             bist_running;
  logic [5:0]       bist_done_north;
  logic [5:0]       bist_fail_top_north;
  logic [31:0]      bist_fail_banks_north;

  psc_apb_regs u_apb_regs (
    .clk                (clk),
    .rst_n              (reset_n_registers),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .enable             (enable),
    .thresholds         (thresholds),
    .sweep_interval     (sweep_interval),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .init_done          (init_done_north),
    .idle               (idle_north),
    .cur_rev            (cur_rev_north),
    .saved_count        (saved_count_north),
    .issued             (issued_north),
    .issued_first       (issued_first_north),
    .overruns           (overruns),
    .pass_cycles        (pass_cycles),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done_north),
    .bist_fail_top      (bist_fail_top_north),
    .bist_fail_banks    (bist_fail_banks_north)
  );

  // SWEEP CONTROL
  logic       advance_north;
  logic [3:0] sweep_busy_north;
  logic       sweep_start;
  logic       sweep_clear;
  logic       clear_done;
  logic       clear_done_spine;

  psc_sweep_control u_sweep_control (
    .clk           (clk),
    .rst_n         (reset_n_registers),
    .hold          (!init_done_north | bist_running),
    .interval      (sweep_interval),
    .clear_request (advance_north),
    .sweep_busy    (sweep_busy_north),
    .sweep_start   (sweep_start),
    .sweep_clear   (sweep_clear),
    .clear_done    (clear_done),
    .overruns      (overruns),
    .pass_cycles   (pass_cycles)
  );

  // SPOKE INTAKE
  logic         intake_run;
  logic         intake_empty;
  logic [3:0]   cur_rev;
  logic [15:0]  saved_count;
  logic         advance;
  logic [1:0]   slot_full;
  logic [23:0]  slot_azimuth;
  logic [7:0]   slot_rev;
  logic [1:0]   slot_release;
  logic [1:0]   buffer_read;
  logic [15:0]  buffer_address;
  logic [63:0]  buffer_data;
  logic         buffer_bist_busy;
  logic         buffer_bist_enable;
  logic         buffer_bist_write;
  logic [7:0]   buffer_bist_address;
  logic [31:0]  buffer_bist_write_data;

  psc_spoke_intake u_spoke_intake (
    .clk                 (clk),
    .rst_n               (reset_n_intake),
    .scan_en             (scan_en),
    .s_axis_spoke_tvalid (s_axis_spoke_tvalid),
    .s_axis_spoke_tready (s_axis_spoke_tready),
    .s_axis_spoke_tdata  (s_axis_spoke_tdata),
    .s_axis_spoke_tuser  (s_axis_spoke_tuser),
    .s_axis_spoke_tlast  (s_axis_spoke_tlast),
    .run                 (intake_run),
    .thresholds          (thresholds),
    .empty               (intake_empty),
    .cur_rev             (cur_rev),
    .saved_count         (saved_count),
    .advance             (advance),
    .clear_done        (clear_done_spine),
    .slot_full           (slot_full),
    .slot_azimuth        (slot_azimuth),
    .slot_rev            (slot_rev),
    .slot_release        (slot_release),
    .buffer_read         (buffer_read),
    .buffer_address      (buffer_address),
    .buffer_data         (buffer_data),
    .bist_busy           (buffer_bist_busy),
    .bist_enable         (buffer_bist_enable),
    .bist_write          (buffer_bist_write),
    .bist_address        (buffer_bist_address),
    .bist_write_data     (buffer_bist_write_data)
  );

  // TABLE WALKER
  logic [3:0]        upd0_valid;
  logic [3:0][6:0]   upd0_x;
  logic [3:0][6:0]   upd0_y;
  logic [3:0][3:0]   upd0_level;
  logic [3:0][3:0]   upd0_rev;
  logic [3:0]        upd1_valid;
  logic [3:0][6:0]   upd1_x;
  logic [3:0][6:0]   upd1_y;
  logic [3:0][3:0]   upd1_level;
  logic [3:0][3:0]   upd1_rev;
  logic [3:0][1:0]   upd_credit;
  logic [3:0]        initialized;
  logic              credits_home;
  logic              walker_idle;
  logic [1:0]        issued;
  logic              issued_first;
  logic              table_bist_busy;
  logic              table_bist_enable;
  logic              table_bist_write;
  logic [10:0]       table_bist_address;
  logic [38:0]       table_bist_write_data;
  logic [3:0][38:0]  table_read_data;

  psc_table_walker u_table_walker (
    .clk             (clk),
    .rst_n           (reset_n_walker),
    .scan_en         (scan_en),
    .slot_full       (slot_full),
    .slot_azimuth    (slot_azimuth),
    .slot_rev        (slot_rev),
    .slot_release    (slot_release),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .upd0_valid      (upd0_valid),
    .upd0_x          (upd0_x),
    .upd0_y          (upd0_y),
    .upd0_level      (upd0_level),
    .upd0_rev        (upd0_rev),
    .upd1_valid      (upd1_valid),
    .upd1_x          (upd1_x),
    .upd1_y          (upd1_y),
    .upd1_level      (upd1_level),
    .upd1_rev        (upd1_rev),
    .upd_credit      (upd_credit),
    .initialized     (initialized),
    .credits_home    (credits_home),
    .idle            (walker_idle),
    .issued          (issued),
    .issued_first    (issued_first),
    .bist_busy       (table_bist_busy),
    .bist_enable     (table_bist_enable),
    .bist_write      (table_bist_write),
    .bist_address    (table_bist_address),
    .bist_write_data (table_bist_write_data),
    .table_read_data (table_read_data)
  );

  // TOP BIST
  logic       bist_start_spine;
  logic       table_bist_done;
  logic [3:0] table_bist_fail;
  logic       buffer_bist_done;
  logic [1:0] buffer_bist_fail;

  psc_mbist #(
    .ADDRESS_BITS (11),
    .DATA_BITS    (39),
    .MACROS       (4),
    .READ_LATENCY (2)
  ) u_table_bist (
    .clk            (clk),
    .rst_n          (reset_n_walker),
    .start          (bist_start_spine),
    .busy           (table_bist_busy),
    .done           (table_bist_done),
    .fail           (table_bist_fail),
    .mem_enable     (table_bist_enable),
    .mem_write      (table_bist_write),
    .mem_address    (table_bist_address),
    .mem_write_data (table_bist_write_data),
    .read_data      (table_read_data)
  );

  psc_mbist #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32),
    .MACROS       (2),
    .READ_LATENCY (2)
  ) u_buffer_bist (
    .clk            (clk),
    .rst_n          (reset_n_intake),
    .start          (bist_start_spine),
    .busy           (buffer_bist_busy),
    .done           (buffer_bist_done),
    .fail           (buffer_bist_fail),
    .mem_enable     (buffer_bist_enable),
    .mem_write      (buffer_bist_write),
    .mem_address    (buffer_bist_address),
    .mem_write_data (buffer_bist_write_data),
    .read_data      (buffer_data)
  );

  // RASTER MERGE
  logic [3:0]       ras_valid_spine;
  logic [3:0][31:0] ras_data_spine;
  logic [3:0]       ras_credit;

  psc_raster_merge u_raster_merge (
    .clk                  (clk),
    .rst_n                (reset_n_merge),
    .scan_en              (scan_en),
    .run                  (init_done_north),
    .ras_valid            (ras_valid_spine),
    .ras_data             (ras_data_spine),
    .ras_credit           (ras_credit),
    .m_axis_raster_tvalid (m_axis_raster_tvalid),
    .m_axis_raster_tready (m_axis_raster_tready),
    .m_axis_raster_tdata  (m_axis_raster_tdata),
    .m_axis_raster_tuser  (m_axis_raster_tuser),
    .m_axis_raster_tlast  (m_axis_raster_tlast)
  );

  // UPDATE DRAIN
  // IDLE rises only DRAIN_CYCLES after the last update credit has come home. The credit leaves the partition when
  // its update enters a bank queue, and the update may still wait there and pass the bank pipeline. A BIST start
  // that came sooner would hold it in the queue and let it land after the re-initialization.
  localparam int DRAIN_CYCLES = 15;

  logic [3:0] drain_count;
  logic       drained;

  assign drained = drain_count == '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_count <= '0;
    end else if (!credits_home) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (!drained) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // SPINE STAGES
  // One register on every run between the north end, the south end and the middle of the spine.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      intake_run <= 1'b0;
      advance_north <= 1'b0;
      clear_done_spine <= 1'b0;
      init_done_north <= 1'b0;
      idle_north <= 1'b0;
      issued_north <= 2'd0;
      issued_first_north <= 1'b0;
      bist_start_spine <= 1'b0;
      bist_done_north[1:0] <= 2'b00;
    end else begin
      intake_run <= enable & init_done_north & !bist_running;
      advance_north <= advance;
      clear_done_spine <= clear_done;
      init_done_north <= &initialized;
      idle_north <= intake_empty & walker_idle & drained;
      issued_north <= issued;
      issued_first_north <= issued_first;
      bist_start_spine <= bist_start;
      bist_done_north[1:0] <= {buffer_bist_done, table_bist_done};
    end
  end

  always_ff @(posedge clk) begin
    cur_rev_north <= cur_rev;
    saved_count_north <= saved_count;
    bist_fail_top_north <= {buffer_bist_fail, table_bist_fail};
  end

  // QUADRANT STAGES
  // Every partition input and output passes one top register here besides the partition's own edge
  // register. The update lanes and their credits are registered inside the walker instead.
  logic [3:0][3:0]       cur_rev_spine;
  logic [3:0]            sweep_start_spine;
  logic [3:0]            sweep_clear_spine;
  logic [3:0]            cfg_valid_spine;
  logic [3:0][3:0]       cfg_addr_spine;
  logic [3:0][8:0]       cfg_data_spine;
  logic [3:0]            ras_credit_spine;
  logic [3:0]            bist_start_quadrant;
  logic [3:0]            sweep_busy;
  logic [3:0]            ras_valid;
  logic [3:0][31:0]      ras_data;
  logic [3:0]            bist_done;
  logic [3:0][BANKS-1:0] bist_fail;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_start_spine <= '0;
      cfg_valid_spine <= '0;
      ras_credit_spine <= '0;
      bist_start_quadrant <= '0;
      sweep_busy_north <= '0;
      ras_valid_spine <= '0;
      bist_done_north[5:2] <= '0;
    end else begin
      sweep_start_spine <= {4{sweep_start}};
      cfg_valid_spine <= {4{cfg_valid}};
      ras_credit_spine <= ras_credit;
      bist_start_quadrant <= {4{bist_start}};
      sweep_busy_north <= sweep_busy;
      ras_valid_spine <= ras_valid;
      bist_done_north[5:2] <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    cur_rev_spine <= {4{cur_rev}};
    sweep_clear_spine <= {4{sweep_clear}};
    cfg_addr_spine <= {4{cfg_addr}};
    cfg_data_spine <= {4{cfg_data}};
    ras_data_spine <= ras_data;
    bist_fail_banks_north <= bist_fail;
  end

  // QUADRANTS
  psc_quadrant u_quad_nw (
    .clk         (clk),
    .rst_n       (reset_n_quadrant[0]),
    .upd0_valid  (upd0_valid[0]),
    .upd0_x      (upd0_x[0]),
    .upd0_y      (upd0_y[0]),
    .upd0_level  (upd0_level[0]),
    .upd0_rev    (upd0_rev[0]),
    .upd1_valid  (upd1_valid[0]),
    .upd1_x      (upd1_x[0]),
    .upd1_y      (upd1_y[0]),
    .upd1_level  (upd1_level[0]),
    .upd1_rev    (upd1_rev[0]),
    .upd_credit  (upd_credit[0]),
    .cur_rev     (cur_rev_spine[0]),
    .sweep_start (sweep_start_spine[0]),
    .sweep_clear (sweep_clear_spine[0]),
    .sweep_busy  (sweep_busy[0]),
    .cfg_valid   (cfg_valid_spine[0]),
    .cfg_addr    (cfg_addr_spine[0]),
    .cfg_data    (cfg_data_spine[0]),
    .ras_valid   (ras_valid[0]),
    .ras_data    (ras_data[0]),
    .ras_credit  (ras_credit_spine[0]),
    .bist_start  (bist_start_quadrant[0]),
    .bist_done   (bist_done[0]),
    .bist_fail   (bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0 +: 4]),
    .scan_out    (scan_out[0 +: 4])
  );

  psc_quadrant u_quad_ne (
    .clk         (clk),
    .rst_n       (reset_n_quadrant[1]),
    .upd0_valid  (upd0_valid[1]),
    .upd0_x      (upd0_x[1]),
    .upd0_y      (upd0_y[1]),
    .upd0_level  (upd0_level[1]),
    .upd0_rev    (upd0_rev[1]),
    .upd1_valid  (upd1_valid[1]),
    .upd1_x      (upd1_x[1]),
    .upd1_y      (upd1_y[1]),
    .upd1_level  (upd1_level[1]),
    .upd1_rev    (upd1_rev[1]),
    .upd_credit  (upd_credit[1]),
    .cur_rev     (cur_rev_spine[1]),
    .sweep_start (sweep_start_spine[1]),
    .sweep_clear (sweep_clear_spine[1]),
    .sweep_busy  (sweep_busy[1]),
    .cfg_valid   (cfg_valid_spine[1]),
    .cfg_addr    (cfg_addr_spine[1]),
    .cfg_data    (cfg_data_spine[1]),
    .ras_valid   (ras_valid[1]),
    .ras_data    (ras_data[1]),
    .ras_credit  (ras_credit_spine[1]),
    .bist_start  (bist_start_quadrant[1]),
    .bist_done   (bist_done[1]),
    .bist_fail   (bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4 +: 4]),
    .scan_out    (scan_out[4 +: 4])
  );

  psc_quadrant u_quad_sw (
    .clk         (clk),
    .rst_n       (reset_n_quadrant[2]),
    .upd0_valid  (upd0_valid[2]),
    .upd0_x      (upd0_x[2]),
    .upd0_y      (upd0_y[2]),
    .upd0_level  (upd0_level[2]),
    .upd0_rev    (upd0_rev[2]),
    .upd1_valid  (upd1_valid[2]),
    .upd1_x      (upd1_x[2]),
    .upd1_y      (upd1_y[2]),
    .upd1_level  (upd1_level[2]),
    .upd1_rev    (upd1_rev[2]),
    .upd_credit  (upd_credit[2]),
    .cur_rev     (cur_rev_spine[2]),
    .sweep_start (sweep_start_spine[2]),
    .sweep_clear (sweep_clear_spine[2]),
    .sweep_busy  (sweep_busy[2]),
    .cfg_valid   (cfg_valid_spine[2]),
    .cfg_addr    (cfg_addr_spine[2]),
    .cfg_data    (cfg_data_spine[2]),
    .ras_valid   (ras_valid[2]),
    .ras_data    (ras_data[2]),
    .ras_credit  (ras_credit_spine[2]),
    .bist_start  (bist_start_quadrant[2]),
    .bist_done   (bist_done[2]),
    .bist_fail   (bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8 +: 4]),
    .scan_out    (scan_out[8 +: 4])
  );

  psc_quadrant u_quad_se (
    .clk         (clk),
    .rst_n       (reset_n_quadrant[3]),
    .upd0_valid  (upd0_valid[3]),
    .upd0_x      (upd0_x[3]),
    .upd0_y      (upd0_y[3]),
    .upd0_level  (upd0_level[3]),
    .upd0_rev    (upd0_rev[3]),
    .upd1_valid  (upd1_valid[3]),
    .upd1_x      (upd1_x[3]),
    .upd1_y      (upd1_y[3]),
    .upd1_level  (upd1_level[3]),
    .upd1_rev    (upd1_rev[3]),
    .upd_credit  (upd_credit[3]),
    .cur_rev     (cur_rev_spine[3]),
    .sweep_start (sweep_start_spine[3]),
    .sweep_clear (sweep_clear_spine[3]),
    .sweep_busy  (sweep_busy[3]),
    .cfg_valid   (cfg_valid_spine[3]),
    .cfg_addr    (cfg_addr_spine[3]),
    .cfg_data    (cfg_data_spine[3]),
    .ras_valid   (ras_valid[3]),
    .ras_data    (ras_data[3]),
    .ras_credit  (ras_credit_spine[3]),
    .bist_start  (bist_start_quadrant[3]),
    .bist_done   (bist_done[3]),
    .bist_fail   (bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[12 +: 4]),
    .scan_out    (scan_out[12 +: 4])
  );

  // SCAN
  // The top chains are stitched after placement, which replaces these ties.
  assign scan_out[SCAN_CHAINS-1:4*QUADRANT_CHAINS] = '0;

endmodule
