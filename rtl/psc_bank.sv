// One pixel bank: a 256x64 SRAM behind its read-modify-write pipeline.
module psc_bank
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   hold,

  input  logic                                   update_request,
  input  logic [BANK_ADDRESS_BITS-1:0]           update_address,
  input  logic [1:0][2:0]                        update_pixel,
  input  logic [1:0][3:0]                        update_level,     // first never zero, second zero for none
  input  logic [3:0]                             update_rev,
  output logic                                   update_grant,

  input  logic                                   readout_request,
  input  logic [BANK_ADDRESS_BITS-1:0]           readout_address,
  output logic                                   readout_grant,
  output logic                                   readout_valid,
  output logic [4*PIXELS-1:0]                    readout_levels,

  input  logic                                   sweep_request,
  input  logic [BANK_ADDRESS_BITS-1:0]           sweep_address,
  output logic                                   sweep_grant,
  input  logic [3:0]                             sweep_rev,
  input  logic [3:0]                             present_rev,
  input  logic [14:1][8:0]                       sweep_factor,     // by age

  input  logic                                   test_enable,
  input  logic                                   test_write,
  input  logic [BANK_ADDRESS_BITS-1:0]           test_address,
  input  logic [WORD_BITS-1:0]                   test_data,
  output logic [WORD_BITS-1:0]                   read_data,

  output logic                                   idle
);

  typedef struct packed {
    logic update;
    logic readout;
    logic sweep;
    logic reads;
    logic writes;
  } control_t;

  typedef struct packed {
    logic [BANK_ADDRESS_BITS-1:0] address;
    logic [1:0][2:0]              pixel;
    logic [1:0][3:0]              level;
    logic [3:0]                   rev;
    logic [3:0]                   forward;    // one-hot distance 1 to 4 of the source operation
  } payload_t;

  function automatic control_t advance(input control_t current, input logic cancel);
    advance = current;
    advance.writes = current.writes & !cancel;
  endfunction

  logic gated_clk;

  // STAGE REGISTERS
  // Each stage is named after what its operation does in the cycle it spends there.
  control_t read_control;
  control_t access_control;
  control_t data_control;
  control_t factor_control;
  control_t merge_control;
  payload_t read_payload;
  payload_t access_payload;
  payload_t data_payload;
  payload_t factor_payload;
  payload_t merge_payload;
  logic     write_writes;
  logic     write_readout;
  logic [BANK_ADDRESS_BITS-1:0] write_address;

  logic [WORD_BITS-1:0] sram_read_data;
  logic [WORD_BITS-1:0] data_word;
  logic [WORD_BITS-1:0] factor_word;
  logic [WORD_BITS-1:0] merge_word;
  logic [WORD_BITS-1:0] write_word;
  logic [2:0][WORD_BITS-1:0] history_word;
  logic [PIXELS-1:0][8:0] pixel_factor;

  // HAZARDS AGAINST IN-FLIGHT OPERATIONS
  control_t [3:0] flight_control;
  payload_t [3:0] flight_payload;
  logic [3:0] flight_valid;
  logic [3:0] flight_modifies;
  logic [3:0] update_hit;
  logic [3:0] readout_hit;
  logic [3:0] sweep_hit;

  assign flight_control = {factor_control, data_control, access_control, read_control};
  assign flight_payload = {factor_payload, data_payload, access_payload, read_payload};

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      flight_valid[d] = flight_control[d].update | flight_control[d].readout | flight_control[d].sweep;
      flight_modifies[d] = flight_control[d].update | flight_control[d].sweep;
      update_hit[d] = flight_valid[d] && flight_payload[d].address == update_address;
      readout_hit[d] = flight_valid[d] && flight_payload[d].address == readout_address;
      sweep_hit[d] = flight_modifies[d] && flight_payload[d].address == sweep_address;
    end
  end

  // ARBITER
  // A read may not go into the cycle in which the merge-stage operation writes. An operation whose
  // word is already in flight takes it from the forwarding path and needs no read slot.
  logic slot_free;
  logic update_ready;
  logic readout_ready;
  logic sweep_ready;

  assign slot_free = !merge_control.writes;
  assign update_ready = update_request && ((|update_hit) || slot_free);
  assign readout_ready = readout_request && ((|readout_hit) || slot_free);

  // A sweep never waits on a forwarded word, so its scaling can run from the read data. No sweep follows
  // an update directly, because its write would land in a read slot that a stream of updates to this bank,
  // one every second cycle, needs. Sweeps may follow each other, so that a sweep can take the write slot
  // that a readout leaves empty, but at most three run together. A longer run of writes would hold the
  // first word of a row walk for longer than its bank queue covers.
  assign sweep_ready = sweep_request && slot_free && !(|sweep_hit) && !read_control.update
                       && !(read_control.sweep && access_control.sweep && data_control.sweep);

  assign update_grant = !hold && update_ready;
  assign readout_grant = !hold && !update_ready && readout_ready;
  assign sweep_grant = !hold && !update_ready && !readout_ready && sweep_ready;

  // ISSUE
  logic issue_update;
  logic [3:0] issue_hit;
  logic [3:0] cancel;
  control_t issue_control;
  payload_t issue_payload;

  assign issue_update = update_grant;
  assign issue_hit = issue_update ? update_hit : (readout_grant ? readout_hit : 4'd0);

  // A younger update carries every older write to its word, so those writes are dropped
  assign cancel = issue_update ? update_hit : 4'd0;

  always_comb begin
    issue_control.update = issue_update;
    issue_control.readout = readout_grant;
    issue_control.sweep = sweep_grant;
    issue_control.reads = sweep_grant | ((issue_update | readout_grant) & !(|issue_hit));
    issue_control.writes = issue_update | sweep_grant;
    issue_payload.address = sweep_address;
    if (issue_update) begin
      issue_payload.address = update_address;
    end else if (readout_grant) begin
      issue_payload.address = readout_address;
    end
    issue_payload.pixel = update_pixel;
    issue_payload.level = update_level;
    issue_payload.rev = update_rev;
    issue_payload.forward = issue_hit & (~issue_hit + 4'd1);
    if (test_enable) begin
      issue_control = '0;
      issue_control.reads = !test_write;
      issue_payload.address = test_address;
    end
  end

  // CLOCK GATE
  logic gate_enable;

  assign idle = !(|{read_control, access_control, data_control, factor_control, merge_control, write_writes, write_readout});

  // The read stage runs on the free clock, so the gate opens one cycle after an issue and its enable comes from
  // this bank's own stage registers. An enable built from the request logic arrived too late at a gate that
  // sits at the root of the bank's clock branch.
  assign gate_enable = test_enable | !idle;

  psc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .reset       (!reset_n),
    .gated_clk   (gated_clk)
  );

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_control <= '0;
    end else begin
      read_control <= issue_control;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      access_control <= '0;
      data_control <= '0;
      factor_control <= '0;
      merge_control <= '0;
      write_writes <= 1'b0;
      write_readout <= 1'b0;
    end else begin
      access_control <= advance(read_control, cancel[0]);
      data_control <= advance(access_control, cancel[1]);
      factor_control <= advance(data_control, cancel[2]);
      merge_control <= advance(factor_control, cancel[3]);
      write_writes <= test_enable ? test_write : merge_control.writes;
      write_readout <= !test_enable && merge_control.readout;
    end
  end

  always_ff @(posedge clk) begin
    read_payload <= issue_payload;
  end

  always_ff @(posedge gated_clk) begin
    access_payload <= read_payload;
    data_payload <= access_payload;
    factor_payload <= data_payload;
    merge_payload <= factor_payload;
    write_address <= test_enable ? test_address : merge_payload.address;
  end

  // SRAM
  // The macro runs on the free clock and is gated by its enable alone.
  psc_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read_control.reads | write_writes),
    .write      (write_writes),
    .address    (write_writes ? write_address : read_payload.address),
    .write_data (write_word),
    .read_data  (sram_read_data)
  );

  // PASS REVOLUTION
  // Each bank registers its own copy of the sweeper's pass revolution, so that the factor selects hang off a
  // local register and not off one register that drives all eight banks. The copy lags by one cycle. That is
  // safe because the sweeper takes a pass start only when no bank has granted a sweep step in the two cycles
  // before, so no step is in D in the cycle after the pass revolution changes. The eight copies share one
  // input, and synthesis would merge them back into one register without the keep.
  logic [3:0] local_sweep_rev;

  (* keep *)
  always_ff @(posedge clk) begin
    local_sweep_rev <= sweep_rev;
  end

  // Checked only after the first reset, because some bench runs start from random flop values
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                   !data_control.sweep || local_sweep_rev == sweep_rev);

  // FACTOR SELECT
  // Age 0 keeps the level and age 15, which has no select line, clears it. A pixel stamped after the
  // pass started, up to the present cur_rev, is kept too. An update of the next revolution has age 15
  // for that pass, and one more revolution back it has age 14, since cur_rev can run ahead of the spoke
  // being walked.
  logic [3:0] present_lead;
  logic [PIXELS-1:0][8:0] next_pixel_factor;

  assign present_lead = present_rev - local_sweep_rev;

  always_comb begin
    for (int k = 0; k < PIXELS; k++) begin
      logic [3:0] stamp;
      logic [3:0] age;
      logic keep;
      stamp = data_word[8*k+4 +: 4];
      age = local_sweep_rev - stamp;
      keep = 4'(stamp - local_sweep_rev) <= present_lead;
      next_pixel_factor[k] = keep ? 9'(FACTOR_ONE) : 9'd0;
      for (int a = 1; a <= 14; a++) begin
        next_pixel_factor[k] = next_pixel_factor[k] | ({9{age == 4'(a) && !keep}} & sweep_factor[a]);
      end
    end
  end

  // SCALE
  // Every pixel of a sweep word is scaled in X, so a sweep can follow a sweep.
  logic [WORD_BITS-1:0] scaled_word;

  for (genvar k = 0; k < PIXELS; k++) begin : g_decay
    logic [3:0] scaled_level;

    psc_decay u_decay (
      .level  (factor_word[8*k +: 4]),
      .factor (pixel_factor[k]),
      .scaled (scaled_level)
    );

    assign scaled_word[8*k +: 8] = {factor_word[8*k+4 +: 4], scaled_level};
  end

  // MERGE STAGE
  logic [WORD_BITS-1:0] base_word;
  logic [WORD_BITS-1:0] merged_word;
  logic [1:0][3:0] stored_level;
  logic [1:0][3:0] held_level;

  always_comb begin
    base_word = ({WORD_BITS{merge_payload.forward[0]}} & write_word)
              | ({WORD_BITS{merge_payload.forward[1]}} & history_word[0])
              | ({WORD_BITS{merge_payload.forward[2]}} & history_word[1])
              | ({WORD_BITS{merge_payload.forward[3]}} & history_word[2])
              | ({WORD_BITS{!(|merge_payload.forward)}} & merge_word);
    merged_word = base_word;
    for (int i = 0; i < 2; i++) begin
      stored_level[i] = base_word[8*merge_payload.pixel[i] +: 4];
      held_level[i] = (merge_payload.level[i] > stored_level[i]) ? merge_payload.level[i] : stored_level[i];
    end
    // The second pixel is never the first one, so the two writes are independent. Each pixel is written
    // on a compare with its own index, not at a variable offset, because Yosys writes a variable-offset
    // write back as a part-select at a negative base, which Verilator simulates wrongly.
    if (merge_control.update) begin
      for (int k = 0; k < PIXELS; k++) begin
        if (merge_payload.pixel[0] == 3'(k)) begin
          merged_word[8*k +: 8] = {merge_payload.rev, held_level[0]};
        end
        if (merge_payload.pixel[1] == 3'(k) && merge_payload.level[1] != 4'd0) begin
          merged_word[8*k +: 8] = {merge_payload.rev, held_level[1]};
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    data_word <= sram_read_data;
    factor_word <= data_word;
    pixel_factor <= next_pixel_factor;
    merge_word <= factor_control.sweep ? scaled_word : factor_word;
    write_word <= test_enable ? test_data : merged_word;
    history_word <= {history_word[1:0], write_word};
  end

  // OUTPUTS
  assign read_data = data_word;
  assign readout_valid = write_readout;

  always_comb begin
    for (int k = 0; k < PIXELS; k++) begin
      readout_levels[4*k +: 4] = write_word[8*k +: 4];
    end
  end

endmodule
