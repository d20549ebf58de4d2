  // RESET TIMING
  longint reset_asserted = 0;
  int outcome_completed = 0;
  int outcome_refused = 0;
  int outcome_dropped = 0;
  int first_refused = 0;
  int first_served = 0;

  task automatic count_outcome(input bit error, input bit aborted);
    if (aborted)
      outcome_dropped = outcome_dropped + 1;
    else if (error)
      outcome_refused = outcome_refused + 1;
    else
      outcome_completed = outcome_completed + 1;
  endtask

  task automatic report_outcomes(input string what, input int steps);
    $display("%s: %0d steps, the interrupted write completed %0d, refused %0d, dropped %0d", what, steps,
             outcome_completed, outcome_refused, outcome_dropped);
    $display("%s: the second access after each release refused %0d, served %0d", what, first_refused, first_served);
    outcome_completed = 0;
    outcome_refused = 0;
    outcome_dropped = 0;
    first_refused = 0;
    first_served = 0;
  endtask

  // The APB side sees a core reset within the clk synchronizer, the distribution register and the pclk synchronizer.
  function automatic longint core_reset_seen_cycles();
    return longint'(5.0 + 4.0 * pclk_period / clk_period);
  endfunction

  task automatic core_reset_marked(input real length_ns);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    reset_asserted = cycle;
    #(length_ns);
    rst_n = 1'b1;
    reset_released_at = $realtime;
  endtask

  // An access whose setup phase begins in the first pclk cycle after a release is refused and has no effect. The next
  // one is refused or served, and has its effect exactly when it is served. A caller that comes later than the
  // release, because a transfer was still open, skips the first of the two.
  task automatic first_access_after_release(input logic [31:0] marker, input logic [31:0] previous, input string what);
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit aborted;
    if ($realtime == reset_released_at) begin
      apb_transfer(1'b1, SWEEP_INTERVAL, marker, read_data, error, aborted, 1'b1);
      if (!error)
        fail($sformatf("%s: an access begun in the first pclk cycle after the release was not refused", what));
    end
    apb_transfer(1'b1, SWEEP_INTERVAL, marker + 1, read_data, error, aborted);
    if (error)
      first_refused = first_refused + 1;
    else
      first_served = first_served + 1;
    wait_apb_served();
    apb_read_check(SWEEP_INTERVAL, value);
    if (error && value !== previous)
      fail($sformatf("%s: refused accesses after the release changed SWEEP_INTERVAL to %08h", what, value));
    if (!error && value !== marker + 1)
      fail($sformatf("%s: the second access after the release was served but SWEEP_INTERVAL reads %08h", what,
                     value));
  endtask

  task automatic access_parity(input int step);
    logic [31:0] value;
    if (step % 2 == 1)
      apb_read_check(CTRL, value);
  endtask

  // APB RESET ALONE IN EACH PCLK CYCLE OF A TRANSFER
  task automatic apb_reset_sweep(input int steps);
    logic [31:0] read_data;
    logic [31:0] address;
    logic [31:0] interval;
    logic [12:0] start_address;
    bit error;
    bit aborted;
    string what;
    interval = 32'h0;
    for (int step = 0; step < steps; step++) begin
      what = $sformatf("APB reset at half pclk cycle %0d of a TABLE_DATA_HI write", step);
      start_address = 13'(100 + 3 * step);
      apb_write_check(TABLE_ADDR, {19'b0, start_address});
      access_parity(step);
      fork
        apb_transfer(1'b1, TABLE_DATA_HI, 32'h0, read_data, error, aborted);
        begin
          @(negedge pclk);
          #(step * pclk_period / 2.0);
          apb_reset(minimum_reset_ns());
        end
      join
      count_outcome(error, aborted);
      first_access_after_release(32'h1000 + step, interval, what);
      apb_read_check(SWEEP_INTERVAL, interval);
      apb_read_check(TABLE_ADDR, address);
      if (!aborted && !error && address[12:0] !== start_address + 13'd1)
        fail($sformatf("%s: the write completed but TABLE_ADDR reads %0d, expected %0d", what, address[12:0],
                       start_address + 13'd1));
      if (!aborted && error)
        fail($sformatf("%s: the write was refused before the reset", what));
      if (aborted && address[12:0] !== start_address && address[12:0] !== start_address + 13'd1)
        fail($sformatf("%s: TABLE_ADDR reads %0d after the dropped write, expected %0d or %0d", what, address[12:0],
                       start_address, start_address + 13'd1));
    end
    report_outcomes("APB reset sweep", steps);
  endtask

  // CORE RESET ALONE IN EACH CLK CYCLE OF A TRANSFER
  task automatic core_reset_sweep(input int steps);
    longint done_time;
    logic [31:0] read_data;
    logic [31:0] address;
    bit error;
    bit aborted;
    string what;
    for (int step = 0; step < steps; step++) begin
      what = $sformatf("core reset at clk cycle %0d of a TABLE_DATA_HI write", step);
      apb_write_check(TABLE_ADDR, 32'(300 + step));
      access_parity(step);
      fork
        apb_transfer(1'b1, TABLE_DATA_HI, 32'h0, read_data, error, aborted);
        begin
          @(negedge pclk);
          repeat (step) @(posedge clk);
          core_reset_marked(minimum_reset_ns());
        end
      join
      done_time = apb_done_time;
      count_outcome(error, aborted);
      first_access_after_release(32'h2000 + step, 32'h0, what);
      if (!error && done_time > reset_asserted + core_reset_seen_cycles())
        fail($sformatf("%s: the write completed without apb_slverr %0d clk cycles after rst_n fell", what,
                       done_time - reset_asserted));
      wait_init_done(what);
      apb_read_check(TABLE_ADDR, address);
      if (address !== 32'h0)
        fail($sformatf("%s: TABLE_ADDR reads %0d after the core reset, so the write was carried out again", what,
                       address));
      apb_expect(CTRL, '1, 32'h0, what);
    end
    report_outcomes("core reset sweep", steps);
  endtask

  // ACCESSES DURING A RESET
  task automatic accesses_in_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_write_check(SWEEP_INTERVAL, 32'h777);
    apb_abort_on_reset = 1'b0;
    fork
      apb_reset(12.0 * pclk_period);
      begin
        wait_pclk(4);
        apb_transfer(1'b1, SWEEP_INTERVAL, 32'h5555, read_data, error, aborted);
        if (!error)
          fail("a write during the APB reset was not refused");
        apb_transfer(1'b0, CTRL, 32'h0, read_data, error, aborted);
        if (!error || read_data !== 32'h0)
          fail($sformatf("a read during the APB reset gave apb_slverr %0b and data %08h", error, read_data));
      end
    join
    apb_abort_on_reset = 1'b1;
    wait_apb_served();
    apb_expect(SWEEP_INTERVAL, '1, 32'h777, "after writes during the APB reset");

    fork
      core_reset_marked(300.0 * clk_period);
      begin
        wait_cycles(core_reset_seen_cycles() + 10);
        apb_transfer(1'b1, SWEEP_INTERVAL, 32'h6666, read_data, error, aborted);
        if (!error)
          fail("a write during the core reset was not refused");
        apb_transfer(1'b0, STATUS, 32'h0, read_data, error, aborted);
        if (!error || read_data !== 32'h0)
          fail($sformatf("a read during the core reset gave apb_slverr %0b and data %08h", error, read_data));
      end
    join
    wait_apb_served();
    wait_init_done("after accesses during the core reset");
    apb_expect(SWEEP_INTERVAL, '1, 32'h0, "after writes during the core reset");
  endtask

  // BOTH RESETS
  task automatic overlapping_resets();
    string what;
    for (int order = 0; order < 4; order++) begin
      what = $sformatf("overlapping resets, order %0d", order);
      apb_write_check(SWEEP_INTERVAL, 32'h999);
      apb_write_check(TABLE_ADDR, 32'h55);
      fork
        begin
          if (order == 1)
            wait_pclk(2);
          core_reset_marked(order == 2 ? 6.0 * pclk_period : minimum_reset_ns());
        end
        begin
          if (order == 0 || order == 2)
            wait_pclk(1);
          apb_reset(order == 3 ? 8.0 * pclk_period : minimum_reset_ns());
        end
      join
      first_access_after_release(32'h3000 + order, 32'h0, what);
      wait_init_done(what);
      apb_expect(TABLE_ADDR, '1, 32'h0, what);
      apb_expect(CTRL, '1, 32'h0, what);
    end
  endtask

  task automatic run_reset_apb();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    longint transfer_start;
    int transfer_pclk;
    int transfer_clk;
    watchdog_cycles = 200000;
    pclk_period = 10.0;
    power_on(minimum_reset_ns());
    check_reset_values("after both resets from a random start");

    transfer_start = pclk_cycle;
    apb_transfer(1'b1, TABLE_ADDR, 32'h0, read_data, error, aborted);
    transfer_pclk = int'(pclk_cycle - transfer_start);
    transfer_clk = int'(transfer_pclk * pclk_period / clk_period) + 1;
    $display("an APB write takes %0d pclk cycles, about %0d clk cycles", transfer_pclk, transfer_clk);

    apb_reset_sweep(2 * transfer_pclk + 4);
    core_reset_sweep(transfer_clk + 12);
    accesses_in_reset();
    overlapping_resets();
    power_on(minimum_reset_ns());
    check_unlisted_addresses();
  endtask

  // CORE RESET IN TRAFFIC
  task automatic restart_after_core_reset(input string what, input bit zero_frame);
    first_access_after_release(32'h4000, 32'h0, what);
    wait_init_done(what);
    apb_expect(CTRL, '1, 32'h0, what);
    apb_expect(REVOLUTION, '1, 32'h0, what);
    clear_model();
    reset_thresholds_model();
    raster_mode = RASTER_FREE;
    if (zero_frame) begin
      frame_zero();
      check_frame({what, ", zero image"}, 30000);
    end
    apb_write_check(CTRL, 32'h1);
  endtask

  // The walker sees a core reset through the synchronizer and its distribution register, and reads the index word of a
  // spoke a few cycles after the spoke's last beat. Offsets up to 16 cover that cycle with margin, also behind a full
  // beat FIFO.
  localparam int INDEX_READ_OFFSETS = 16;

  // A walk still running after the reset would send its first updates within this time of INIT_DONE, as the credits
  // come back one a cycle.
  localparam int STALE_WALK_CYCLES = 64;

  function automatic int segment_entries(input logic [11:0] azimuth);
    return int'(table_shadow[octant_spoke(azimuth)][25:13]);
  endfunction

  task automatic run_reset_core();
    string what;
    logic [11:0] index_azimuth;
    bit dropped;
    logic [31:0] value;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    longint updates_predicted;
    watchdog_cycles = 150000;
    pclk_period = 10.0;
    power_on(minimum_reset_ns());
    frame_zero();
    check_frame("first frame after a random start", 30000);

    // FIRST INTERVAL
    // The first interval begins when the partitions have finished their initialization, at least INIT_QUIET_CYCLES
    // after the release and within INIT_DONE_LIMIT of it. The reads run on the fast pclk, so that all four fall in the
    // last hundred cycles before the earliest close of the first pass.
    pclk_period = pclk_fast;
    expect_no_pass_by(core_release_cycle + INIT_QUIET_CYCLES + MIN_SWEEP_INTERVAL + IDLE_PASS_CYCLES,
                      "first interval after the core reset");
    expect_pass_by(core_release_cycle + INIT_DONE_LIMIT + MIN_SWEEP_INTERVAL + READ_PASS_CYCLES + SPINE_ROUND_TRIP,
                   "first interval after the core reset");
    pclk_period = 10.0;

    read_case("img");
    need_no_spokes();
    for (int n = 0; n < 16; n++)
      spoke_needed[octant_spoke(case_spokes[n * SPOKE_WORDS][11:0])] = 1'b1;
    pclk_period = pclk_fast;
    load_table("table", 1'b0);
    pclk_period = 10.0;
    reset_thresholds_model();
    clear_model();
    apb_write_check(CTRL, 32'h1);

    // MID-SPOKE WITH STALLED RASTER TRAFFIC
    raster_mode = RASTER_STALLS;
    for (int n = 0; n < 3; n++) begin
      take_case_spoke(n);
      send_predicted("spokes before the core reset");
    end
    take_case_spoke(3);
    fork
      send_spoke_words(dropped);
      begin
        wait_cycles(60);
        core_reset_marked(minimum_reset_ns());
      end
    join
    if (!dropped)
      fail("the spoke in progress was not cut by the core reset");
    restart_after_core_reset("core reset in the middle of a spoke", 1'b0);

    // DURING A RASTER STALL
    take_case_spoke(4);
    send_predicted("spoke before the stall");
    wait_idle("spoke before the stall");
    raster_mode = RASTER_HELD;
    wait_cycles(1000);
    core_reset_marked(minimum_reset_ns());
    wait_cycles(500);
    restart_after_core_reset("core reset during a raster stall", 1'b1);

    // DURING A WALK
    // After the first cut walk, stray data beats, a spoke that ends with tlast at its 40th data beat, 100 more stray
    // beats and a spoke that the next header cuts at its 90th must all be dropped, so only the whole spoke after them
    // is walked. The stray beats would complete the short spoke if its tlast were ignored.
    for (int delay = 0; delay < 2; delay++) begin
      take_case_spoke(5 + delay);
      send_spoke_words(dropped);
      wait_cycles(2 + 6 * delay);
      core_reset_marked(minimum_reset_ns());
      restart_after_core_reset($sformatf("core reset %0d clk cycles after a spoke", 2 + 6 * delay), 1'b0);
      apb_read_check(UPDATES, updates_before);
      updates_predicted = updates_model;
      if (delay == 0) begin
        send_stray_beats(20);
        take_case_spoke(10);
        send_cut_spoke(40, 1'b1);
        send_stray_beats(100);
        send_cut_spoke(90, 1'b0);
      end
      take_case_spoke(8 + delay);
      send_predicted("spoke after the walk was cut");
      wait_idle("spoke after the walk was cut");
      apb_read_check(UPDATES, updates_after);
      if (longint'(updates_after - updates_before) != updates_model - updates_predicted)
        fail($sformatf("UPDATES rose by %0d for one spoke of %0d entries", updates_after - updates_before,
                       updates_model - updates_predicted));
      wait_cycles(200);
      frame_from_model();
      check_frame($sformatf("one spoke after the walk was cut %0d", delay), 30000);
    end

    // AT THE INDEX READ
    // A core reset in any cycle around the walker's index read of a spoke must end that walk before it starts. The
    // reads run on the fast pclk to keep each step short, and the resets on the 10 ns pclk that their minimum length
    // assumes.
    index_azimuth = case_spokes[0][11:0];
    for (int n = 1; n < 16; n++) begin
      if (segment_entries(case_spokes[n * SPOKE_WORDS][11:0]) > segment_entries(index_azimuth))
        index_azimuth = case_spokes[n * SPOKE_WORDS][11:0];
    end
    if (segment_entries(index_azimuth) == 0)
      fail("no img spoke of the loaded table has a segment to walk");
    build_spoke(index_azimuth, 16'd1, 1'b0, 8'd255);
    for (int offset = 0; offset <= INDEX_READ_OFFSETS; offset++) begin
      what = $sformatf("core reset %0d clk cycles after a spoke's last beat", offset);
      send_spoke_words(dropped);
      if (dropped)
        fail({what, ": spoke dropped before the reset"});
      wait_cycles(offset);
      core_reset(minimum_reset_ns());
      wait_apb_served();
      pclk_period = pclk_fast;
      wait_init_done(what);
      wait_cycles(STALE_WALK_CYCLES);
      apb_read_check(UPDATES, value);
      if (value !== 32'h0)
        fail($sformatf("%s: UPDATES reads %0d with no spoke since the reset, expected 0", what, value));
      apb_read_check(STATUS, value);
      if (value[4:0] !== 5'b00011)
        fail($sformatf("%s: STATUS %02h with no spoke since the reset, expected INIT_DONE and IDLE only", what,
                       value[4:0]));
      apb_write_check(CTRL, 32'h1);
      pclk_period = 10.0;
    end
    clear_model();
    reset_thresholds_model();

    // APB RESET IN TRAFFIC
    apb_read_check(SWEEP_INTERVAL, value);
    raster_mode = RASTER_STALLS;
    fork
      for (int n = 11; n < 16; n++) begin
        take_case_spoke(n);
        send_predicted("spokes across the APB reset");
      end
      begin
        wait_cycles(150);
        apb_reset(minimum_reset_ns());
        first_access_after_release(32'h5000, value, "APB reset in traffic");
      end
    join
    wait_idle("spokes across the APB reset");
    apb_expect(CTRL, '1, 32'h1, "after the APB reset in traffic");
    apb_read_check(THRESHOLD, value);
    if (value !== 32'd16)
      fail($sformatf("THRESHOLD_0 reads %0d after the APB reset alone", value));
    wait_cycles(200);
    raster_mode = RASTER_FREE;
    frame_from_model();
    check_frame("image across the APB reset", 30000);
  endtask
