// Table walker: index prefetch, two entries a cycle, octant mapping, spoke lookups and credit routing.
module psc_table_walker
  import psc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        slot_full,
  input  logic [23:0]       slot_azimuth,
  input  logic [7:0]        slot_rev,
  output logic [1:0]        slot_release,

  output logic [1:0]        buffer_read,
  output logic [15:0]       buffer_address,
  input  logic [63:0]       buffer_data,

  input  logic              table_write,
  input  logic [12:0]       table_address,
  input  logic [38:0]       table_data,

  output logic [3:0]        upd0_valid,
  output logic [3:0][6:0]   upd0_x,
  output logic [3:0][6:0]   upd0_y,
  output logic [3:0][3:0]   upd0_level,
  output logic [3:0][3:0]   upd0_rev,
  output logic [3:0]        upd1_valid,
  output logic [3:0][6:0]   upd1_x,
  output logic [3:0][6:0]   upd1_y,
  output logic [3:0][3:0]   upd1_level,
  output logic [3:0][3:0]   upd1_rev,
  input  logic [3:0][1:0]   upd_credit,
  output logic [3:0]        initialized,
  output logic              credits_home,

  output logic              idle,
  output logic [1:0]        issued,
  output logic              issued_first,

  input  logic              bist_busy,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [10:0]       bist_address,
  input  logic [38:0]       bist_write_data,
  output logic [3:0][38:0]  table_read_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(UPDATE_CREDITS + 1);

  logic reset;
  logic gated_clk;
  logic busy;

  assign reset = !rst_n;

  // Lane placement of one table entry as {quadrant, local x, local y}.
  function automatic logic [15:0] place(input logic [2:0] octant, input logic [6:0] u, input logic [6:0] v);
    logic       swap;
    logic       east;
    logic       south;
    logic [6:0] across;
    logic [6:0] along;
    swap = octant[0] ^ octant[1];
    east = !octant[2];
    south = octant[2] ^ octant[1];
    across = swap ? v : u;
    along = swap ? u : v;
    place = {south, east, east ? across : ~across, south ? along : ~along};
  endfunction

  // TABLE LOAD INPUT
  logic        table_write_q;
  logic [12:0] table_address_q;
  logic [38:0] table_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_write) begin
      table_address_q <= table_address;
      table_data_q <= table_data;
    end
  end

  // SPOKE SELECTION
  logic        take_slot;
  logic [1:0]  taken;
  logic        spoke_ready;
  logic [11:0] take_azimuth;
  logic [3:0]  take_rev;
  logic [8:0]  take_spoke;
  logic [1:0]  index_macro;

  assign spoke_ready = slot_full[take_slot] & !taken[take_slot];
  assign take_azimuth = take_slot ? slot_azimuth[23:12] : slot_azimuth[11:0];
  assign take_rev = take_slot ? slot_rev[7:4] : slot_rev[3:0];
  assign take_spoke = take_azimuth[8:0] ^ {9{take_azimuth[9]}};
  assign index_macro = take_spoke[1:0];

  // SEGMENT STATE
  logic        current_active;
  logic [12:0] current_word;
  logic [12:0] current_left;
  logic        current_slot;
  logic [2:0]  current_octant;
  logic [3:0]  current_rev;
  logic        current_first;
  logic        next_reading;
  logic        next_ready;
  logic [12:0] next_word;
  logic [12:0] next_left;
  logic        next_slot;
  logic [2:0]  next_octant;
  logic [3:0]  next_rev;

  // ISSUE
  logic        pipe_room;
  logic        pair_issue;
  logic        pair_second;
  logic        pair_last;
  logic [1:0]  macro0;
  logic [1:0]  macro1;
  logic [10:0] row1;
  logic [3:0]  macro_busy;
  logic        index_issue;
  logic        load_current;

  assign pair_issue = current_active & pipe_room;
  assign pair_second = current_left != 13'd1;
  assign pair_last = current_left <= 13'd2;
  assign macro0 = current_word[1:0];
  assign macro1 = macro0 + 2'd1;
  assign row1 = current_word[12:2] + 11'(current_word[1:0] == 2'd3);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_busy[m] = pair_issue & ((macro0 == 2'(m)) | pair_second & (macro1 == 2'(m)));
    end
  end

  // The index read of the next spoke takes a macro that the current pair leaves free, which is at most
  // one cycle away because a pair moves on by two macros every cycle.
  assign index_issue = spoke_ready & !next_reading & !next_ready & !macro_busy[index_macro] & !table_write_q;
  assign load_current = next_ready & (!current_active | pair_issue & pair_last);

  // BIST empties both slots and sends the intake back to slot 0, so the walker starts again from slot 0 too.
  always_ff @(posedge clk) begin
    if (reset | bist_busy) begin
      take_slot <= 1'b0;
      taken <= 2'b00;
    end else begin
      take_slot <= take_slot ^ index_issue;
      for (int s = 0; s < 2; s++) begin
        taken[s] <= slot_full[s] & (taken[s] | index_issue & (take_slot == 1'(s)));
      end
    end
  end

  // INDEX PIPELINE
  logic        index1_valid;
  logic        index2_valid;
  logic        index3_valid;
  logic [1:0]  index1_macro;
  logic [1:0]  index2_macro;
  logic [1:0]  index3_macro;
  logic [25:0] index_word;
  logic        index_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      index1_valid <= 1'b0;
      index2_valid <= 1'b0;
      index3_valid <= 1'b0;
    end else begin
      index1_valid <= index_issue;
      index2_valid <= index1_valid;
      index3_valid <= index2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    index1_macro <= index_macro;
    index2_macro <= index1_macro;
    index3_macro <= index2_macro;
  end

  assign index_word = table_read_data[index3_macro][25:0];
  assign index_empty = index_word[25:13] == 13'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_reading <= 1'b0;
      next_ready <= 1'b0;
      current_active <= 1'b0;
    end else begin
      if (index_issue) begin
        next_reading <= 1'b1;
      end else if (index3_valid) begin
        next_reading <= 1'b0;
      end
      if (index3_valid) begin
        next_ready <= !index_empty;
      end else if (load_current) begin
        next_ready <= 1'b0;
      end
      if (load_current) begin
        current_active <= 1'b1;
      end else if (pair_issue & pair_last) begin
        current_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (index_issue) begin
      next_slot <= take_slot;
      next_octant <= take_azimuth[11:9];
      next_rev <= take_rev;
    end
    if (index3_valid) begin
      next_word <= index_word[12:0];
      next_left <= index_word[25:13];
    end
    if (load_current) begin
      current_word <= next_word;
      current_left <= next_left;
      current_slot <= next_slot;
      current_octant <= next_octant;
      current_rev <= next_rev;
      current_first <= 1'b1;
    end else if (pair_issue) begin
      current_word <= current_word + 13'd2;
      current_left <= current_left - 13'd2;
      current_first <= 1'b0;
    end
  end

  // TABLE MACROS
  logic [3:0]       table_enable_q;
  logic [3:0]       table_write_enable_q;
  logic [3:0][10:0] table_row_q;
  logic [3:0][38:0] macro_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable_q <= '0;
      table_write_enable_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        table_write_enable_q[m] <= table_write_q & (table_address_q[1:0] == 2'(m));
        table_enable_q[m] <= table_write_q & (table_address_q[1:0] == 2'(m)) | macro_busy[m]
                           | index_issue & (index_macro == 2'(m));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (table_write_q) begin
        table_row_q[m] <= table_address_q[12:2];
      end else if (index_issue & (index_macro == 2'(m))) begin
        table_row_q[m] <= {4'b0000, take_spoke[8:2]};
      end else if (macro0 == 2'(m)) begin
        table_row_q[m] <= current_word[12:2];
      end else begin
        table_row_q[m] <= row1;
      end
    end
  end

  // Write data comes straight from the load register, which holds still between the far slower APB writes.
  for (genvar m = 0; m < 4; m++) begin : g_table
    logic        macro_enable;
    logic        macro_write;
    logic [10:0] macro_address;
    logic [38:0] macro_write_data;

    always_comb begin
      if (bist_busy) begin
        macro_enable = bist_enable;
        macro_write = bist_write;
        macro_address = bist_address;
        macro_write_data = bist_write_data;
      end else begin
        macro_enable = table_enable_q[m];
        macro_write = table_write_enable_q[m];
        macro_address = table_row_q[m];
        macro_write_data = table_data_q;
      end
    end

    psc_sram_2048x39 u_table (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  always_ff @(posedge gated_clk) begin
    table_read_data <= macro_read_data;
  end

  // ENTRY PIPELINE
  logic        pipe1_valid;
  logic        pipe2_valid;
  logic        pipe3_valid;
  logic [12:0] pipe1_tag;
  logic [12:0] pipe2_tag;
  logic [12:0] pipe3_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe3_valid <= 1'b0;
    end else begin
      pipe1_valid <= pair_issue;
      pipe2_valid <= pipe1_valid;
      pipe3_valid <= pipe2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe1_tag <= {current_first, pair_last, pair_second, macro0, current_slot, current_octant, current_rev};
    pipe2_tag <= pipe1_tag;
    pipe3_tag <= pipe2_tag;
  end

  // LOOKUP AND PLACEMENT
  logic [3:0]  pipe3_rev;
  logic [2:0]  pipe3_octant;
  logic        pipe3_slot;
  logic [1:0]  pipe3_macro;
  logic        pipe3_second;
  logic        pipe3_last;
  logic        pipe3_first;
  logic [32:9] entry0;
  logic [32:9] entry1;
  logic [15:0] place0;
  logic [15:0] place1;

  assign {pipe3_first, pipe3_last, pipe3_second, pipe3_macro, pipe3_slot, pipe3_octant, pipe3_rev} = pipe3_tag;
  assign entry0 = table_read_data[pipe3_macro][32:9];
  assign entry1 = table_read_data[pipe3_macro + 2'd1][32:9];
  assign place0 = place(pipe3_octant, entry0[15:9], entry0[22:16]);
  assign place1 = place(pipe3_octant, entry1[15:9], entry1[22:16]);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read <= 2'b00;
      slot_release <= 2'b00;
    end else begin
      buffer_read <= {pipe3_valid & pipe3_second, pipe3_valid};
      for (int s = 0; s < 2; s++) begin
        slot_release[s] <= pipe3_valid & pipe3_last & (pipe3_slot == 1'(s))
                         | index3_valid & index_empty & (next_slot == 1'(s));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    buffer_address <= {pipe3_slot, entry1[32:26], pipe3_slot, entry0[32:26]};
  end

  // LOOKUP PIPELINE
  // Payload {first, rev, second, cell 1, place 1, cell 0, place 0}.
  logic        pipe4_valid;
  logic        pipe5_valid;
  logic        pipe6_valid;
  logic [43:0] pipe4_data;
  logic [43:0] pipe5_data;
  logic [43:0] pipe6_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe4_valid <= 1'b0;
      pipe5_valid <= 1'b0;
      pipe6_valid <= 1'b0;
    end else begin
      pipe4_valid <= pipe3_valid;
      pipe5_valid <= pipe4_valid;
      pipe6_valid <= pipe5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe4_data <= {pipe3_first, pipe3_rev, pipe3_second, entry1[25:23], place1, entry0[25:23], place0};
    pipe5_data <= pipe4_data;
    pipe6_data <= pipe5_data;
  end

  // LEVEL SELECT
  logic [2:0] cell0;
  logic [2:0] cell1;
  logic [3:0] level0;
  logic [3:0] level1;

  assign cell0 = pipe6_data[18:16];
  assign cell1 = pipe6_data[37:35];
  assign level0 = buffer_data[4*cell0 +: 4];
  assign level1 = buffer_data[32 + 4*cell1 +: 4];

  // UPDATE QUEUE
  // Entry {first, rev, second, place 1, level 1, place 0, level 0}.
  logic [45:0]           queue_data [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_pointer;
  logic [QUEUE_BITS-1:0] queue_read_pointer;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  send;
  logic [2:0]            in_flight;

  // One clock gate per entry replaces the hold multiplexer in front of its flops.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [45:0] entry;

    psc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe6_valid & (queue_write_pointer == QUEUE_BITS'(e))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pipe6_data[43:38], pipe6_data[34:19], level1, pipe6_data[15:0], level0};
    end

    assign queue_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + QUEUE_BITS'(pipe6_valid);
      queue_read_pointer <= queue_read_pointer + QUEUE_BITS'(send);
      queue_count <= queue_count + (QUEUE_BITS+1)'(pipe6_valid) - (QUEUE_BITS+1)'(send);
    end
  end

  // Issue counts every pair already in the pipeline, so the queue never overflows and no SRAM stage stalls.
  assign in_flight = 3'(pipe1_valid) + 3'(pipe2_valid) + 3'(pipe3_valid)
                   + 3'(pipe4_valid) + 3'(pipe5_valid) + 3'(pipe6_valid);
  assign pipe_room = (4'(queue_count) + 4'(in_flight)) < 4'(QUEUE_DEPTH);

  // CREDITS AND ROUTING
  // Both lanes of a pair leave together, so a stall on either lane holds the pair and keeps the order
  // of every lane. Two lanes into one partition are sent in the same cycle, each on its own lane.
  logic [45:0]                 head;
  logic                        head_first;
  logic [3:0]                  head_rev;
  logic                        head_second;
  logic [1:0]                  head_quadrant1;
  logic [6:0]                  head_x1;
  logic [6:0]                  head_y1;
  logic [3:0]                  head_level1;
  logic [1:0]                  head_quadrant0;
  logic [6:0]                  head_x0;
  logic [6:0]                  head_y0;
  logic [3:0]                  head_level0;
  logic [3:0][1:0]             credit_in;
  logic [3:0][1:0][CREDIT_BITS-1:0] credit_count;
  logic [3:0][1:0]             take_credit;

  assign head = queue_data[queue_read_pointer];
  assign {head_first, head_rev, head_second, head_quadrant1, head_x1, head_y1, head_level1,
          head_quadrant0, head_x0, head_y0, head_level0} = head;

  assign send = (queue_count != '0) & (credit_count[head_quadrant0][0] != '0)
              & (!head_second | (credit_count[head_quadrant1][1] != '0));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      take_credit[q][0] = send & (head_quadrant0 == 2'(q));
      take_credit[q][1] = send & head_second & (head_quadrant1 == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= '0;
      credit_count <= '0;
      initialized <= '0;
    end else begin
      credit_in <= upd_credit;
      for (int q = 0; q < 4; q++) begin
        initialized[q] <= initialized[q] | (credit_in[q] != 2'b00);
        for (int l = 0; l < 2; l++) begin
          if (take_credit[q][l] & !credit_in[q][l]) begin
            credit_count[q][l] <= credit_count[q][l] - CREDIT_BITS'(1);
          end else if (!take_credit[q][l] & credit_in[q][l]
                       & (credit_count[q][l] != CREDIT_BITS'(UPDATE_CREDITS))) begin
            credit_count[q][l] <= credit_count[q][l] + CREDIT_BITS'(1);
          end
        end
      end
    end
  end

  // CREDITS HOME
  // The partitions hand out their first credits one a cycle after the initialization, so a counter below 16
  // means an update in a partition only once every counter has been full. No update is sent before that,
  // because a spoke is taken only after the initialization and the walk starts after its 128 beats.
  logic credits_full;
  logic credits_filled;

  always_comb begin
    credits_full = 1'b1;
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < 2; l++) begin
        credits_full = credits_full & (credit_count[q][l] == CREDIT_BITS'(UPDATE_CREDITS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_filled <= 1'b0;
    end else if (credits_full) begin
      credits_filled <= 1'b1;
    end
  end

  assign credits_home = credits_full | !credits_filled;

  // Checked only after the first reset, because some bench runs start from random flop values
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) !send || credits_filled);

  // PARTITION OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      upd0_valid <= '0;
      upd1_valid <= '0;
      issued <= 2'd0;
      issued_first <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        upd0_valid[q] <= take_credit[q][0];
        upd1_valid[q] <= take_credit[q][1];
      end
      issued <= send ? {head_second, !head_second} : 2'd0;
      issued_first <= send & head_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      upd0_x[q] <= head_x0;
      upd0_y[q] <= head_y0;
      upd0_level[q] <= head_level0;
      upd0_rev[q] <= head_rev;
      upd1_x[q] <= head_x1;
      upd1_y[q] <= head_y1;
      upd1_level[q] <= head_level1;
      upd1_rev[q] <= head_rev;
    end
  end

  // CLOCK GATE
  assign idle = !current_active & !next_reading & !next_ready & (taken == 2'b00) & !index1_valid & !index2_valid
              & !index3_valid & (in_flight == 3'd0) & (queue_count == '0) & !table_write_q;
  assign busy = !idle | spoke_ready | table_write | bist_busy;

  psc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

endmodule
