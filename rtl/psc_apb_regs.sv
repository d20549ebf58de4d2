// Register file of the engine in the core clock domain.
module psc_apb_regs
  import psc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_write_data,
  output logic [31:0]      response_read_data,
  output logic             response_error,

  output logic             enable,
  output logic [119:0]     thresholds,
  output logic [31:0]      sweep_interval,
  output logic             cfg_valid,
  output logic [3:0]       cfg_addr,
  output logic [8:0]       cfg_data,
  output logic             table_write,
  output logic [12:0]      table_address,
  output logic [38:0]      table_data,

  input  logic             init_done,
  input  logic             idle,
  input  logic [3:0]       cur_rev,
  input  logic [15:0]      saved_count,
  input  logic [1:0]       issued,
  input  logic             issued_first,
  input  logic [15:0]      overruns,
  input  logic [3:0][15:0] pass_cycles,

  output logic             bist_start,
  output logic             bist_running,
  input  logic [5:0]       bist_done,
  input  logic [5:0]       bist_fail_top,
  input  logic [31:0]      bist_fail_banks
);

  logic reset;

  assign reset = !rst_n;

  // ADDRESS MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] ADDRESS_REVOLUTION = 12'h00C;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_BIST_FAIL_BANKS = 12'h014;
  localparam logic [11:0] ADDRESS_BIST_FAIL_TOP = 12'h018;
  localparam logic [11:0] ADDRESS_UPDATES = 12'h020;
  localparam logic [11:0] ADDRESS_WALK_CYCLES = 12'h024;
  localparam logic [11:0] ADDRESS_SWEEP_OVERRUNS = 12'h028;
  localparam logic [11:0] ADDRESS_SWEEP_CYCLES = 12'h030;
  localparam logic [11:0] ADDRESS_TABLE_ADDR = 12'h080;
  localparam logic [11:0] ADDRESS_TABLE_DATA_LO = 12'h084;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HI = 12'h088;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h100;
  localparam logic [11:0] ADDRESS_DECAY_FACTOR = 12'h140;

  // DECODE
  logic       write_access;
  logic [3:0] word_index;
  logic       hit_sweep_cycles;
  logic       hit_threshold;
  logic       hit_decay_factor;
  logic       maintenance_allowed;
  logic       maintenance_refused;
  logic       bist_request;
  logic       table_request;

  assign write_access = request & request_write;
  assign word_index = request_address[5:2];
  assign hit_sweep_cycles = (request_address[11:4] == ADDRESS_SWEEP_CYCLES[11:4]) & (request_address[1:0] == 2'b00);
  assign hit_threshold = (request_address[11:6] == ADDRESS_THRESHOLD[11:6]) & (request_address[1:0] == 2'b00)
                       & (word_index != 4'd15);
  assign hit_decay_factor = (request_address[11:6] == ADDRESS_DECAY_FACTOR[11:6]) & (request_address[1:0] == 2'b00);

  // Table writes and BIST start need an idle, disabled engine with no BIST running.
  assign maintenance_allowed = idle & !enable & !bist_running;
  assign bist_request = write_access & (request_address == ADDRESS_BIST_CTRL) & request_write_data[0];
  assign table_request = write_access & (request_address == ADDRESS_TABLE_DATA_HI);
  assign maintenance_refused = (bist_request | table_request) & !maintenance_allowed;
  assign response_error = maintenance_refused;

  // CONTROL REGISTERS
  // The committed word reuses TABLE_DATA_LO, which no access can change before the walker has taken it.
  logic [31:0] table_data_low;
  logic [6:0]  table_data_high;

  assign table_data = {table_data_high, table_data_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      sweep_interval <= '0;
      table_address <= '0;
      table_data_low <= '0;
      table_write <= 1'b0;
      table_data_high <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
      bist_start <= 1'b0;
    end else begin
      table_write <= table_request & maintenance_allowed;
      cfg_valid <= write_access & hit_decay_factor;
      bist_start <= bist_request & maintenance_allowed;
      if (write_access & (request_address == ADDRESS_CTRL)) begin
        enable <= request_write_data[0];
      end
      if (write_access & (request_address == ADDRESS_SWEEP_INTERVAL)) begin
        sweep_interval <= request_write_data;
      end
      if (write_access & (request_address == ADDRESS_TABLE_DATA_LO)) begin
        table_data_low <= request_write_data;
      end
      if (write_access & (request_address == ADDRESS_TABLE_ADDR)) begin
        table_address <= request_write_data[12:0];
      end else if (table_write) begin
        table_address <= table_address + 13'd1;
      end
      if (table_request & maintenance_allowed) begin
        table_data_high <= request_write_data[6:0];
      end
      if (write_access & hit_decay_factor) begin
        cfg_addr <= word_index;
        cfg_data <= request_write_data[8:0];
      end
    end
  end

  // THRESHOLDS AND FACTORS
  // Reset thresholds give level = amplitude / 16 and reset factors are 1.0, matching the partitions' copies.
  logic [15:0][8:0] factors;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 15; k++) begin
        thresholds[8*k +: 8] <= 8'(16 * (k + 1));
      end
      for (int a = 0; a < 16; a++) begin
        factors[a] <= 9'(FACTOR_ONE);
      end
    end else begin
      // Each threshold is written on a compare with its own index, not at a variable offset. Yosys
      // writes a variable-offset write back as a part-select at a negative base, which Verilator
      // simulates wrongly.
      for (int k = 0; k < 15; k++) begin
        if (write_access && hit_threshold && word_index == 4'(k)) begin
          thresholds[8*k +: 8] <= request_write_data[7:0];
        end
      end
      if (write_access & hit_decay_factor) begin
        factors[word_index] <= request_write_data[8:0];
      end
    end
  end

  // BIST STATUS
  // A source counts as finished once its done has been seen low after the start and then high again,
  // because the partitions' done returns through pipeline registers and reads stale for a few cycles.
  logic [5:0] done_low_seen;
  logic       all_finished;
  logic       bist_complete;

  assign all_finished = &(done_low_seen & bist_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      done_low_seen <= '0;
      bist_running <= 1'b0;
      bist_complete <= 1'b0;
    end else if (bist_start) begin
      done_low_seen <= '0;
      bist_running <= 1'b1;
      bist_complete <= 1'b0;
    end else begin
      done_low_seen <= done_low_seen | ~bist_done;
      if (bist_running & all_finished) begin
        bist_running <= 1'b0;
        bist_complete <= 1'b1;
      end
    end
  end

  // PERFORMANCE COUNTERS
  logic [31:0] updates;
  logic [31:0] walk_cycles;
  logic [15:0] gap;
  logic        issue_cycle;

  assign issue_cycle = issued != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      updates <= '0;
      walk_cycles <= '0;
      gap <= 16'd1;
    end else begin
      updates <= updates + 32'(issued);
      if (issue_cycle) begin
        walk_cycles <= walk_cycles + (issued_first ? 32'd1 : 32'(gap));
        gap <= 16'd1;
      end else if (gap != 16'hffff) begin
        gap <= gap + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    response_read_data = '0;
    if (request & !request_write) begin
      case (request_address)
        ADDRESS_CTRL: response_read_data = {31'd0, enable};
        ADDRESS_STATUS: response_read_data = {27'd0, bist_complete & ((bist_fail_banks != '0) | (bist_fail_top != '0)),
                                              bist_complete, bist_running, idle, init_done};
        ADDRESS_SWEEP_INTERVAL: response_read_data = sweep_interval;
        ADDRESS_REVOLUTION: response_read_data = {saved_count, 12'd0, cur_rev};
        ADDRESS_BIST_FAIL_BANKS: response_read_data = bist_fail_banks;
        ADDRESS_BIST_FAIL_TOP: response_read_data = {26'd0, bist_fail_top};
        ADDRESS_UPDATES: response_read_data = updates;
        ADDRESS_WALK_CYCLES: response_read_data = walk_cycles;
        ADDRESS_SWEEP_OVERRUNS: response_read_data = {16'd0, overruns};
        ADDRESS_TABLE_ADDR: response_read_data = {19'd0, table_address};
        ADDRESS_TABLE_DATA_LO: response_read_data = table_data_low;
        default: begin
          if (hit_sweep_cycles) begin
            response_read_data = {16'd0, pass_cycles[request_address[3:2]]};
          end else if (hit_threshold) begin
            response_read_data = {24'd0, thresholds[8*word_index +: 8]};
          end else if (hit_decay_factor) begin
            response_read_data = {23'd0, factors[word_index]};
          end
        end
      endcase
    end
  end

endmodule
