`timescale 1ns/1ps

module psc_quadrant_tb;

  import psc_pkg::*;

  localparam int SIDE = 128;
  localparam int ROW_WORDS = SIDE / PIXELS;
  localparam int FRAME_WORDS = SIDE * ROW_WORDS;
  localparam int AGES = 16;
  localparam int FACTOR_ROUNDS = 3;

  // Partition figures of the specification
  localparam int RESET_CYCLES = 45;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_LIMIT = 1000;
  localparam int IDLE_PASS_CYCLES = 512;
  localparam int BIST_CYCLES = 2560 + INIT_CYCLES;

  // The reset passes the partition's edge register and clears the output register at the next edge.
  localparam int RESET_REACH = 3;

  // Beyond its count a BIST run waits for the operations in flight to drain and passes the edge registers.
  localparam int BIST_SLACK = 32;

  // A readout word granted before bist_start takes effect passes seven registers from the partition's input register
  // to ras_valid, so no word may leave later than this after bist_start until bist_done.
  localparam int BIST_LAST_WORD = 12;

  localparam int DRAIN_CYCLES = 32;
  localparam int PASS_TAIL_CYCLES = 16;
  localparam int BUSY_RISE_LIMIT = 64;
  localparam int CREDIT_WAIT_LIMIT = 4000;

  // CLOCK
  real period_ns = 0.889;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // PORTS
  logic rst_n = 1'b0;
  logic upd0_valid = 1'b0;
  logic [6:0] upd0_x = '0;
  logic [6:0] upd0_y = '0;
  logic [3:0] upd0_level = '0;
  logic [3:0] upd0_rev = '0;
  logic upd1_valid = 1'b0;
  logic [6:0] upd1_x = '0;
  logic [6:0] upd1_y = '0;
  logic [3:0] upd1_level = '0;
  logic [3:0] upd1_rev = '0;
  logic [1:0] upd_credit;
  logic [3:0] cur_rev = '0;
  logic sweep_start = 1'b0;
  logic sweep_clear = 1'b0;
  logic sweep_busy;
  logic cfg_valid = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [8:0] cfg_data = '0;
  logic ras_valid;
  logic [31:0] ras_data;
  logic ras_credit = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [BANKS-1:0] bist_fail;
  logic [QUADRANT_CHAINS-1:0] scan_out;

  psc_quadrant dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd0_valid  (upd0_valid),
    .upd0_x      (upd0_x),
    .upd0_y      (upd0_y),
    .upd0_level  (upd0_level),
    .upd0_rev    (upd0_rev),
    .upd1_valid  (upd1_valid),
    .upd1_x      (upd1_x),
    .upd1_y      (upd1_y),
    .upd1_level  (upd1_level),
    .upd1_rev    (upd1_rev),
    .upd_credit  (upd_credit),
    .cur_rev     (cur_rev),
    .sweep_start (sweep_start),
    .sweep_clear (sweep_clear),
    .sweep_busy  (sweep_busy),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ras_valid   (ras_valid),
    .ras_data    (ras_data),
    .ras_credit  (ras_credit),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({QUADRANT_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // FAILURE AND WATCHDOG
  string run_name = "";
  longint watchdog_cycles = 400000;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s at clk cycle %0d", run_name, message, cycle);
    $error("%s", message);
    $finish;
  endfunction

  // SHADOW QUADRANT
  // Each pixel keeps the set of levels that the specification allows, one bit per level, and its stamp. The set has
  // more than one member only where the order of an update and a pass step is free, and a compared word narrows it.
  logic [15:0] levels [SIDE][SIDE];
  logic [15:0] levels_after_step [SIDE][SIDE];
  logic [3:0] stamps [SIDE][SIDE];
  int factor [AGES];

  bit pass_open = 1'b0;
  bit pass_clear = 1'b0;
  logic [3:0] pass_rev = '0;
  logic [3:0] pass_rev_present = '0;
  logic [3:0] present_rev = '0;

  function automatic int decay(input int level, input int scale);
    int scaled;
    scaled = (level * scale + 128) >> 8;
    return scaled > 15 ? 15 : scaled;
  endfunction

  function automatic int step_level(input int level, input logic [3:0] stamp);
    logic [3:0] age;
    age = pass_rev - stamp;
    if (age == 0)
      return level;
    if (age == 15)
      return 0;
    if (pass_clear)
      return level;
    return decay(level, factor[age]);
  endfunction

  // Stamps after the pass's cur_rev up to the present one are kept by the pass.
  function automatic bit kept(input logic [3:0] stamp, input logic [3:0] present);
    logic [3:0] ahead;
    logic [3:0] window;
    ahead = stamp - pass_rev;
    window = present - pass_rev;
    return ahead != 0 && ahead <= window;
  endfunction

  function automatic logic [15:0] step_set(input logic [15:0] set, input logic [3:0] stamp);
    logic [15:0] result;
    if (kept(stamp, pass_rev_present))
      return set;
    result = '0;
    for (int l = 0; l < 16; l++)
      if (set[l])
        result[step_level(l, stamp)] = 1'b1;
    if (kept(stamp, present_rev))
      result |= set;
    return result;
  endfunction

  function automatic logic [15:0] hold_set(input logic [15:0] set, input int echo);
    logic [15:0] result;
    result = '0;
    for (int l = 0; l < 16; l++)
      if (set[l])
        result[l > echo ? l : echo] = 1'b1;
    return result;
  endfunction

  function automatic void shadow_clear();
    for (int y = 0; y < SIDE; y++)
      for (int x = 0; x < SIDE; x++) begin
        levels[y][x] = 16'h0001;
        levels_after_step[y][x] = '0;
        stamps[y][x] = '0;
      end
  endfunction

  function automatic void shadow_update(input int x, input int y, input int echo, input logic [3:0] rev);
    if (echo == 0)
      return;
    if (pass_open) begin
      levels_after_step[y][x] |= step_set(levels[y][x], stamps[y][x]);
      levels_after_step[y][x] = hold_set(levels_after_step[y][x], echo);
    end
    levels[y][x] = hold_set(levels[y][x], echo);
    stamps[y][x] = rev;
  endfunction

  function automatic void shadow_open_pass(input bit clear, input logic [3:0] rev);
    pass_open = 1'b1;
    pass_clear = clear;
    pass_rev = rev;
    pass_rev_present = present_rev;
    for (int y = 0; y < SIDE; y++)
      for (int x = 0; x < SIDE; x++)
        levels_after_step[y][x] = '0;
  endfunction

  function automatic void shadow_close_pass();
    for (int y = 0; y < SIDE; y++)
      for (int x = 0; x < SIDE; x++)
        levels[y][x] = levels_after_step[y][x] | step_set(levels[y][x], stamps[y][x]);
    pass_open = 1'b0;
  endfunction

  function automatic int single_level(input int x, input int y);
    for (int l = 0; l < 16; l++)
      if (levels[y][x] == 16'(1 << l))
        return l;
    return -1;
  endfunction

  // MONITOR STATE
  int returned [2] = '{0, 0};
  int spent [2] = '{0, 0};
  int granted = 0;
  int received = 0;
  int position = 0;
  bit tracking = 1'b0;
  bit in_reset = 1'b0;
  int reset_age = 0;
  bit comparing = 1'b0;
  int compared = 0;
  int raster_mode = 0;
  bit pass_started = 1'b0;
  bit busy_seen = 1'b0;
  longint pass_start_cycle = 0;
  int busy_length = 0;
  int last_busy_length = 0;
  int last_pass_span = 0;
  int passes_closed = 0;
  bit bist_running = 1'b0;
  bit bist_fell = 1'b0;
  bit bist_done_expected = 1'b0;
  longint bist_start_cycle = 0;
  int bist_length = 0;
  int bists_done = 0;
  logic [BANKS-1:0] bist_fail_planned = '0;
  logic [BANKS-1:0] bist_fail_expected = '0;

  int updates_sent = 0;
  int open_pixels_compared = 0;
  int passes_with_updates = 0;
  int steps_inside = 0;

  function automatic void compare_word(input int word, input logic [31:0] data);
    int y;
    int x;
    int level;
    y = word / ROW_WORDS;
    for (int k = 0; k < PIXELS; k++) begin
      x = (word % ROW_WORDS) * PIXELS + k;
      level = int'(data[4*k +: 4]);
      if (!$onehot(levels[y][x]))
        open_pixels_compared++;
      if (!levels[y][x][level])
        fail($sformatf("pixel x %0d y %0d reads level %0d, expected one of %016b", x, y, level, levels[y][x]));
      levels[y][x] = 16'(1 << level);
    end
    compared++;
  endfunction

  // MONITOR
  // Every input is driven at the falling edge, so the monitor sees at each rising edge what the partition samples
  // there.
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog, the run did not end within %0d clk cycles", watchdog_cycles));

    if (in_reset) begin
      reset_age++;
      if (reset_age >= RESET_REACH) begin
        if (ras_valid || upd_credit != '0 || sweep_busy || bist_done)
          fail($sformatf("outputs active in reset: ras_valid %b upd_credit %b sweep_busy %b bist_done %b",
                         ras_valid, upd_credit, sweep_busy, bist_done));
      end
    end else if (tracking) begin
      // UPDATE CREDITS
      for (int i = 0; i < 2; i++) begin
        if (upd_credit[i])
          returned[i]++;
        if (returned[i] - spent[i] > UPDATE_CREDITS)
          fail($sformatf("lane %0d returned %0d credits for %0d updates", i, returned[i], spent[i]));
      end

      // RASTER
      if (ras_valid) begin
        received++;
        if (received > granted)
          fail($sformatf("raster word %0d without a credit, %0d granted", received, granted));
        if (comparing)
          compare_word(position, ras_data);
        position = (position + 1) % FRAME_WORDS;
      end

      // SWEEP
      if (sweep_start) begin
        if (pass_started)
          fail("sweep_start sent while a pass runs");
        pass_started = 1'b1;
        pass_start_cycle = cycle;
        busy_length = 0;
      end
      if (sweep_busy) begin
        if (!pass_started)
          fail("sweep_busy without sweep_start");
        busy_seen = 1'b1;
        busy_length++;
      end else if (busy_seen) begin
        busy_seen = 1'b0;
        pass_started = 1'b0;
        last_busy_length = busy_length;
        last_pass_span = int'(cycle - pass_start_cycle);
        passes_closed++;
      end
      if (pass_started && !busy_seen && cycle - pass_start_cycle > BUSY_RISE_LIMIT)
        fail($sformatf("sweep_busy did not rise within %0d cycles of sweep_start", BUSY_RISE_LIMIT));

      // BIST
      if (bist_start) begin
        bist_running = 1'b1;
        bist_fell = 1'b0;
        bist_done_expected = 1'b0;
        bist_start_cycle = cycle;
        bist_fail_expected = bist_fail_planned;
      end
      if (bist_running) begin
        if (!bist_done)
          bist_fell = 1'b1;
        else if (bist_fell) begin
          bist_running = 1'b0;
          bist_done_expected = 1'b1;
          bist_length = int'(cycle - bist_start_cycle);
          bists_done++;
        end else if (cycle - bist_start_cycle > 2)
          fail("bist_done did not fall after bist_start");
        if (ras_valid && cycle - bist_start_cycle > BIST_LAST_WORD)
          fail($sformatf("raster word %0d cycles after bist_start", cycle - bist_start_cycle));
      end else if (bist_done != bist_done_expected)
        fail($sformatf("bist_done %b outside a BIST run", bist_done));
      if (bist_done && !bist_running && bist_fail != bist_fail_expected)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, bist_fail_expected));
    end
  end

  // RASTER CREDITS
  // Mode 1 grants a credit whenever fewer than RASTER_CREDITS are outstanding, as the merge does with a free output.
  // Mode 3 grants the credits that single_grants asks for, one a cycle.
  // Mode 4 leaves ras_credit to the forwarding run, which drives each credit in a cycle of its own choice.
  // Mode 5 takes the words as the top's merge does with tready held high, as described below.
  int single_grants = 0;

  // MERGE AT FULL RATE
  // The merge first grants 32 credits. It then takes one beat of the 256 x 256 frame a cycle in raster order, this
  // quadrant's beats (the west half of rows 0 to 127) only once they have arrived, and the other quadrants' beats as
  // if they were always there. A west beat taken in row Y frees the slot of row Y + 2, whose credit comes back to this
  // quadrant unless row Y + 2 lies in the south half.
  localparam int MERGE_ROW_BEATS = 2 * ROW_WORDS;
  localparam int MERGE_ROWS = 2 * SIDE;

  int merge_beat = 0;
  int merge_taken = 0;
  int merge_primed = 0;

  function automatic bit merge_refills(input int beat);
    int row;
    row = beat / MERGE_ROW_BEATS;
    return beat % MERGE_ROW_BEATS < ROW_WORDS && (row < SIDE - 2 || row >= MERGE_ROWS - 2);
  endfunction

  function automatic bit merge_owns(input int beat);
    return beat / MERGE_ROW_BEATS < SIDE && beat % MERGE_ROW_BEATS < ROW_WORDS;
  endfunction

  task automatic start_merge();
    merge_beat = 0;
    merge_taken = 0;
    merge_primed = 0;
    raster_mode = 5;
  endtask

  always @(negedge clk) begin
    if (!in_reset && tracking && raster_mode == 3 && single_grants > 0) begin
      ras_credit <= 1'b1;
      granted++;
      single_grants--;
    end else if (!in_reset && tracking && (raster_mode == 1 || raster_mode == 2) &&
                 granted - received < RASTER_CREDITS && (raster_mode == 1 || $urandom_range(2) == 0)) begin
      ras_credit <= 1'b1;
      granted++;
    end else if (!in_reset && tracking && raster_mode == 5 && merge_primed < RASTER_CREDITS) begin
      ras_credit <= 1'b1;
      granted++;
      merge_primed++;
    end else if (!in_reset && tracking && raster_mode == 5 && (!merge_owns(merge_beat) || received > merge_taken)) begin
      ras_credit <= merge_refills(merge_beat);
      if (merge_refills(merge_beat))
        granted++;
      if (merge_owns(merge_beat))
        merge_taken++;
      merge_beat = (merge_beat + 1) % (MERGE_ROWS * MERGE_ROW_BEATS);
    end else if (raster_mode != 4) begin
      ras_credit <= 1'b0;
    end
  end

  // DRIVING
  // Pulses last one cycle, and fields that no valid qualifies get random values. Inputs change at the falling edge,
  // because a netlist's clock tree delays the rising edge at its flops by a few simulation steps, and an input that
  // changed with the rising edge would reach some flops a cycle early.
  task automatic tick();
    @(posedge clk);
    @(negedge clk);
    upd0_valid <= 1'b0;
    upd1_valid <= 1'b0;
    upd0_x <= 7'($urandom);
    upd0_y <= 7'($urandom);
    upd0_level <= 4'($urandom);
    upd0_rev <= 4'($urandom);
    upd1_x <= 7'($urandom);
    upd1_y <= 7'($urandom);
    upd1_level <= 4'($urandom);
    upd1_rev <= 4'($urandom);
    sweep_start <= 1'b0;
    sweep_clear <= 1'($urandom);
    cfg_valid <= 1'b0;
    cfg_addr <= 4'($urandom);
    cfg_data <= 9'($urandom);
    bist_start <= 1'b0;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic send_pair(input bit valid0, input int x0, input int y0, input int level0,
                           input bit valid1, input int x1, input int y1, input int level1,
                           input logic [3:0] rev);
    int waited;
    waited = 0;
    forever begin
      tick();
      if ((!valid0 || returned[0] > spent[0]) && (!valid1 || returned[1] > spent[1]))
        break;
      waited++;
      if (waited > CREDIT_WAIT_LIMIT)
        fail("no update credit returned");
    end
    drive_pair(valid0, x0, y0, level0, valid1, x1, y1, level1, rev);
  endtask

  // Drives a pair in the cycle after the last tick, whose credits the caller has seen.
  task automatic drive_pair(input bit valid0, input int x0, input int y0, input int level0,
                            input bit valid1, input int x1, input int y1, input int level1,
                            input logic [3:0] rev);
    if (valid0) begin
      upd0_valid <= 1'b1;
      upd0_x <= 7'(x0);
      upd0_y <= 7'(y0);
      upd0_level <= 4'(level0);
      upd0_rev <= rev;
      spent[0]++;
      updates_sent++;
      shadow_update(x0, y0, level0, rev);
    end
    if (valid1) begin
      upd1_valid <= 1'b1;
      upd1_x <= 7'(x1);
      upd1_y <= 7'(y1);
      upd1_level <= 4'(level1);
      upd1_rev <= rev;
      spent[1]++;
      updates_sent++;
      shadow_update(x1, y1, level1, rev);
    end
  endtask

  task automatic set_rev(input logic [3:0] rev);
    tick();
    cur_rev <= rev;
    present_rev = rev;
    tick();
  endtask

  task automatic write_factor(input int age, input int value);
    if (pass_open)
      fail("factor write planned during a pass");
    tick();
    cfg_valid <= 1'b1;
    cfg_addr <= 4'(age);
    cfg_data <= 9'(value);
    factor[age] = value;
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (returned[0] - spent[0] != UPDATE_CREDITS || returned[1] - spent[1] != UPDATE_CREDITS) begin
      tick();
      waited++;
      if (waited > CREDIT_WAIT_LIMIT)
        fail($sformatf("update credits did not return, lane 0 %0d of %0d, lane 1 %0d of %0d",
                       returned[0], spent[0] + UPDATE_CREDITS, returned[1], spent[1] + UPDATE_CREDITS));
    end
  endtask

  task automatic wait_quiet();
    wait_credits();
    ticks(DRAIN_CYCLES);
  endtask

  task automatic stop_raster();
    int waited;
    raster_mode = 0;
    waited = 0;
    while (received != granted) begin
      tick();
      waited++;
      if (waited > CREDIT_WAIT_LIMIT)
        fail($sformatf("readout holds %0d credits", granted - received));
    end
    ticks(2);
  endtask

  // RESET
  task automatic reset_partition(input int length);
    int waited;
    tick();
    rst_n <= 1'b0;
    in_reset = 1'b1;
    reset_age = 0;
    raster_mode = 0;
    comparing = 1'b0;
    ticks(length);
    rst_n <= 1'b1;
    in_reset = 1'b0;
    returned = '{0, 0};
    spent = '{0, 0};
    granted = 0;
    received = 0;
    position = 0;
    pass_started = 1'b0;
    busy_seen = 1'b0;
    pass_open = 1'b0;
    bist_running = 1'b0;
    bist_done_expected = 1'b0;
    for (int a = 0; a < AGES; a++)
      factor[a] = FACTOR_ONE;
    shadow_clear();
    tracking = 1'b1;

    // INITIALIZATION
    waited = 0;
    while (returned[0] == 0 && returned[1] == 0) begin
      tick();
      waited++;
      if (waited > INIT_LIMIT)
        fail("no update credit after reset");
    end
    if (waited < INIT_CYCLES)
      fail($sformatf("first credit %0d cycles after reset, before the initialization pass could end", waited));
    while (returned[0] != UPDATE_CREDITS || returned[1] != UPDATE_CREDITS) begin
      tick();
      waited++;
      if (waited > INIT_LIMIT)
        fail($sformatf("credits after reset: lane 0 %0d, lane 1 %0d", returned[0], returned[1]));
    end
    if (received != 0)
      fail("raster word before any raster credit");
  endtask

  // PASSES
  task automatic start_pass(input bit clear);
    tick();
    sweep_start <= 1'b1;
    sweep_clear <= clear;
  endtask

  task automatic wait_pass(input int closed_before);
    int waited;
    waited = 0;
    while (passes_closed == closed_before) begin
      tick();
      waited++;
      if (waited > 20000)
        fail("pass did not end");
    end
  endtask

  task automatic run_idle_pass(input bit clear, input logic [3:0] rev);
    int closed;
    wait_quiet();
    stop_raster();
    set_rev(rev);
    shadow_open_pass(clear, rev);
    closed = passes_closed;
    start_pass(clear);
    wait_pass(closed);
    ticks(PASS_TAIL_CYCLES);
    shadow_close_pass();
    if (last_busy_length != IDLE_PASS_CYCLES)
      fail($sformatf("idle %s pass held sweep_busy %0d cycles", clear ? "clear-only" : "full", last_busy_length));
  endtask

  // FULL COMPARE
  task automatic check_image(input string what);
    int waited;
    int mode;
    mode = raster_mode;
    wait_quiet();
    if (pass_open || pass_started)
      fail("compare planned during a pass");
    compared = 0;
    comparing = 1'b1;
    raster_mode = 1;
    waited = 0;
    while (compared < FRAME_WORDS) begin
      tick();
      waited++;
      if (waited > 4 * FRAME_WORDS)
        fail($sformatf("readout gave %0d of %0d words for %s", compared, FRAME_WORDS, what));
    end
    comparing = 1'b0;
    raster_mode = mode;
    $display("checked %s at clk cycle %0d", what, cycle);
  endtask

  // BIST
  // Updates sent while BIST holds the banks wait in their bank queues and are written after the re-initialization.
  // The hold begins in the third cycle after bist_start, so the first update leaves well after that. Each pair
  // writes two words of one bank, and the pairs go to the banks in turn, spread over the whole run.
  localparam int HOLD_WAIT = 8;

  task automatic send_held_updates();
    int y;
    int column;
    ticks(HOLD_WAIT);
    for (int bank = 0; bank < BANKS; bank++) begin
      ticks(int'($urandom_range(BIST_CYCLES / BANKS - 2 * HOLD_WAIT)));
      y = int'($urandom_range(SIDE / 2 - 1));
      column = ((bank - y) % BANKS + BANKS) % BANKS + BANKS * int'($urandom_range(1));
      send_pair(1'b1, column * PIXELS + int'($urandom_range(PIXELS - 1)), y, 1 + int'($urandom_range(14)),
                1'b1, column * PIXELS + int'($urandom_range(PIXELS - 1)), y + SIDE / 2, 1 + int'($urandom_range(14)),
                present_rev);
    end
  endtask

  task automatic run_bist(input int credits_during, input bit updates_during = 1'b0);
    int waited;
    int done_before;
    done_before = bists_done;
    tick();
    bist_start <= 1'b1;
    shadow_clear();
    if (credits_during > 0) begin
      ticks(100 + int'($urandom_range(2000)));
      single_grants = credits_during;
    end
    if (updates_during)
      send_held_updates();
    waited = 0;
    while (bists_done == done_before) begin
      tick();
      waited++;
      if (waited > BIST_CYCLES + 1000)
        fail("bist_done did not rise");
    end
    if (bist_length < BIST_CYCLES || bist_length > BIST_CYCLES + BIST_SLACK)
      fail($sformatf("BIST took %0d cycles from bist_start to bist_done, expected %0d to %0d",
                     bist_length, BIST_CYCLES, BIST_CYCLES + BIST_SLACK));
    $display("BIST took %0d cycles", bist_length);
  endtask

  // DECAY RUN
  // Each round fills every pixel with a level of 1 to 15 and a stamp, so every bank holds every pair of level and age.
  // The factors of rounds 1 to 3 are chosen so that each bit of each age's factor, stuck at either value, changes the
  // result of some level, and no two ages share a factor within a round.
  int round_factor [FACTOR_ROUNDS][AGES];

  function automatic logic [17:0] factor_reach(input int value);
    logic [17:0] reach;
    int flipped;
    bit differs;
    reach = '0;
    for (int k = 0; k < 9; k++) begin
      flipped = value ^ (1 << k);
      differs = 1'b0;
      for (int l = 1; l < 16; l++)
        if (decay(l, value) != decay(l, flipped))
          differs = 1'b1;
      if (differs)
        reach[2 * k + ((value >> k) & 1)] = 1'b1;
    end
    return reach;
  endfunction

  function automatic void choose_factors();
    logic [17:0] needed [AGES];
    bit used [512];
    int best;
    int best_count;
    int value;
    int count;
    for (int a = 0; a < AGES; a++)
      needed[a] = '1;
    for (int r = 0; r < FACTOR_ROUNDS; r++) begin
      for (int v = 0; v < 512; v++)
        used[v] = 1'b0;
      for (int a = 0; a < AGES; a++) begin
        best = 0;
        best_count = -1;
        for (int i = 0; i < 512; i++) begin
          value = (i + 37 * a + 101 * r) % 512;
          count = $countones(factor_reach(value) & needed[a]);
          if (!used[value] && count > best_count) begin
            best = value;
            best_count = count;
          end
        end
        round_factor[r][a] = best;
        used[best] = 1'b1;
        needed[a] &= ~factor_reach(best);
      end
    end
  endfunction

  function automatic int fill_level(input int x, input int y, input int round);
    return 1 + (y * SIDE + x + 3 * round) % 15;
  endfunction

  // Both pixels of a lane pair share the stamp, as the walker's pairs do.
  function automatic logic [3:0] fill_stamp(input int x, input int y, input int round);
    return 4'((y * (SIDE / 2) + x / 2) * 5 + y + round);
  endfunction

  task automatic fill(input int round);
    for (int y = 0; y < SIDE; y++)
      for (int x = 0; x < SIDE; x += 2)
        send_pair(1'b1, x, y, fill_level(x, y, round), 1'b1, x + 1, y, fill_level(x + 1, y, round),
                  fill_stamp(x, y, round));
    tick();
  endtask

  // Lower, equal and higher echoes on pixels that already hold a level, in every word. One pair per word in each
  // sweep of the quadrant, so every update reads its word from the SRAM instead of taking it from a word in flight.
  task automatic hold_sweep(input logic [3:0] rev);
    int level0;
    int level1;
    int x;
    for (int pair = 0; pair < PIXELS / 2; pair++)
      for (int y = 0; y < SIDE; y++)
        for (int word = 0; word < ROW_WORDS; word++) begin
          x = word * PIXELS + 2 * pair;
          level0 = single_level(x, y);
          level1 = single_level(x + 1, y);
          if (level0 < 0 || level1 < 0)
            fail("hold sweep planned on an open pixel");
          level0 = level0 + int'($urandom_range(2)) - 1;
          level1 = level1 + int'($urandom_range(2)) - 1;
          level0 = level0 < 0 ? 0 : level0 > 15 ? 15 : level0;
          level1 = level1 < 0 ? 0 : level1 > 15 ? 15 : level1;
          send_pair(1'b1, x, y, level0, 1'b1, x + 1, y, level1, rev);
        end
    tick();
  endtask

  task automatic run_decay();
    logic [3:0] rev;
    choose_factors();
    for (int round = 0; round <= FACTOR_ROUNDS; round++) begin
      reset_partition(RESET_CYCLES);
      raster_mode = 2;
      if (round == 0)
        check_image("zero image after reset");

      // Round 0 keeps the reset factors of 1.0. Ages 0 and 15 get values that no pass may use.
      if (round > 0)
        for (int a = 0; a < AGES; a++)
          write_factor(a, a == 0 || a == 15 ? int'($urandom_range(511)) : round_factor[round - 1][a]);

      fill(round);
      if (round == 0)
        check_image("fill");
      rev = 4'(3 + 5 * round);
      run_idle_pass(1'b0, rev);
      raster_mode = 2;
      check_image($sformatf("full pass of round %0d", round));
      run_idle_pass(1'b1, rev + 1);
      raster_mode = 2;
      check_image($sformatf("clear-only pass of round %0d", round));
      if (round == 0) begin
        set_rev(rev + 1);
        hold_sweep(rev + 1);
        check_image("lower, equal and higher echoes");
      end
    end
  endtask

  // TRAFFIC
  int column_row = 0;
  int column_word = 0;
  int row_pixel = 0;
  int row_row = 0;

  function automatic int random_echo(input int x, input int y);
    int level;
    int choice;
    choice = int'($urandom_range(7));
    if (choice < 2)
      return 0;
    level = single_level(x, y);
    if (choice < 5 && level >= 0) begin
      level = level + int'($urandom_range(2)) - 1;
      return level < 0 ? 0 : level > 15 ? 15 : level;
    end
    return int'($urandom_range(15));
  endfunction

  // The one-bank pattern stays on one bank until the pattern changes, so that bank's queue fills. Each change moves
  // it to the next bank.
  int pattern_bank = 0;

  // Patterns: random pixels, one word, one pixel, a column run, one bank from both lanes and a row run.
  task automatic send_random_pair(input int pattern);
    int x0;
    int y0;
    int x1;
    int y1;
    bit valid0;
    bit valid1;
    valid0 = 1'b1;
    valid1 = 1'b1;
    x0 = int'($urandom_range(SIDE - 1));
    y0 = int'($urandom_range(SIDE - 1));
    x1 = int'($urandom_range(SIDE - 1));
    y1 = int'($urandom_range(SIDE - 1));
    case (pattern)
      0: begin
        valid0 = 1'($urandom);
        valid1 = !valid0 || 1'($urandom);
      end
      1: begin
        y1 = y0;
        x1 = (x0 & ~7) | int'($urandom_range(7));
      end
      2: begin
        x1 = x0;
        y1 = y0;
      end
      3: begin
        x0 = column_word * PIXELS + int'($urandom_range(7));
        x1 = column_word * PIXELS + int'($urandom_range(7));
        y0 = column_row;
        y1 = (column_row + 1) % SIDE;
        column_row = (column_row + 2) % SIDE;
        if (column_row == 0)
          column_word = (column_word + 1) % ROW_WORDS;
      end
      4: begin
        y0 = (int'($urandom_range(SIDE / BANKS - 1)) * BANKS) + pattern_bank;
        y1 = (int'($urandom_range(SIDE / BANKS - 1)) * BANKS) + pattern_bank;
        x0 = int'($urandom_range(PIXELS - 1));
        x1 = int'($urandom_range(PIXELS - 1));
      end
      default: begin
        x0 = row_pixel;
        x1 = row_pixel + 1;
        y0 = row_row;
        y1 = row_row;
        row_pixel = (row_pixel + 2) % SIDE;
        if (row_pixel == 0)
          row_row = (row_row + 1) % SIDE;
      end
    endcase
    send_pair(valid0, x0, y0, random_echo(x0, y0), valid1, x1, y1, random_echo(x1, y1), present_rev);
  endtask

  task automatic burst(input int pairs);
    int pattern;
    pattern = int'($urandom_range(5));
    pattern_bank = (pattern_bank + 1) % BANKS;
    for (int i = 0; i < pairs; i++) begin
      if ($urandom_range(63) == 0) begin
        pattern = int'($urandom_range(5));
        pattern_bank = (pattern_bank + 1) % BANKS;
      end
      if ($urandom_range(7) == 0)
        tick();
      else
        send_random_pair(pattern);
    end
    tick();
  endtask

  // A step of cur_rev waits until a pass that started after the previous step has ended, as the top's rule has it.
  bit step_cleared = 1'b1;

  task automatic busy_pass(input bit clear, input bit step_inside);
    int closed;
    int lead;
    bit stepped;
    bit after_step;
    wait_quiet();
    after_step = !step_cleared;
    shadow_open_pass(clear, present_rev);
    lead = int'($urandom_range(40));
    for (int i = 0; i < lead; i++)
      send_random_pair(int'($urandom_range(5)));
    closed = passes_closed;
    start_pass(clear);
    stepped = 1'b0;
    passes_with_updates++;
    while (passes_closed == closed) begin
      if (step_inside && !stepped && step_cleared && busy_seen && $urandom_range(99) == 0) begin
        tick();
        cur_rev <= present_rev + 1;
        present_rev = present_rev + 1;
        step_cleared = 1'b0;
        stepped = 1'b1;
        steps_inside++;
      end else if ($urandom_range(3) == 0)
        send_random_pair(int'($urandom_range(5)));
      else
        tick();
    end
    ticks(PASS_TAIL_CYCLES);
    shadow_close_pass();
    if (after_step)
      step_cleared = 1'b1;
  endtask

  task automatic run_traffic();
    int factor_writes;
    reset_partition(RESET_CYCLES);
    raster_mode = 2;
    set_rev(4'($urandom));
    burst(1500);
    for (int i = 0; i < 18; i++) begin
      raster_mode = 1 + int'($urandom_range(1));
      case ($urandom_range(4))
        0: burst(200 + int'($urandom_range(600)));
        1: busy_pass(1'b0, 1'b1);
        2: busy_pass(1'($urandom), 1'b0);
        3: begin
          if (step_cleared) begin
            set_rev(present_rev + 1);
            step_cleared = 1'b0;
            busy_pass(1'b1, 1'b0);
          end else
            busy_pass(1'b0, 1'b0);
        end
        default: begin
          factor_writes = 1 + int'($urandom_range(15));
          for (int k = 0; k < factor_writes; k++)
            write_factor(int'($urandom_range(AGES - 1)), int'($urandom_range(511)));
          burst(100);
        end
      endcase
      if (i % 4 == 3)
        check_image($sformatf("traffic step %0d", i));
    end
    check_image("traffic end");
  endtask

  function automatic int word_bank(input int word);
    return ((word % ROW_WORDS) + (word / ROW_WORDS)) % BANKS;
  endfunction

  // Stop the readout with no credit in front of a word of the given bank.
  task automatic park_readout(input int bank);
    int waited;
    stop_raster();
    raster_mode = 3;
    waited = 0;
    while (word_bank(position) != bank) begin
      if (single_grants == 0 && received == granted)
        single_grants = 1;
      tick();
      waited++;
      if (waited > CREDIT_WAIT_LIMIT)
        fail("readout did not move to the planned bank");
    end
    while (received != granted || single_grants != 0)
      tick();
  endtask

  // Credits that arrive during BIST are kept, and the parked word is read only after the re-initialization.
  task automatic bist_with_parked_readout(input int bank);
    wait_quiet();
    park_readout(bank);
    run_bist(4);
    raster_mode = 2;
  endtask

  // BIST RUN
  task automatic run_bist_cases();
    int closed;
    reset_partition(RESET_CYCLES);
    raster_mode = 2;
    burst(600);

    // Updates until the partition is idle, with a frame half read
    wait_quiet();
    run_bist(0);
    burst(300);
    check_image("updates after BIST");

    // A second run while the readout holds credits
    burst(200);
    raster_mode = 2;
    wait_quiet();
    ticks(int'($urandom_range(40)));
    run_bist(0);
    check_image("image after the second BIST");

    // Credits granted during BIST to a readout parked in each bank
    for (int bank = 0; bank < BANKS; bank++) begin
      burst(100);
      bist_with_parked_readout(bank);
    end
    check_image("image after BIST with a parked readout");

    // Updates while BIST holds the banks
    burst(100);
    wait_quiet();
    run_bist(0, 1'b1);
    check_image("image after updates held during BIST");

    // BIST during a pass, which pauses and ends after the re-initialization
    burst(200);
    wait_quiet();
    shadow_open_pass(1'b0, present_rev);
    closed = passes_closed;
    start_pass(1'b0);
    ticks(20 + int'($urandom_range(300)));
    run_bist(0);
    if (passes_closed != closed)
      fail("pass ended during BIST");
    wait_pass(closed);
    ticks(PASS_TAIL_CYCLES);
    shadow_close_pass();
    check_image("image after a pass paused by BIST");

    // Reset during BIST
    burst(200);
    wait_quiet();
    tick();
    bist_start <= 1'b1;
    ticks(100 + int'($urandom_range(2000)));
    reset_partition(RESET_CYCLES);
    raster_mode = 2;
    check_image("zero image after reset during BIST");

    // Reset during updates, readout and a pass
    burst(300);
    wait_quiet();
    shadow_open_pass(1'b0, present_rev);
    start_pass(1'b0);
    burst(int'($urandom_range(400)));
    reset_partition(RESET_CYCLES);
    raster_mode = 2;
    burst(200);
    check_image("image after reset during a pass");
    run_idle_pass(1'b0, present_rev + 2);
    check_image("pass after reset");
  endtask

  // FORWARDING RUN
  // Each probe updates the word in front of the parked readout and then grants one raster credit. The update waits a
  // cycle in its bank queue and the readout does not, so a credit driven gap + 1 cycles after the update reaches the
  // bank gap cycles after the update's grant. Gaps 0 to 8 place the readout in every stage of the pipeline behind the
  // update and past its write. Every probe row reaches each bank twice.
  localparam int FORWARD_GAPS = 9;
  localparam int WORD_WAIT_LIMIT = 64;

  int forward_probes = 0;

  function automatic int raised_level(input int x, input int y);
    int level;
    level = single_level(x, y);
    if (level < 0)
      fail("forwarding probe planned on an open pixel");
    if (level == 15)
      return 15;
    return level + 1 + int'($urandom_range(14 - level));
  endfunction

  // Word column and row of the word in the same bank whose address differs in bit k
  task automatic decoy_word(input int column, input int y, input int k, output int decoy_column, output int decoy_y);
    int bank;
    bank = (column + y) % BANKS;
    decoy_y = k == 0 ? y : y ^ (1 << (k - 1));
    decoy_column = k == 0 ? column ^ BANKS : (column & BANKS) | ((bank - decoy_y) & (BANKS - 1));
  endtask

  // Kinds: one update of two pixels, a second update of the same word in the next cycle, or an update of a decoy word
  // of the same bank in the next cycle. The decoy is the youngest operation in flight, so a readout compare that
  // ignores one address bit takes the decoy's word.
  task automatic forward_probe(input int gap, input int kind);
    int y;
    int column;
    int x;
    int pixel;
    int decoy_column;
    int decoy_y;
    int elapsed;
    int waited;
    wait_credits();
    y = position / ROW_WORDS;
    column = position % ROW_WORDS;
    x = column * PIXELS;
    pixel = int'($urandom_range(PIXELS - 1));
    send_pair(1'b1, x + pixel, y, raised_level(x + pixel, y),
              1'b1, x + (pixel ^ 1), y, raised_level(x + (pixel ^ 1), y), present_rev);
    elapsed = 0;
    if (kind == 1) begin
      send_pair(1'b1, x + pixel, y, raised_level(x + pixel, y),
                1'b1, x + (pixel ^ 2), y, raised_level(x + (pixel ^ 2), y), present_rev);
      elapsed = 1;
    end else if (kind == 2) begin
      decoy_word(column, y, column % BANK_ADDRESS_BITS, decoy_column, decoy_y);
      x = decoy_column * PIXELS;
      send_pair(1'b1, x + (pixel ^ 2), decoy_y, raised_level(x + (pixel ^ 2), decoy_y),
                1'b1, x + (pixel ^ 3), decoy_y, raised_level(x + (pixel ^ 3), decoy_y), present_rev);
      elapsed = 1;
    end
    ticks(gap + 1 - elapsed);
    ras_credit <= 1'b1;
    granted++;
    tick();
    ras_credit <= 1'b0;
    waited = 0;
    while (received != granted) begin
      tick();
      waited++;
      if (waited > WORD_WAIT_LIMIT)
        fail($sformatf("no raster word for the probe of gap %0d", gap));
    end
    forward_probes++;
  endtask

  task automatic run_forward();
    reset_partition(RESET_CYCLES);
    set_rev(4'($urandom));
    comparing = 1'b1;
    raster_mode = 4;
    for (int kind = 0; kind < 3; kind++)
      for (int gap = 0; gap < FORWARD_GAPS; gap++)
        for (int word = 0; word < ROW_WORDS; word++)
          forward_probe(gap, kind);
    $display("%0d forwarding probes", forward_probes);
    check_image("image after the forwarding probes");
  endtask

  // LANE ORDER RUN
  // Each round sends one pair into every bank, both lanes in one cycle to two words of that bank, so both lane heads
  // want the bank's queue at once. The lanes alternate there, so the lane whose credit comes back first changes from
  // round to round in each bank. A core reset clears everything on clk, so the same pairs after a second reset return
  // their credits in the same cycles. The rounds are odd in number, so each queue's turn at the second reset differs
  // from the one that it had after its last reset unless the reset set it.
  localparam int LANE_ROUNDS = 3;
  localparam int LANE_PAIR_CYCLES = 12;
  localparam int LANE_TRACE_CYCLES = LANE_ROUNDS * BANKS * LANE_PAIR_CYCLES;

  logic [1:0] lane_trace [2][LANE_TRACE_CYCLES];

  task automatic lane_rounds(input int attempt);
    int first_lane [BANKS];
    int lane;
    int y;
    int step;
    step = 0;
    for (int round = 0; round < LANE_ROUNDS; round++)
      for (int bank = 0; bank < BANKS; bank++) begin
        y = BANKS * (round + LANE_ROUNDS * attempt);
        tick();
        drive_pair(1'b1, PIXELS * bank + 1, y, 1 + (round + bank) % 15,
                   1'b1, PIXELS * (bank + BANKS) + 2, y, 15 - (round + bank) % 15, present_rev);
        lane = -1;
        for (int i = 0; i < LANE_PAIR_CYCLES; i++) begin
          tick();
          lane_trace[attempt][step] = upd_credit;
          step++;
          if (lane < 0 && upd_credit != 2'b00) begin
            if (upd_credit == 2'b11)
              fail($sformatf("both lanes of a pair into bank %0d returned their credits in one cycle", bank));
            lane = upd_credit[1] ? 1 : 0;
          end
        end
        if (lane < 0)
          fail($sformatf("no credit within %0d cycles of a pair into bank %0d", LANE_PAIR_CYCLES, bank));
        if (round > 0 && lane == first_lane[bank])
          fail($sformatf("bank %0d took lane %0d first in rounds %0d and %0d, the lanes must alternate", bank, lane,
                         round - 1, round));
        first_lane[bank] = lane;
      end
  endtask

  task automatic run_lanes();
    for (int attempt = 0; attempt < 2; attempt++) begin
      reset_partition(RESET_CYCLES);
      set_rev(4'd5);
      lane_rounds(attempt);
      wait_quiet();
    end
    for (int step = 0; step < LANE_TRACE_CYCLES; step++)
      if (lane_trace[1][step] != lane_trace[0][step])
        fail($sformatf("upd_credit is %b in cycle %0d of the lane rounds after the second reset, %b after the first",
                       lane_trace[1][step], step, lane_trace[0][step]));
    check_image("image after the lane rounds");
  endtask

  // WORKLOAD RUN
  // The power virus of the specification as this quadrant sees it at the top. The reference model gives the update
  // pairs that the top's virus sends to quadrant 0 (NW), in spoke slots of one spoke's transfer time. A full pass starts
  // every minimum sweep interval, the first with the virus, and the merge takes the readout at full rate. The virus
  // lasts at least two intervals. Every stamp and cur_rev stay 0, so a pass leaves every pixel as it is and the
  // shadow needs no pass of its own.
  localparam int SPOKE_CYCLES = 129;
  localparam int VIRUS_SLOTS = 192;   // three rounds of the top's 64 virus spokes
  localparam int VIRUS_PAIRS = 4096;
  localparam logic [63:0] PAIRS_END = '1;

  // The top's registers on sweep_start and sweep_busy and its sweep control take five cycles of every interval.
  localparam int SPINE_CYCLES = 5;

  logic [63:0] virus_pairs [VIRUS_PAIRS];
  logic [31:0] virus_image [FRAME_WORDS];

  task automatic find_case_file(input string name, output string path);
    int descriptor;
    path = {"tests/cases/", name};
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail({"missing case file ", path});
    $fclose(descriptor);
  endtask

  function automatic int pair_slot(input logic [63:0] pair);
    return int'(pair[63:52]);
  endfunction

  task automatic drive_virus_pair(input logic [63:0] pair);
    drive_pair(pair[23], int'(pair[22:16]), int'(pair[14:8]), int'(pair[3:0]),
               pair[47], int'(pair[46:40]), int'(pair[38:32]), int'(pair[27:24]), pair[51:48]);
  endtask

  function automatic bit pair_has_credits(input logic [63:0] pair);
    return (!pair[23] || returned[0] > spent[0]) && (!pair[47] || returned[1] > spent[1]);
  endfunction

  task automatic check_virus_image();
    int y;
    int x;
    int level;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      y = word / ROW_WORDS;
      for (int k = 0; k < PIXELS; k++) begin
        x = (word % ROW_WORDS) * PIXELS + k;
        level = int'(virus_image[word][4*k +: 4]);
        if (levels[y][x] != 16'(1 << level))
          fail($sformatf("pixel x %0d y %0d: the reference model gives %0d, the shadow %016b", x, y, level,
                         levels[y][x]));
      end
    end
  endtask

  // READOUT RATE
  // The readout runs with every credit returned at once, first with free banks, then during an idle pass and during
  // passes with an update stream. Each window opens RATE_LEAD cycles after the raster, the pass or the stream has
  // started, so it holds only the steady rate.
  localparam int RATE_LEAD = 64;
  localparam int RATE_WINDOW = 384;

  // Update streams that keep to the bank rule at two updates a cycle. The column run takes rows 2i and 2i + 1 of one
  // word column and moves to the next column after row 127, so each bank gets a new word every fourth cycle. The
  // four-bank stream takes rows 8j and 8j + 1 and then 8j + 2 and 8j + 3 of word column 0, so banks 0 to 3 each get a
  // new word every second cycle, the most that the rule allows.
  localparam int COLUMN_RUN = 0;
  localparam int FOUR_BANKS = 1;

  int stream_step = 0;

  function automatic int stream_column(input int pattern, input int step);
    return pattern == COLUMN_RUN ? (step / (SIDE / 2)) % ROW_WORDS : 0;
  endfunction

  function automatic int stream_row(input int pattern, input int step);
    if (pattern == COLUMN_RUN)
      return (2 * step) % SIDE;
    return (BANKS * (step / 2) + 2 * (step % 2)) % SIDE;
  endfunction

  // One pair in every cycle in which both lanes hold a credit, every echo non-zero so that none is dropped on arrival
  task automatic stream_updates(input int pattern, input int count);
    int x;
    int y;
    repeat (count) begin
      tick();
      if (returned[0] > spent[0] && returned[1] > spent[1]) begin
        x = stream_column(pattern, stream_step) * PIXELS;
        y = stream_row(pattern, stream_step);
        drive_pair(1'b1, x + int'($urandom_range(PIXELS - 1)), y, 1 + int'($urandom_range(14)),
                   1'b1, x + int'($urandom_range(PIXELS - 1)), y + 1, 1 + int'($urandom_range(14)), present_rev);
        stream_step++;
      end
    end
  endtask

  task automatic count_words(output int words);
    int first;
    first = received;
    ticks(RATE_WINDOW);
    words = received - first;
  endtask

  task automatic measure_readout();
    int closed;
    int words;
    wait_quiet();
    raster_mode = 1;
    ticks(RATE_LEAD);
    count_words(words);
    $display("bench: readout with free banks, %0d words in %0d cycles", words, RATE_WINDOW);
    if (words != RATE_WINDOW)
      fail($sformatf("readout gave %0d words in %0d cycles with free banks, expected one a cycle", words, RATE_WINDOW));

    shadow_open_pass(1'b0, present_rev);
    closed = passes_closed;
    start_pass(1'b0);
    while (!busy_seen)
      tick();
    ticks(RATE_LEAD);
    count_words(words);
    if (passes_closed != closed)
      fail("the pass ended inside the readout window");
    $display("bench: readout during a pass, %0d words in %0d cycles", words, RATE_WINDOW);
    wait_pass(closed);
    ticks(PASS_TAIL_CYCLES);
    shadow_close_pass();
    $display("bench: pass with readout, %0d cycles of sweep_busy", last_busy_length);

    measure_readout_with_updates(COLUMN_RUN, "updates");
    measure_readout_with_updates(FOUR_BANKS, "updates on four banks");
  endtask

  task automatic measure_readout_with_updates(input int pattern, input string what);
    int closed;
    int first_word;
    int first_update;
    int words;
    int updates;
    wait_quiet();
    shadow_open_pass(1'b0, present_rev);
    closed = passes_closed;
    start_pass(1'b0);
    passes_with_updates++;
    while (!busy_seen)
      tick();
    stream_step = 0;
    stream_updates(pattern, RATE_LEAD);
    first_word = received;
    first_update = updates_sent;
    stream_updates(pattern, RATE_WINDOW);
    words = received - first_word;
    updates = updates_sent - first_update;
    if (passes_closed != closed)
      fail("the pass ended inside the readout window");
    $display("bench: readout during a pass with %s, %0d words in %0d cycles, %0d updates", what, words, RATE_WINDOW,
             updates);
    if (updates != 2 * RATE_WINDOW)
      fail($sformatf("the stream sent %0d updates in %0d cycles, the bank rule keeps two a cycle", updates,
                     RATE_WINDOW));
    wait_pass(closed);
    ticks(PASS_TAIL_CYCLES);
    shadow_close_pass();
    $display("bench: pass with readout and %s, %0d cycles of sweep_busy", what, last_busy_length);
  endtask

  task automatic run_workload();
    string path;
    int pairs;
    int next;
    int passes;
    int longest_span;
    int longest_busy;
    int words_before;
    find_case_file("quadrant_virus_pairs.hex", path);
    for (int i = 0; i < VIRUS_PAIRS; i++)
      virus_pairs[i] = PAIRS_END;
    $readmemh(path, virus_pairs);
    pairs = 0;
    while (pairs < VIRUS_PAIRS && virus_pairs[pairs] !== PAIRS_END) begin
      if (pair_slot(virus_pairs[pairs]) >= VIRUS_SLOTS || virus_pairs[pairs][51:48] != 4'd0)
        fail($sformatf("virus pair %0d: slot %0d, stamp %0d", pairs, pair_slot(virus_pairs[pairs]),
                       virus_pairs[pairs][51:48]));
      pairs++;
    end
    find_case_file("quadrant_virus_image.hex", path);
    $readmemh(path, virus_image);
    if (VIRUS_SLOTS * SPOKE_CYCLES < 2 * MIN_SWEEP_INTERVAL)
      fail($sformatf("the virus lasts %0d cycles, less than two minimum sweep intervals", VIRUS_SLOTS * SPOKE_CYCLES));

    // POWER VIRUS
    reset_partition(RESET_CYCLES);
    start_merge();
    words_before = received;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    next = 0;
    passes = 0;
    longest_span = 0;
    longest_busy = 0;
    for (int virus_cycle = 0; virus_cycle < VIRUS_SLOTS * SPOKE_CYCLES; virus_cycle++) begin
      tick();
      if (passes > 0 && !pass_started) begin
        longest_span = last_pass_span > longest_span ? last_pass_span : longest_span;
        longest_busy = last_busy_length > longest_busy ? last_busy_length : longest_busy;
      end
      if (virus_cycle % MIN_SWEEP_INTERVAL == 0) begin
        if (pass_started)
          fail($sformatf("pass %0d still running at the end of its sweep interval", passes));
        sweep_start <= 1'b1;
        sweep_clear <= 1'b0;
        passes++;
      end
      if (next < pairs && virus_cycle >= pair_slot(virus_pairs[next]) * SPOKE_CYCLES &&
          pair_has_credits(virus_pairs[next])) begin
        drive_virus_pair(virus_pairs[next]);
        next++;
      end
    end
    if (next != pairs)
      fail($sformatf("%0d of %0d virus pairs sent in %0d spoke slots", next, pairs, VIRUS_SLOTS));
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    while (pass_started)
      tick();
    longest_span = last_pass_span > longest_span ? last_pass_span : longest_span;
    longest_busy = last_busy_length > longest_busy ? last_busy_length : longest_busy;
    $display("virus: %0d update pairs, %0d passes, %0d raster words", pairs, passes, received - words_before);
    $display("virus: longest pass %0d cycles from sweep_start, %0d cycles of sweep_busy", longest_span, longest_busy);
    if (longest_span > MIN_SWEEP_INTERVAL - SPINE_CYCLES)
      fail($sformatf("a pass took %0d cycles from sweep_start, more than the %0d that the interval leaves",
                     longest_span, MIN_SWEEP_INTERVAL - SPINE_CYCLES));
    wait_quiet();
    stop_raster();
    check_virus_image();
    check_image("image after the virus");

    // IDLE PASS
    run_idle_pass(1'b0, present_rev + 1);
    $display("FIGURE sweep_cycles %0d", last_busy_length);
    measure_readout();
    check_image("image after the idle pass and the readout rate");
  endtask

  `include "psc_quadrant_bist_faults.svh"

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    if ($value$plusargs("test=%s", test) == 0)
      test = "decay";
    if ($value$plusargs("seed=%d", seed) != 0)
      void'($urandom(seed));
    run_name = test;
    $display("run %s, clk %0.3f ns", test, period_ns);
    for (int a = 0; a < AGES; a++)
      factor[a] = FACTOR_ONE;
    shadow_clear();
    ticks(4);

    case (test)
      "decay":   run_decay();
      "traffic": run_traffic();
      "bist":    run_bist_cases();
      "bist_fault": run_bist_fault();
      "forward": run_forward();
      "lanes":   run_lanes();
      "workload": run_workload();
      default:   fail($sformatf("unknown run %s", test));
    endcase

    $display("%0d updates, %0d passes with updates, %0d steps of cur_rev inside a pass, %0d open pixels compared",
             updates_sent, passes_with_updates, steps_inside, open_pixels_compared);
    $display("BENCH PASS");
    $finish;
  end

endmodule
