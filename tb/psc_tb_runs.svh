  // COMMON STEPS
  task automatic power_on(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_apb_served();
    wait_init_done("power-on");
  endtask

  task automatic build_spoke(input logic [11:0] azimuth, input logic [15:0] count, input bit random,
                             input logic [7:0] amplitude);
    spoke_words[0] = {32'b0, count, 4'b0, azimuth};
    for (int beat = 1; beat < SPOKE_WORDS; beat++) begin
      for (int k = 0; k < 8; k++)
        spoke_words[beat][8 * k +: 8] = random ? 8'($urandom_range(255)) : amplitude;
    end
  endtask

  task automatic send_predicted(input string what);
    bit dropped;
    predict_spoke();
    send_spoke_words(dropped);
    if (dropped)
      fail({what, ": spoke dropped"});
  endtask

  task automatic check_reset_values(input string what);
    apb_expect(CTRL, '1, 32'h0, what);
    apb_expect(SWEEP_INTERVAL, '1, 32'h0, what);
    apb_expect(REVOLUTION, '1, 32'h0, what);
    apb_expect(TABLE_ADDR, 32'h1fff, 32'h0, what);
    apb_expect(TABLE_DATA_LO, '1, 32'h0, what);
    apb_expect(UPDATES, '1, 32'h0, what);
    apb_expect(WALK_CYCLES, '1, 32'h0, what);
    apb_expect(SWEEP_OVERRUNS, '1, 32'h0, what);
    apb_expect(STATUS, 32'h1f, 32'h3, what);
    for (int k = 0; k < 15; k++)
      apb_expect(THRESHOLD + 12'(4 * k), 32'hff, 32'(16 * (k + 1)), what);
    for (int a = 0; a < 16; a++)
      apb_expect(DECAY_FACTOR + 12'(4 * a), 32'h1ff, FACTOR_ONE, what);
  endtask

  // Unlisted addresses, misaligned ones among them, read 0 and ignore writes without an error. So do writes to the
  // read-only registers and reads of the write-only ones.
  task automatic check_unlisted_addresses();
    logic [11:0] unlisted [9];
    unlisted = '{12'h001, 12'h01C, 12'h02C, 12'h040, 12'h08C, 12'h102, 12'h13C, 12'h142, 12'h180};
    foreach (unlisted[i])
      apb_write_check(unlisted[i], '1);
    apb_write_check(STATUS, '1);
    apb_write_check(REVOLUTION, '1);
    apb_write_check(UPDATES, '1);
    foreach (unlisted[i])
      apb_expect(unlisted[i], '1, 32'h0, $sformatf("unlisted address %03h", unlisted[i]));
    apb_expect(BIST_CTRL, '1, 32'h0, "read of BIST_CTRL");
    apb_expect(TABLE_DATA_HI, '1, 32'h0, "read of TABLE_DATA_HI");
    check_reset_values("after writes to unlisted and read-only addresses");
  endtask

  task automatic compare_prediction_with_file(input string name);
    frame_from_file(name);
    check_prediction(name);
  endtask

  // IMAGE
  task automatic run_image();
    logic [31:0] updates;
    watchdog_cycles = 100000;
    pclk_period = pclk_fast;
    power_on(100.0);
    prepare_case("img", "table");
    pclk_period = 10.0;
    run_case("img", 1'b1);
    compare_prediction_with_file("img_frame.hex");
    apb_read_check(UPDATES, updates);
    if (longint'(updates) != updates_model)
      fail($sformatf("UPDATES reads %0d after the img spokes, the table gives %0d", updates, updates_model));
  endtask

  // CASES
  task automatic run_case_alone(input string name, input string table_name, input longint limit);
    watchdog_cycles = limit;
    pclk_period = pclk_fast;
    power_on(100.0);
    prepare_case(name, table_name);
    run_case(name, 1'b1);
  endtask

  // DECAY
  // The decay case ages lone pixels of one spoke in the south-west quadrant. The bank-run case then takes every
  // decay unit of every bank in all four quadrants through four passes.
  task automatic run_decay();
    run_case_alone("decay", "table", 600000);
    prepare_case("banks", "seg_banks");
    run_case("banks", 1'b1);
  endtask

  task automatic run_revolution();
    string names [7];
    bit wanted [INDEX_WORDS];
    watchdog_cycles = 400000;
    names = '{"rev_878", "rev_59", "rev_767", "rev_restart", "rev_reset", "rev_595", "rev_keep"};
    pclk_period = pclk_fast;
    power_on(100.0);
    for (int s = 0; s < INDEX_WORDS; s++)
      wanted[s] = 1'b0;
    foreach (names[i]) begin
      read_case(names[i]);
      for (int s = 0; s < INDEX_WORDS; s++)
        wanted[s] = wanted[s] || spoke_needed[s];
    end
    spoke_needed = wanted;
    load_table("table", 1'b0);
    foreach (names[i]) begin
      read_case(names[i]);
      run_case(names[i], i == 4);
    end
  endtask

  // Spoke 2 of the bank-run table in octants 0, 3, 4 and 7, one in each quadrant
  localparam int BANK_RUN_SPOKE = 2;
  localparam logic [11:0] BANK_RUN_AZIMUTHS [4] = '{12'd2, 12'd2045, 12'd2050, 12'd4093};

  // STALLS
  // Both lanes go to bank 0 of one quadrant, so the walk waits for credits and the readout of that bank waits behind
  // updates, while the raster output stalls at random. Repeated spokes keep the image as it is. The first 256 entries
  // of the segment are enough to fill both lane buffers many times over.
  task automatic run_stall();
    logic [63:0] first [SPOKE_WORDS];
    logic [63:0] second [SPOKE_WORDS];
    logic [11:0] azimuth_first;
    logic [11:0] azimuth_second;
    logic [31:0] updates;
    bit dropped;
    bit repeating;
    longint repeats;
    watchdog_cycles = 150000;
    pclk_period = pclk_fast;
    power_on(100.0);

    azimuth_first = 12'($urandom_range(511));
    azimuth_second = 12'($urandom_range(511));
    need_no_spokes();
    spoke_needed[octant_spoke(azimuth_first)] = 1'b1;
    spoke_needed[octant_spoke(azimuth_second)] = 1'b1;
    load_table("seg_bank0", 1'b0, 256);
    reset_thresholds_model();
    clear_model();
    updates_model = 0;
    apb_write_check(CTRL, 32'h1);
    stall_percent = 30;
    stall_longest = 200;
    raster_mode = RASTER_STALLS;

    build_spoke(azimuth_first, 16'd7, 1'b1, 8'd0);
    first = spoke_words;
    send_predicted("stall first spoke");
    build_spoke(azimuth_second, 16'd7, 1'b1, 8'd0);
    second = spoke_words;
    send_predicted("stall second spoke");
    wait_idle("stall first walks");
    wait_cycles(300);
    frame_from_model();

    repeating = 1'b1;
    repeats = 0;
    fork
      begin
        while (repeating) begin
          spoke_words = (repeats % 2 == 0) ? first : second;
          send_spoke_words(dropped);
          repeats = repeats + 1;
          wait_cycles($urandom_range(5000, 2500));
        end
      end
      begin
        check_frame("stall frame", 200000);
        repeating = 1'b0;
      end
    join
    wait_idle("stall repeated walks");
    apb_read_check(UPDATES, updates);
    if (longint'(updates) != updates_model / 2 * (2 + repeats))
      fail($sformatf("UPDATES reads %0d after %0d walks of 256 entries", updates, 2 + repeats));
    $display("stall: %0d repeated walks during the compares", repeats);

    // BANK RUNS
    // One spoke of the bank-run table in each quadrant sends eight words in a row to each bank of the quadrant, so
    // every bank queue fills while both lanes wait on it. Every update must reach its pixel.
    apb_write_check(CTRL, 32'h0);
    wait_idle("bank runs load");
    need_no_spokes();
    spoke_needed[BANK_RUN_SPOKE] = 1'b1;
    load_table("seg_banks", 1'b0);
    apb_write_check(CTRL, 32'h1);
    raster_mode = RASTER_FREE;
    foreach (BANK_RUN_AZIMUTHS[q]) begin
      build_spoke(BANK_RUN_AZIMUTHS[q], 16'd7, 1'b1, 8'd0);
      send_predicted("bank run spoke");
    end
    wait_idle("bank runs");
    wait_cycles(300);
    frame_from_model();
    check_frame("image after the bank runs", 30000);
  endtask

  // WORKLOAD
  // Without updates or readout a pass holds sweep_busy for 512 cycles in every partition.
  localparam int IDLE_PASS_CYCLES = 512;

  // The throughput figures come from the synthetic segments, which load one quadrant at two updates a cycle and make
  // its passes overrun by design. The power virus then runs on the real table, where the sweep must keep up.
  task automatic run_workload();
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    logic [31:0] walk_before;
    logic [31:0] walk_after;
    logic [31:0] overruns;
    logic [31:0] span;
    logic [11:0] azimuth;
    longint frames_before;
    longint virus_start;
    longint sent;
    longint longest_span;
    bit dropped;
    watchdog_cycles = pclk_fast > 1.0 ? 2500000 : 250000;
    pclk_period = pclk_fast;
    power_on(100.0);

    // ROTATING SEGMENT
    read_case("workload");
    load_table("seg_rotate", 1'b0);
    write_case_registers();
    apb_write_check(CTRL, 32'h1);
    raster_mode = RASTER_FREE;
    wait_idle("rotating segment start");
    apb_read_check(UPDATES, updates_before);
    apb_read_check(WALK_CYCLES, walk_before);
    for (int n = 0; n < case_spoke_count; n++) begin
      take_case_spoke(n);
      send_spoke_words(dropped);
      if (dropped)
        fail("rotating segment spoke dropped");
    end
    wait_idle("rotating segment end");
    apb_read_check(UPDATES, updates_after);
    apb_read_check(WALK_CYCLES, walk_after);
    if (longint'(updates_after - updates_before) != longint'(case_spoke_count) * 1024)
      fail($sformatf("UPDATES rose by %0d for %0d spokes of 1,024 entries", updates_after - updates_before,
                     case_spoke_count));
    if (walk_after == walk_before)
      fail("WALK_CYCLES did not rise on the rotating segment");
    $display("rotating segment: %0d spokes, %0d updates in %0d walk cycles", case_spoke_count,
             updates_after - updates_before, walk_after - walk_before);
    $display("FIGURE updates_per_kcycle %0d",
             longint'(updates_after - updates_before) * 1000 / longint'(walk_after - walk_before));
    wait_cycles(200);
    frame_from_checks(0);
    check_frame("workload checkpoint 0", 30000);

    // BANK 0 AND 1 SEGMENT
    apb_write_check(CTRL, 32'h0);
    wait_idle("bank 0 and 1 load");
    need_no_spokes();
    for (int n = 0; n < 4; n++)
      spoke_needed[100 * n + 17] = 1'b1;
    load_table("seg_bank01", 1'b0);
    apb_write_check(CTRL, 32'h1);
    apb_read_check(UPDATES, updates_before);
    apb_read_check(WALK_CYCLES, walk_before);
    for (int n = 0; n < 4; n++) begin
      build_spoke(12'(100 * n + 17), 16'd0, 1'b0, 8'd255);
      send_spoke_words(dropped);
      if (dropped)
        fail("bank 0 and 1 spoke dropped");
    end
    wait_idle("bank 0 and 1 walks");
    apb_read_check(UPDATES, updates_after);
    apb_read_check(WALK_CYCLES, walk_after);
    if (updates_after - updates_before != 4 * 1024)
      fail($sformatf("UPDATES rose by %0d for 4 spokes of 1,024 entries", updates_after - updates_before));
    $display("FIGURE bank01_updates_per_kcycle %0d",
             longint'(updates_after - updates_before) * 1000 / longint'(walk_after - walk_before));

    // POWER VIRUS
    // Back-to-back spokes over the img azimuths, every octant, alternating full scale and zero, at the minimum
    // sweep interval and with tready held high, for at least three frames. The virus also lasts two minimum intervals,
    // so that its window holds at least one whole interval with its pass.
    apb_write_check(CTRL, 32'h0);
    wait_idle("virus table load");
    read_case("img");
    load_table("table", 1'b0);
    core_reset(minimum_reset_ns());
    wait_apb_served();
    wait_init_done("virus start");
    apb_write_check(SWEEP_INTERVAL, MIN_SWEEP_INTERVAL);
    apb_write_check(CTRL, 32'h1);
    reset_thresholds_model();
    clear_model();
    pclk_period = 10.0;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    virus_start = cycle;
    frames_before = frame_starts;
    sent = 0;
    while (frame_starts < frames_before + 4 || sent < case_spoke_count ||
           cycle < virus_start + 2 * MIN_SWEEP_INTERVAL) begin
      azimuth = case_spokes[int'(sent % case_spoke_count) * SPOKE_WORDS][11:0];
      build_spoke(azimuth, 16'd77, 1'b0, sent % 2 == 0 ? 8'd255 : 8'd0);
      send_predicted("virus spoke");
      sent = sent + 1;
    end
    wait_idle("virus end");
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    $display("virus: %0d spokes, %0d whole frames, %0d clk cycles", sent, frame_starts - frames_before - 1,
             cycle - virus_start);
    for (int q = 0; q < 4; q++) begin
      apb_read_check(SWEEP_CYCLES + 12'(4 * q), span);
      $display("SWEEP_CYCLES_%0d %0d after the virus", q, span);
    end
    apb_read_check(SWEEP_OVERRUNS, overruns);
    if (overruns != 0)
      fail($sformatf("SWEEP_OVERRUNS is %0d after the power virus at the minimum sweep interval", overruns));
    wait_cycles(200);
    frame_from_model();
    check_frame("image after the virus", 30000);

    // IDLE PASS
    // An interval ends within one minimum interval of the hold, so the last pass to close by the end of the wait
    // started long after the last readout.
    raster_mode = RASTER_HELD;
    wait_cycles(MIN_SWEEP_INTERVAL + 2000);
    longest_span = 0;
    for (int q = 0; q < 4; q++) begin
      apb_read_check(SWEEP_CYCLES + 12'(4 * q), span);
      $display("SWEEP_CYCLES_%0d %0d", q, span);
      if (span != IDLE_PASS_CYCLES)
        fail($sformatf("SWEEP_CYCLES_%0d is %0d after an idle pass, not %0d", q, span, IDLE_PASS_CYCLES));
      if (longint'(span) > longest_span)
        longest_span = longint'(span);
    end
    $display("FIGURE sweep_cycles %0d", longest_span);
    raster_mode = RASTER_FREE;
  endtask

  // PASS TIMING
  // With no updates and the raster output read continuously a pass spans at most 645 cycles (specification, Sweep
  // timing). Any pass holds sweep_busy high for at least the 512 cycles of an idle one.
  localparam int READ_PASS_CYCLES = 645;

  // sweep_start and sweep_busy pass the spine and the partition edge both ways before SWEEP_CYCLES changes, a few
  // cycles.
  localparam int SPINE_ROUND_TRIP = 32;

  // STATUS.BIST_DONE and the release of the interval timer both follow the end of the re-initialization after BIST,
  // each through a few register stages.
  localparam int BIST_END_SKEW = 32;

  // The four reads start as late as lets the last of them end by the given cycle, so that they cover the whole span
  // up to it.
  task automatic expect_no_pass_by(input longint quiet_end, input string what);
    logic [31:0] span;
    longint reads;
    reads = 4 * apb_access_cycles();
    if (cycle + reads > quiet_end)
      fail($sformatf("%s: at clk cycle %0d it is too late to read SWEEP_CYCLES by cycle %0d", what, cycle,
                     quiet_end));
    while (cycle + reads < quiet_end)
      @(posedge clk);
    for (int q = 0; q < 4; q++) begin
      apb_read_check(SWEEP_CYCLES + 12'(4 * q), span);
      if (span != 0)
        fail($sformatf("%s: SWEEP_CYCLES_%0d reads %0d at clk cycle %0d, so a pass has closed, expected none by %0d",
                       what, q, span, cycle, quiet_end));
    end
  endtask

  // A pass that closes by the deadline shows in the first read that starts after it.
  task automatic expect_pass_by(input longint deadline, input string what);
    logic [31:0] span;
    for (int q = 0; q < 4; q++) begin
      do
        apb_read_check(SWEEP_CYCLES + 12'(4 * q), span);
      while (span == 0 && cycle < deadline + apb_access_cycles());
      if (span == 0)
        fail($sformatf("%s: SWEEP_CYCLES_%0d still reads 0 at clk cycle %0d, expected a pass closed by cycle %0d", what,
                       q, cycle, deadline));
    end
    $display("%s: the first pass closed by clk cycle %0d, bound %0d", what, cycle, deadline);
  endtask

  // BIST
  // Spoke 159 of the table has four entries. The lone-spoke phase walks it in octant 0 before BIST and in octant 2
  // after it.
  localparam int LONE_SPOKE = 159;
  localparam logic [11:0] LONE_SPOKE_AZIMUTHS [2] = '{12'd159, 12'd1183};

  // From the clk edge that takes a spoke's last beat, the beat passes the pin and compare registers and the beat FIFO
  // of eight entries into its spoke buffer (2 + 8 + 1 cycles), the walker reads the index word and issues the two pairs
  // of a four-entry segment (4 + 2), each pair reaches its partition and bank queue 10 cycles after issue, and IDLE
  // rises 19 cycles after the last update enters its bank queue. That is 46 cycles, which the bound rounds up to 60.
  // The ENABLE write and the last two STATUS reads come on top.
  function automatic longint lone_spoke_idle_cycles();
    return 60 + 3 * apb_access_cycles();
  endfunction

  task automatic wait_lone_spoke_idle(input longint taken, input string what);
    logic [31:0] status;
    longint bound;
    bound = lone_spoke_idle_cycles();
    do
      apb_read_check(STATUS, status);
    while (!status[STATUS_IDLE] && cycle - taken <= bound);
    if (!status[STATUS_IDLE] || cycle - taken > bound)
      fail($sformatf("%s: STATUS.IDLE not seen within %0d clk cycles of the spoke's last beat (STATUS %02h after %0d)",
                     what, bound, status[4:0], cycle - taken));
    $display("%s: IDLE seen %0d clk cycles after the spoke's last beat, bound %0d", what, cycle - taken, bound);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    longint start;
    longint taken;
    longint poll_start;
    longint bist_ended_after;
    longint bist_ended_by;
    bit dropped;
    bit busy_seen;
    watchdog_cycles = 150000;
    pclk_period = pclk_fast;
    power_on(100.0);

    read_case("img");
    need_no_spokes();
    for (int n = 0; n < 4; n++)
      spoke_needed[octant_spoke(case_spokes[n * SPOKE_WORDS][11:0])] = 1'b1;
    load_table("table", 1'b0);
    write_case_registers();
    apb_write_check(CTRL, 32'h1);
    clear_model();
    for (int n = 0; n < 4; n++) begin
      take_case_spoke(n);
      send_predicted("bist first spokes");
    end
    wait_idle("bist first spokes");

    // REFUSED START
    apb_write_refused(BIST_CTRL, 32'h1, "BIST START while enabled");
    apb_expect(STATUS, 32'h1c, 32'h0, "after the refused BIST START");

    // RUN
    apb_write_check(CTRL, 32'h0);
    wait_idle("before BIST");
    raster_mode = RASTER_FREE;
    apb_write_check(BIST_CTRL, 32'h1);
    start = cycle;
    busy_seen = 1'b0;
    forever begin
      apb_read_check(STATUS, status);
      if (status[STATUS_BIST_DONE])
        break;
      if (!status[STATUS_BIST_BUSY])
        fail($sformatf("STATUS %02h after BIST START shows neither BIST_BUSY nor BIST_DONE", status[4:0]));
      if (!status[STATUS_INIT_DONE])
        fail($sformatf("STATUS %02h during BIST has lost INIT_DONE", status[4:0]));
      if (!busy_seen) begin
        busy_seen = 1'b1;
        apb_write_refused(BIST_CTRL, 32'h1, "BIST START during BIST");
        apb_write_refused(TABLE_DATA_HI, 32'h0, "table write during BIST");
        if (spoke_ready !== 1'b0)
          fail("s_axis_spoke_tready high during BIST");
      end
      if (cycle - start > 30000)
        fail("BIST_DONE not within 30,000 clk cycles of START");
    end
    if (!busy_seen)
      fail("BIST_BUSY never seen");
    $display("BIST done after %0d clk cycles", cycle - start);
    if (status[4:0] !== 5'b01011)
      fail($sformatf("STATUS %02h after BIST, expected INIT_DONE, IDLE and BIST_DONE only", status[4:0]));
    apb_expect(BIST_FAIL_BANKS, '1, 32'h0, "after BIST");
    apb_expect(BIST_FAIL_TOP, 32'h3f, 32'h0, "after BIST");

    // IMAGE AND TABLE AFTER BIST
    frame_zero();
    check_frame("after BIST", 30000);
    apb_write_check(CTRL, 32'h1);
    apb_read_check(UPDATES, updates_before);
    take_case_spoke(0);
    send_spoke_words(dropped);
    wait_idle("spoke on the cleared table");
    apb_read_check(UPDATES, updates_after);
    if (updates_after != updates_before)
      fail($sformatf("a spoke on the table that BIST cleared gave %0d updates", updates_after - updates_before));

    // RELOAD
    apb_write_check(CTRL, 32'h0);
    wait_idle("reload");
    apb_write_check(TABLE_ADDR, 32'd8191);
    apb_write_check(TABLE_DATA_LO, 32'h5a5a_1234);
    apb_expect(TABLE_DATA_LO, '1, 32'h5a5a_1234, "TABLE_DATA_LO read back");
    apb_write_check(TABLE_DATA_HI, 32'h0);
    apb_expect(TABLE_ADDR, 32'h1fff, 32'h0, "TABLE_ADDR after a commit at word 8191");
    forget_table();
    for (int n = 0; n < 16; n++)
      spoke_needed[octant_spoke(case_spokes[n * SPOKE_WORDS][11:0])] = 1'b1;
    load_table("table", 1'b0);
    apb_write_check(CTRL, 32'h1);
    clear_model();
    for (int n = 0; n < 16; n++) begin
      take_case_spoke(n);
      send_predicted("img spokes after BIST");
    end
    wait_idle("img spokes after BIST");
    wait_cycles(200);
    frame_from_model();
    check_frame("16 img spokes after BIST and the reload", 30000);
    apb_read_check(STATUS, value);
    if (value[STATUS_INIT_DONE] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b0)
      fail($sformatf("STATUS %02h at the end of the BIST run", value[4:0]));

    // LONE SPOKE BEFORE BIST
    // One spoke since the core reset leaves the second spoke-buffer slot next in turn when BIST starts. After BIST and
    // the reload, the next complete spoke must still be walked and the image must show it alone.
    core_reset(minimum_reset_ns());
    wait_apb_served();
    wait_init_done("lone spoke start");
    reset_thresholds_model();
    need_no_spokes();
    spoke_needed[LONE_SPOKE] = 1'b1;
    load_table("table", 1'b0);
    apb_write_check(CTRL, 32'h1);
    build_spoke(LONE_SPOKE_AZIMUTHS[0], 16'd5, 1'b0, 8'd255);
    send_predicted("lone spoke before BIST");
    taken = cycle;
    apb_write_check(CTRL, 32'h0);
    wait_lone_spoke_idle(taken, "lone spoke before BIST");
    apb_write_check(BIST_CTRL, 32'h1);
    start = cycle;
    if (start >= core_release_cycle + INIT_QUIET_CYCLES + MIN_SWEEP_INTERVAL)
      fail($sformatf("BIST after the lone spoke started %0d clk cycles after the core reset, expected under %0d",
                     start - core_release_cycle, INIT_QUIET_CYCLES + MIN_SWEEP_INTERVAL));

    // BIST END
    // BIST ended after the last STATUS read that shows BIST_DONE at 0 began, and before the first that shows it at 1
    // ended.
    bist_ended_after = start;
    forever begin
      poll_start = cycle;
      apb_read_check(STATUS, status);
      if (status[STATUS_BIST_DONE])
        break;
      bist_ended_after = poll_start;
      if (cycle - start > 30000)
        fail("BIST after the lone spoke: BIST_DONE not within 30,000 clk cycles of START");
    end
    bist_ended_by = cycle;
    apb_expect(STATUS, 32'h1f, 32'h0b, "after BIST after the lone spoke");

    // LONE SPOKE AFTER BIST
    forget_table();
    load_table("table", 1'b0);
    apb_read_check(UPDATES, updates_before);
    apb_write_check(CTRL, 32'h1);
    clear_model();
    updates_model = 0;
    build_spoke(LONE_SPOKE_AZIMUTHS[1], 16'd5, 1'b0, 8'd160);
    send_predicted("lone spoke after BIST");
    taken = cycle;
    apb_write_check(CTRL, 32'h0);
    wait_lone_spoke_idle(taken, "lone spoke after BIST");
    apb_read_check(UPDATES, updates_after);
    if (longint'(updates_after - updates_before) != updates_model)
      fail($sformatf("UPDATES rose by %0d for the spoke after BIST, its segment has %0d entries",
                     updates_after - updates_before, updates_model));
    wait_cycles(200);
    frame_from_model();
    check_frame("lone spoke after BIST", 30000);

    // FIRST INTERVAL AFTER BIST
    // BIST started within the first interval after the core reset and held the timer, so no pass has closed since the
    // reset. The interval that begins when BIST ends closes its pass one interval and at least an idle pass later. Both
    // lone spokes carry count 5, so no revolution step requests a pass, and the phase of the second one ends well
    // inside that interval.
    expect_no_pass_by(bist_ended_after - BIST_END_SKEW + MIN_SWEEP_INTERVAL + IDLE_PASS_CYCLES, "interval after BIST");
    expect_pass_by(bist_ended_by + BIST_END_SKEW + MIN_SWEEP_INTERVAL + READ_PASS_CYCLES + SPINE_ROUND_TRIP,
                   "interval after BIST");
  endtask

  // SWEEP BOUND
  // The seg_bound table gives bank 6 of SE the largest load of one revolution. Its spoke is walked in both octants of
  // the quadrant, and the two walks send that bank a new word every second cycle in one run while a full pass runs.
  // The pass must close within the bound of the specification's Sweep timing, and its interval must not overrun.
  localparam int SWEEP_BOUND_CYCLES = 11070;
  localparam int BOUND_INTERVAL = 11264;

  task automatic run_sweep_bound();
    logic [31:0] span;
    logic [31:0] overruns;
    int interval;
    longint start;
    longint longest;
    bit dropped;
    watchdog_cycles = 250000;
    if ($value$plusargs("sweep_interval=%d", interval) == 0)
      interval = BOUND_INTERVAL;
    pclk_period = pclk_fast;
    power_on(100.0);
    apb_write_check(SWEEP_INTERVAL, HOLD_INTERVAL);
    read_case("bound");
    load_table("seg_bound", 1'b0);
    write_case_registers();
    clear_model();
    updates_model = 0;
    raster_mode = RASTER_FREE;
    apb_write_check(CTRL, 32'h1);

    // The table load took far longer than the interval, so the write ends the held interval at once and starts a
    // full pass as the first walk begins.
    for (int n = 0; n < case_spoke_count; n++) begin
      take_case_spoke(n);
      predict_spoke();
      send_spoke_words(dropped);
      if (dropped)
        fail("sweep bound spoke dropped");
      if (n == 0) begin
        apb_write_check(SWEEP_INTERVAL, interval);
        start = cycle;
      end
    end
    wait_idle("sweep bound walks");
    $display("sweep bound: %0d updates walked by clk cycle %0d, %0d cycles after the pass was started", updates_model,
             cycle, cycle - start);

    // The first pass since the reset is the loaded one, and SWEEP_CYCLES keeps it until the next pass closes.
    longest = 0;
    for (int q = 0; q < 4; q++) begin
      do
        apb_read_check(SWEEP_CYCLES + 12'(4 * q), span);
      while (span == 0 && cycle - start < longint'(interval) + 20000);
      $display("SWEEP_CYCLES_%0d %0d after the loaded pass", q, span);
      if (span == 0)
        fail($sformatf("no pass closed in quadrant %0d", q));
      if (longint'(span) > longest)
        longest = longint'(span);
    end
    $display("FIGURE bound_pass_cycles %0d", longest);
    if (longest > SWEEP_BOUND_CYCLES)
      fail($sformatf("the loaded pass took %0d cycles, above the bound of %0d", longest, SWEEP_BOUND_CYCLES));
    if (longest < 3500)
      fail($sformatf("the loaded pass took only %0d cycles, so the walks did not hold the bank", longest));

    // The interval end after the loaded pass counts an overrun if that pass still runs
    while (cycle < start + longint'(interval) + 200)
      @(posedge clk);
    apb_read_check(SWEEP_OVERRUNS, overruns);
    $display("FIGURE bound_overruns %0d", overruns);
    if (overruns != 0)
      fail($sformatf("SWEEP_OVERRUNS is %0d at a sweep interval of %0d under the sweep bound load", overruns,
                     interval));

    wait_cycles(200);
    frame_from_checks(0);
    check_prediction("sweep bound");
    check_frame("image after the sweep bound load", 30000);
  endtask

  // BIST AFTER A WALK
  // A walk confined to bank 0 of one quadrant leaves updates queued in that bank when the walker falls idle. BIST
  // starts as soon as software sees IDLE with the intake disabled, as the interface allows, and the image must then
  // be all zero.
  task automatic run_bist_drain();
    logic [31:0] status;
    logic [11:0] azimuth;
    longint walked;
    longint start;
    watchdog_cycles = 150000;
    pclk_period = pclk_fast;
    power_on(100.0);

    azimuth = 12'($urandom_range(511));
    need_no_spokes();
    spoke_needed[octant_spoke(azimuth)] = 1'b1;
    load_table("seg_bank0", 1'b0, 256);
    clear_model();
    updates_model = 0;
    raster_mode = RASTER_FREE;
    apb_write_check(CTRL, 32'h1);
    build_spoke(azimuth, 16'd3, 1'b0, 8'd255);
    send_predicted("bist drain spoke");
    apb_write_check(CTRL, 32'h0);
    walked = cycle;
    apb_write_refused(BIST_CTRL, 32'h1, "BIST START during the walk");
    do
      apb_read_check(STATUS, status);
    while (!status[STATUS_IDLE] && cycle - walked < 20000);
    if (!status[STATUS_IDLE])
      fail("STATUS.IDLE not seen within 20,000 clk cycles of the walk");
    $display("bist drain: IDLE seen %0d clk cycles after ENABLE fell", cycle - walked);

    apb_write_check(BIST_CTRL, 32'h1);
    start = cycle;
    do begin
      apb_read_check(STATUS, status);
      if (cycle - start > 30000)
        fail("BIST_DONE not within 30,000 clk cycles of START");
    end while (!status[STATUS_BIST_DONE]);
    $display("bist drain: BIST done after %0d clk cycles", cycle - start);
    if (status[4:0] !== 5'b01011)
      fail($sformatf("STATUS %02h after BIST, expected INIT_DONE, IDLE and BIST_DONE only", status[4:0]));

    wait_cycles(200);
    frame_zero();
    check_frame("image after BIST with the walk just drained", 30000);
    run_bist_faults();
  endtask
