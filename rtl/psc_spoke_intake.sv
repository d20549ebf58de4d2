// Spoke intake: beat FIFO, threshold quantizer, revolution rule and the two ping-pong spoke buffers.
module psc_spoke_intake
  import psc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          s_axis_spoke_tvalid,
  output logic          s_axis_spoke_tready,
  input  logic [63:0]   s_axis_spoke_tdata,
  input  logic          s_axis_spoke_tuser,
  input  logic          s_axis_spoke_tlast,

  input  logic          run,
  input  logic [119:0]  thresholds,
  output logic          empty,

  output logic [3:0]    cur_rev,
  output logic [15:0]   saved_count,
  output logic          advance,
  input  logic          clear_done,

  output logic [1:0]    slot_full,
  output logic [23:0]   slot_azimuth,
  output logic [7:0]    slot_rev,
  input  logic [1:0]    slot_release,

  input  logic [1:0]    buffer_read,
  input  logic [15:0]   buffer_address,
  output logic [63:0]   buffer_data,

  input  logic          bist_busy,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [7:0]    bist_address,
  input  logic [31:0]   bist_write_data
);

  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam int SPOKE_BEATS = 128;

  logic reset;
  logic gated_clk;
  logic busy;

  assign reset = !rst_n;

  // INPUT REGISTER
  // The port is registered before any logic because the budget leaves little of the cycle at the pins.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_user;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_spoke_tvalid & s_axis_spoke_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_spoke_tdata;
    in_user <= s_axis_spoke_tuser;
    in_last <= s_axis_spoke_tlast;
  end

  // THRESHOLD COPY
  // A local copy of the thresholds keeps the long run from the register file off the compare path.
  logic [119:0] threshold_copy;

  always_ff @(posedge clk) begin
    threshold_copy <= thresholds;
  end

  // COMPARE STAGE
  logic          compare_valid;
  logic          compare_user;
  logic          compare_last;
  logic [15:0]   compare_count;
  logic [11:0]   compare_azimuth;
  logic [119:0]  compare_above;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    compare_user <= in_user;
    compare_last <= in_last;
    compare_count <= in_data[31:16];
    compare_azimuth <= in_data[11:0];
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 15; t++) begin
        compare_above[15*k+t] <= in_data[8*k +: 8] >= threshold_copy[8*t +: 8];
      end
    end
  end

  // LEVEL COUNT
  logic [31:0] quantized;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      quantized[4*k +: 4] = 4'd0;
      for (int t = 0; t < 15; t++) begin
        quantized[4*k +: 4] = quantized[4*k +: 4] + {3'b000, compare_above[15*k+t]};
      end
    end
  end

  // REVOLUTION RULE
  // The rule is applied as a header enters the FIFO, against the last header entered, and its result travels
  // in bit 12 of the entry. Headers leave in the order they enter, so the decision is the same as at the head,
  // and the count compare stays off the pop path.
  logic        rule_known;
  logic [15:0] rule_count;
  logic        compare_repeated;
  logic        compare_advances;
  logic [31:0] compare_word;

  assign compare_repeated = (compare_count == rule_count) | (compare_count == rule_count - 16'd1);
  assign compare_advances = rule_known & !compare_repeated;
  assign compare_word = compare_user ? {compare_count, 3'b000, compare_advances, compare_azimuth} : quantized;

  always_ff @(posedge clk) begin
    if (reset) begin
      rule_known <= 1'b0;
      rule_count <= '0;
    end else if (compare_valid & compare_user) begin
      rule_known <= 1'b1;
      if (!rule_known | !compare_repeated) begin
        rule_count <= compare_count;
      end
    end
  end

  // BEAT FIFO
  // Entries hold a header as {count, 3'b0, advance, azimuth} or a data beat as eight levels.
  logic [33:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_write_pointer;
  logic [FIFO_BITS-1:0] fifo_read_pointer;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 fifo_pop;
  logic [33:0]          head;
  logic                 head_user;
  logic                 head_last;
  logic [31:0]          head_word;

  // One clock gate per entry replaces the hold multiplexer in front of its flops.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [33:0] entry;

    psc_clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_valid & (fifo_write_pointer == FIFO_BITS'(e))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {compare_user, compare_last, compare_word};
    end

    assign fifo_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + FIFO_BITS'(compare_valid);
      fifo_read_pointer <= fifo_read_pointer + FIFO_BITS'(fifo_pop);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(compare_valid) - (FIFO_BITS+1)'(fifo_pop);
    end
  end

  assign head = fifo_data[fifo_read_pointer];
  assign head_user = head[33];
  assign head_last = head[32];
  assign head_word = head[31:0];

  // READY
  // Ready is a register, so it counts every beat that is already past the pins and cannot be held back.
  logic [FIFO_BITS+1:0] committed;
  logic                 ready;

  assign committed = (FIFO_BITS+2)'(fifo_count) + (FIFO_BITS+2)'(in_valid) + (FIFO_BITS+2)'(compare_valid)
                   + (FIFO_BITS+2)'(s_axis_spoke_tvalid & ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= run & (committed < (FIFO_BITS+2)'(FIFO_DEPTH));
    end
  end

  assign s_axis_spoke_tready = ready;

  // REVOLUTION ADVANCE
  logic        count_known;
  logic        header_advancing;
  logic        header_held;
  logic        header_head;
  logic        header_pop;
  logic        header_advance;
  logic        clear_waiting;

  assign header_advancing = head_word[12];
  assign header_head = (fifo_count != '0) & head_user;
  assign header_pop = fifo_pop & head_user;
  assign header_advance = header_pop & header_advancing;

  // A header that would advance cur_rev waits at the head until the clearing pass of the previous advance
  // has finished. Otherwise a pixel could go from age 14 to age 0 without a pass clearing it at age 15.
  assign header_held = header_advancing & clear_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_known <= 1'b0;
      saved_count <= '0;
      cur_rev <= '0;
      advance <= 1'b0;
      clear_waiting <= 1'b0;
    end else begin
      advance <= header_advance;
      clear_waiting <= clear_waiting & !clear_done | header_advance;
      if (header_pop & (!count_known | header_advancing)) begin
        saved_count <= head_word[31:16];
      end
      if (header_pop) begin
        count_known <= 1'b1;
      end
      if (header_advance) begin
        cur_rev <= cur_rev + 4'd1;
      end
    end
  end

  // SPOKE ASSEMBLY
  // A spoke ends at its 128th data beat. A tlast before that, or a header inside a spoke, drops the
  // partial spoke and its slot is written again by the next one. A waiting header restarts the assembly
  // before it leaves, which keeps the hold off these registers, as no beat behind it can leave first.
  logic       assembling;
  logic       assembly_slot;
  logic [6:0] beat;
  logic [11:0] assembly_azimuth;
  logic [3:0]  assembly_rev;
  logic        data_head;
  logic        beat_writable;
  logic        last_beat;
  logic        write_valid;
  logic        write_slot;
  logic        write_final;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_now;
  logic        write_free;

  assign data_head = (fifo_count != '0) & !head_user;
  assign write_free = !write_valid | write_now;
  assign beat_writable = assembling & !slot_full[assembly_slot] & write_free;
  assign last_beat = beat == 7'(SPOKE_BEATS - 1);
  assign fifo_pop = (fifo_count != '0)
                  & (head_user ? !header_held : (!assembling | head_last & !last_beat | beat_writable));

  always_ff @(posedge clk) begin
    if (reset | bist_busy) begin
      assembling <= 1'b0;
      assembly_slot <= 1'b0;
      beat <= '0;
    end else if (header_head) begin
      assembling <= 1'b1;
      beat <= '0;
    end else if (data_head & assembling & head_last & !last_beat) begin
      assembling <= 1'b0;
    end else if (data_head & beat_writable) begin
      beat <= beat + 7'd1;
      if (last_beat) begin
        assembling <= 1'b0;
        assembly_slot <= !assembly_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_head) begin
      assembly_azimuth <= head_word[11:0];
      assembly_rev <= header_advancing ? cur_rev + 4'd1 : cur_rev;
    end
  end

  // BUFFER WRITE
  // The walker's lookups take the buffers first, so a beat waits here while either lane reads.
  logic       take_beat;

  assign take_beat = data_head & beat_writable & !(head_last & !last_beat);
  assign write_now = write_valid & (buffer_read == 2'b00);

  always_ff @(posedge clk) begin
    if (reset | bist_busy) begin
      write_valid <= 1'b0;
    end else if (take_beat) begin
      write_valid <= 1'b1;
    end else if (write_now) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_beat) begin
      write_slot <= assembly_slot;
      write_final <= last_beat;
      write_address <= {assembly_slot, beat};
      write_data <= head_word;
    end
  end

  // SLOT HANDOVER
  always_ff @(posedge clk) begin
    if (reset | bist_busy) begin
      slot_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (write_now & write_final & (write_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_beat & last_beat) begin
      if (assembly_slot) begin
        slot_azimuth[23:12] <= assembly_azimuth;
        slot_rev[7:4] <= assembly_rev;
      end else begin
        slot_azimuth[11:0] <= assembly_azimuth;
        slot_rev[3:0] <= assembly_rev;
      end
    end
  end

  // SPOKE BUFFERS
  logic [63:0] macro_read_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_buffer
    logic       macro_enable;
    logic       macro_write;
    logic [7:0] macro_address;
    logic [31:0] macro_write_data;

    always_comb begin
      if (bist_busy) begin
        macro_enable = bist_enable;
        macro_write = bist_write;
        macro_address = bist_address;
        macro_write_data = bist_write_data;
      end else begin
        macro_enable = buffer_read[lane] | write_now;
        macro_write = write_now;
        macro_address = buffer_read[lane] ? buffer_address[8*lane +: 8] : write_address;
        macro_write_data = write_data;
      end
    end

    psc_sram_256x32 u_buffer (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[32*lane +: 32])
    );
  end

  // Read data is registered next to the macros on the free clock, so lookups and BIST reads need no gate.
  always_ff @(posedge clk) begin
    buffer_data <= macro_read_data;
  end

  // CLOCK GATE
  assign busy = in_valid | compare_valid | (fifo_count != '0) | write_valid;

  psc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  assign empty = !busy & (slot_full == 2'b00);

endmodule
