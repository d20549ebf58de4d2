  // RESET TRACKING
  int core_reset_edges = 0;
  bit reset_applied = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 1000000)
        core_reset_edges = core_reset_edges + 1;
    end
    else
      core_reset_edges = 0;
    if (core_reset_edges >= RESET_REACH_EDGES)
      reset_applied = 1'b1;
  end

  // OUTPUT CHECKS AROUND RESET
  // The initialization pass writes 256 words in each bank, so no stream may open in the first 256 cycles after a
  // core reset ends.
  localparam int INIT_QUIET_CYCLES = 256;
  longint since_release = 0;
  longint core_release_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n)
      since_release = 0;
    else begin
      if (since_release == 0)
        core_release_cycle = cycle;
      if (since_release < INIT_QUIET_CYCLES)
        since_release = since_release + 1;
    end

    if (core_reset_edges >= RESET_REACH_EDGES) begin
      assert (spoke_ready === 1'b0) else fail("s_axis_spoke_tready is not low during the core reset");
      assert (raster_valid === 1'b0) else fail("m_axis_raster_tvalid is not low during the core reset");
    end
    if (reset_applied && rst_n && since_release < INIT_QUIET_CYCLES) begin
      assert (spoke_ready === 1'b0) else fail("s_axis_spoke_tready high before the initialization can have ended");
      assert (raster_valid === 1'b0) else fail("raster beat offered before the initialization can have ended");
    end
    if (reset_applied && rst_n)
      assert (!$isunknown({spoke_ready, raster_valid, raster_user, raster_last}))
        else fail("a stream control output is X or Z after reset");
  end

  always @(posedge pclk) begin
    if (reset_applied && presetn)
      assert (!$isunknown({apb_ready, apb_slverr})) else fail("apb_ready or apb_slverr is X or Z after reset");
  end

  // RASTER MONITOR
  bit [31:0] frame_expected [FRAME_BEATS];
  bit raster_framed = 1'b0;
  int raster_index = 0;
  longint raster_beats = 0;
  longint frame_starts = 0;
  bit hold_pending = 1'b0;
  logic [33:0] hold_beat = '0;

  // Each side of the merge (west and east) holds RASTER_CREDITS words read ahead of its output, and they can wait
  // there for half a frame. A compare therefore takes a side's words only after that many (and the merge stages) have
  // left since the settle point, and runs until every beat it wants has been compared once.
  localparam int STALE_WORDS = RASTER_CREDITS + 8;

  bit compare_armed = 1'b0;
  bit compare_finished = 1'b0;
  int compare_count = 0;
  int compare_wanted = 0;
  int compare_errors = 0;
  bit compare_row [256];
  int compare_side_words [2];
  bit compare_covered [FRAME_BEATS];
  string compare_name = "";

  function automatic int side_of_beat(input int index);
    return index % ROW_BEATS >= ROW_BEATS / 2 ? 1 : 0;
  endfunction

  function automatic string describe_beat(input int index, input logic [31:0] seen, input logic [31:0] expected);
    int row;
    int column;
    row = index / ROW_BEATS;
    column = (index % ROW_BEATS) * 8;
    return $sformatf("beat %0d (Y %0d, X %0d..%0d) is %08h, expected %08h", index, row, column, column + 7, seen,
                     expected);
  endfunction

  always @(posedge clk) begin
    int side;
    if (!rst_n) begin
      raster_framed = 1'b0;
      hold_pending = 1'b0;
      if (compare_armed) begin
        compare_armed = 1'b0;
        compare_errors = compare_errors + 1;
        compare_finished = 1'b1;
        $display("compare %s interrupted by the core reset", compare_name);
      end
    end
    else begin
      // HOLD RULE
      if (hold_pending) begin
        assert (raster_valid === 1'b1) else fail("m_axis_raster_tvalid fell before the beat was taken");
        assert ({raster_data, raster_user, raster_last} === hold_beat)
          else fail($sformatf("raster beat changed from %09h to %09h while tready was low", hold_beat,
                              {raster_data, raster_user, raster_last}));
      end
      hold_pending = raster_valid && !raster_ready;
      hold_beat = {raster_data, raster_user, raster_last};

      // BEAT CAPTURE
      if (raster_valid && raster_ready) begin
        if (!raster_framed) begin
          assert (raster_user === 1'b1) else fail("first raster beat after a core reset is not beat 0 of a frame");
          raster_framed = 1'b1;
          raster_index = 0;
        end
        else if (raster_user) begin
          assert (raster_index == 0) else fail($sformatf("m_axis_raster_tuser on beat %0d of a frame", raster_index));
          raster_index = 0;
        end
        else
          assert (raster_index != 0) else fail("beat 0 of a raster frame without m_axis_raster_tuser");
        if (raster_user)
          frame_starts = frame_starts + 1;
        assert (raster_last === (raster_index % ROW_BEATS == ROW_BEATS - 1))
          else fail($sformatf("m_axis_raster_tlast is %0b on beat %0d of a frame", raster_last, raster_index));

        // FRAME COMPARE
        if (compare_armed) begin
          side = side_of_beat(raster_index);
          if (compare_side_words[side] >= STALE_WORDS && compare_row[raster_index / ROW_BEATS]) begin
            if (raster_data !== frame_expected[raster_index]) begin
              compare_errors = compare_errors + 1;
              if (compare_errors <= 8)
                $display("compare %s: %s", compare_name,
                         describe_beat(raster_index, raster_data, frame_expected[raster_index]));
            end
            if (!compare_covered[raster_index]) begin
              compare_covered[raster_index] = 1'b1;
              compare_count = compare_count + 1;
            end
            if (compare_count == compare_wanted) begin
              compare_armed = 1'b0;
              compare_finished = 1'b1;
            end
          end
          else if (compare_side_words[side] < STALE_WORDS)
            compare_side_words[side] = compare_side_words[side] + 1;
        end

        raster_index = (raster_index + 1) % FRAME_BEATS;
        raster_beats = raster_beats + 1;
      end
    end
  end

  // RASTER READY
  // A parked output takes beats up to park_index and then holds tready low, so that a later compare of the rows
  // from there on starts at once instead of waiting for the frame to come round.
  localparam int RASTER_FREE = 0;
  localparam int RASTER_STALLS = 1;
  localparam int RASTER_HELD = 2;
  localparam int RASTER_PARKED = 3;

  int raster_mode = RASTER_FREE;
  int park_index = 0;
  int stall_percent = 50;
  int stall_longest = 400;
  int raster_run = 0;
  bit raster_run_ready = 1'b1;

  always @(negedge clk) begin
    case (raster_mode)
      RASTER_FREE: raster_ready <= 1'b1;
      RASTER_HELD: raster_ready <= 1'b0;
      RASTER_PARKED: raster_ready <= !raster_framed || raster_index != park_index;
      default: begin
        if (raster_run == 0) begin
          raster_run_ready = $urandom_range(99) >= stall_percent;
          raster_run = raster_run_ready ? $urandom_range(64, 1) : $urandom_range(stall_longest, 1);
        end
        raster_run = raster_run - 1;
        raster_ready <= raster_run_ready;
      end
    endcase
  end
