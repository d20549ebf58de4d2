// One 128 x 128 quadrant of the persistence image, hardened once and placed four times.
module psc_quadrant
  import psc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        upd0_valid,
  input  logic [6:0]                  upd0_x,
  input  logic [6:0]                  upd0_y,
  input  logic [3:0]                  upd0_level,
  input  logic [3:0]                  upd0_rev,
  input  logic                        upd1_valid,
  input  logic [6:0]                  upd1_x,
  input  logic [6:0]                  upd1_y,
  input  logic [3:0]                  upd1_level,
  input  logic [3:0]                  upd1_rev,
  output logic [1:0]                  upd_credit,

  input  logic [3:0]                  cur_rev,
  input  logic                        sweep_start,
  input  logic                        sweep_clear,
  output logic                        sweep_busy,
  input  logic                        cfg_valid,
  input  logic [3:0]                  cfg_addr,
  input  logic [8:0]                  cfg_data,

  output logic                        ras_valid,
  output logic [31:0]                 ras_data,
  input  logic                        ras_credit,

  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [BANKS-1:0]            bist_fail,

  input  logic                        scan_en,
  input  logic                        test_mode,
  // Only the scan chains, stitched after synthesis, read scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUADRANT_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUADRANT_CHAINS-1:0]  scan_out
);

  // RESET
  // The distributed reset is registered once more here. In test mode the pin drives the logic.
  logic rst_n_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // INPUT REGISTERS
  logic [1:0] upd_valid_q;
  logic [1:0][6:0] upd_x_q;
  logic [1:0][6:0] upd_y_q;
  logic [1:0][3:0] upd_level_q;
  logic [1:0][3:0] upd_rev_q;
  logic [3:0] cur_rev_q;
  logic sweep_start_q;
  logic sweep_clear_q;
  logic cfg_valid_q;
  logic [3:0] cfg_addr_q;
  logic [8:0] cfg_data_q;
  logic ras_credit_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid_q <= '0;
      sweep_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      ras_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      upd_valid_q <= {upd1_valid, upd0_valid};
      sweep_start_q <= sweep_start;
      cfg_valid_q <= cfg_valid;
      ras_credit_q <= ras_credit;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    upd_x_q <= {upd1_x, upd0_x};
    upd_y_q <= {upd1_y, upd0_y};
    upd_level_q <= {upd1_level, upd0_level};
    upd_rev_q <= {upd1_rev, upd0_rev};
    cur_rev_q <= cur_rev;
    sweep_clear_q <= sweep_clear;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // CONTROL
  // After reset and after BIST every word is written with zero before the banks take traffic.
  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_TEST
  } state_t;

  state_t state;
  logic [BANK_ADDRESS_BITS-1:0] init_address;
  logic credits_returned;
  logic after_bist;
  logic bist_pending;
  logic init_last;
  logic credit_start;
  logic [BANKS-1:0] bank_idle;
  logic mbist_start;
  logic mbist_busy;
  logic mbist_done;

  assign init_last = state == STATE_INIT && init_address == '1;
  assign credit_start = init_last && !credits_returned;
  assign mbist_start = state == STATE_DRAIN && &bank_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_INIT;
      init_address <= '0;
      credits_returned <= 1'b0;
      after_bist <= 1'b0;
      bist_pending <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          init_address <= init_address + 1'b1;
          if (init_last) begin
            state <= STATE_RUN;
            credits_returned <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (bist_pending) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (mbist_start) begin
            state <= STATE_TEST;
          end
        end
        default: begin
          if (mbist_done) begin
            state <= STATE_INIT;
          end
        end
      endcase
      if (bist_start_q) begin
        bist_pending <= 1'b1;
      end else if (state == STATE_RUN) begin
        bist_pending <= 1'b0;
      end
      if (mbist_busy) begin
        after_bist <= 1'b1;
      end else if (init_last) begin
        after_bist <= 1'b0;
      end
      if (bist_start_q) begin
        bist_done <= 1'b0;
      end else if (init_last && after_bist) begin
        bist_done <= 1'b1;
      end
    end
  end

  // TEST PORT OF THE BANKS
  logic mbist_enable;
  logic mbist_write;
  logic [BANK_ADDRESS_BITS-1:0] mbist_address;
  logic [WORD_BITS-1:0] mbist_data;
  logic test_enable;
  logic test_write;
  logic [BANK_ADDRESS_BITS-1:0] test_address;
  logic [WORD_BITS-1:0] test_data;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_read_data;

  assign test_enable = state == STATE_INIT || (state == STATE_TEST && mbist_enable);
  assign test_write = state == STATE_INIT || mbist_write;
  assign test_address = (state == STATE_INIT) ? init_address : mbist_address;
  assign test_data = (state == STATE_INIT) ? '0 : mbist_data;

  // Read latency 3 counts the bank's read register, the macro and the read data register.
  psc_mbist #(
    .ADDRESS_BITS (BANK_ADDRESS_BITS),
    .DATA_BITS    (WORD_BITS),
    .MACROS       (BANKS),
    .READ_LATENCY (3)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (mbist_start),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (bist_fail),
    .mem_enable     (mbist_enable),
    .mem_write      (mbist_write),
    .mem_address    (mbist_address),
    .mem_write_data (mbist_data),
    .read_data      (bank_read_data)
  );

  // UPDATE LANES
  logic [BANKS-1:0] update_request;
  logic [BANKS-1:0] update_grant;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] update_address;
  logic [BANKS-1:0][1:0][2:0] update_pixel;
  logic [BANKS-1:0][1:0][3:0] update_level;
  logic [BANKS-1:0][3:0] update_rev;

  psc_update_input u_update_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .credit_start (credit_start),
    .in_valid     (upd_valid_q),
    .in_x         (upd_x_q),
    .in_y         (upd_y_q),
    .in_level     (upd_level_q),
    .in_rev       (upd_rev_q),
    .credit       (upd_credit),
    .request      (update_request),
    .address      (update_address),
    .pixel        (update_pixel),
    .level        (update_level),
    .rev          (update_rev),
    .grant        (update_grant)
  );

  // An update still queued when BIST holds the banks would land after the re-initialization. The check
  // starts with the first reset, because some bench runs start from random flop values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !bist_start_q || update_request == '0);

  // SWEEPER
  logic [BANKS-1:0] sweep_request;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] sweep_address;
  logic [BANKS-1:0] sweep_grant;
  logic [3:0] sweep_rev;
  logic [14:1][8:0] sweep_factor;

  psc_sweeper u_sweeper (
    .clk       (clk),
    .reset_n   (reset_n),
    .start     (sweep_start_q),
    .clear     (sweep_clear_q),
    .cur_rev   (cur_rev_q),
    .cfg_valid (cfg_valid_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_data  (cfg_data_q),
    .request   (sweep_request),
    .address   (sweep_address),
    .grant     (sweep_grant),
    .pass_rev  (sweep_rev),
    .factor    (sweep_factor),
    .busy      (sweep_busy)
  );

  // READOUT
  logic [BANKS-1:0] readout_request;
  logic [BANK_ADDRESS_BITS-1:0] readout_address;
  logic [BANKS-1:0] readout_grant;
  logic [BANKS-1:0] readout_valid;
  logic [BANKS-1:0][4*PIXELS-1:0] readout_levels;

  psc_readout u_readout (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .run         (state == STATE_RUN),
    .credit_in   (ras_credit_q),
    .request     (readout_request),
    .address     (readout_address),
    .grant       (readout_grant),
    .bank_valid  (readout_valid),
    .bank_levels (readout_levels),
    .ras_valid   (ras_valid),
    .ras_data    (ras_data)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    psc_bank u_bank (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .hold            (state != STATE_RUN),
      .update_request  (update_request[b]),
      .update_address  (update_address[b]),
      .update_pixel    (update_pixel[b]),
      .update_level    (update_level[b]),
      .update_rev      (update_rev[b]),
      .update_grant    (update_grant[b]),
      .readout_request (readout_request[b]),
      .readout_address (readout_address),
      .readout_grant   (readout_grant[b]),
      .readout_valid   (readout_valid[b]),
      .readout_levels  (readout_levels[b]),
      .sweep_request   (sweep_request[b]),
      .sweep_address   (sweep_address[b]),
      .sweep_grant     (sweep_grant[b]),
      .sweep_rev       (sweep_rev),
      .present_rev     (cur_rev_q),
      .sweep_factor    (sweep_factor),
      .test_enable     (test_enable),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_data       (test_data),
      .read_data       (bank_read_data[b]),
      .idle            (bank_idle[b])
    );
  end

  // SCAN
  // The chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
