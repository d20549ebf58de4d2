  // CASE DATA
  localparam int CASE_SPOKES = 160;
  localparam int STEP_END = 0;
  localparam int STEP_SPOKE = 1;
  localparam int STEP_PASS = 2;
  localparam int STEP_RESET = 3;
  localparam int STEP_IMAGE = 4;
  localparam int STEP_REVOLUTION = 5;

  logic [8:0] case_registers [31];
  logic [63:0] case_spokes [CASE_SPOKES * SPOKE_WORDS];
  logic [39:0] case_steps [1024];
  logic [31:0] case_checks [IMAGE_PIXELS];
  int case_spoke_count = 0;
  int case_next_spoke = 0;

  task automatic read_case(input string name);
    string path;
    path = case_path({name, "_registers.hex"});
    require_file(path);
    $readmemh(path, case_registers);
    for (int i = 0; i < CASE_SPOKES * SPOKE_WORDS; i++)
      case_spokes[i] = '1;
    path = case_path({name, "_spokes.hex"});
    require_file(path);
    $readmemh(path, case_spokes);
    for (int i = 0; i < 1024; i++)
      case_steps[i] = '0;
    path = case_path({name, "_steps.hex"});
    require_file(path);
    $readmemh(path, case_steps);
    for (int i = 0; i < IMAGE_PIXELS; i++)
      case_checks[i] = '1;
    path = case_path({name, "_checks.hex"});
    require_file(path);
    $readmemh(path, case_checks);

    // A header word has its upper half clear, so all ones marks the end of the spokes.
    case_spoke_count = 0;
    while (case_spoke_count < CASE_SPOKES && case_spokes[case_spoke_count * SPOKE_WORDS] !== '1)
      case_spoke_count = case_spoke_count + 1;
    need_no_spokes();
    for (int n = 0; n < case_spoke_count; n++)
      spoke_needed[octant_spoke(case_spokes[n * SPOKE_WORDS][11:0])] = 1'b1;
    case_next_spoke = 0;
  endtask

  task automatic take_case_spoke(input int number);
    for (int i = 0; i < SPOKE_WORDS; i++)
      spoke_words[i] = case_spokes[number * SPOKE_WORDS + i];
  endtask

  task automatic write_case_registers();
    for (int k = 0; k < 15; k++) begin
      apb_write_check(THRESHOLD + 12'(4 * k), {23'b0, case_registers[k]});
      threshold_model[k] = case_registers[k][7:0];
    end
    for (int a = 0; a < 16; a++)
      apb_write_check(DECAY_FACTOR + 12'(4 * a), {23'b0, case_registers[15 + a]});
  endtask

  // IMAGE steps compare the whole frame at every checkpoint that lists no pixel and, if asked, at the last checkpoint
  // of the case. The others compare the rows that hold a listed pixel now or at the previous checkpoint, which keeps
  // the decay and revolution cases within the bench's time. Before each IMAGE step the raster output is parked four rows ahead of
  // the first row to compare (64 words of each side, more than its stale words).
  localparam int CASE_IMAGES = 64;
  localparam int PARK_ROWS = 4;

  bit image_rows [CASE_IMAGES][256];
  int image_park_row [CASE_IMAGES];
  int image_steps = 0;
  int image_steps_done = 0;

  task automatic plan_images(input bit whole_last);
    bit listed_before [256];
    bit listed_now [256];
    int listed;
    int checkpoint;
    bit whole;
    image_steps = 0;
    for (int i = 0; i < 1024 && int'(case_steps[i][39:32]) != STEP_END; i++) begin
      if (int'(case_steps[i][39:32]) == STEP_IMAGE)
        image_steps = image_steps + 1;
    end
    if (image_steps > CASE_IMAGES)
      fail($sformatf("the case has %0d IMAGE steps, more than %0d", image_steps, CASE_IMAGES));
    for (int row = 0; row < 256; row++)
      listed_before[row] = 1'b0;
    image_steps_done = 0;
    for (int i = 0; i < 1024 && int'(case_steps[i][39:32]) != STEP_END; i++) begin
      if (int'(case_steps[i][39:32]) != STEP_IMAGE)
        continue;
      checkpoint = int'(case_steps[i][7:0]);
      listed = 0;
      for (int row = 0; row < 256; row++)
        listed_now[row] = 1'b0;
      for (int k = 0; k < IMAGE_PIXELS && case_checks[k] !== '1; k++) begin
        if (int'(case_checks[k][31:24]) == checkpoint) begin
          listed_now[case_checks[k][15:8]] = 1'b1;
          listed = listed + 1;
        end
      end
      whole = listed == 0 || whole_last && image_steps_done == image_steps - 1;
      image_park_row[image_steps_done] = -1;
      for (int row = 0; row < 256; row++) begin
        image_rows[image_steps_done][row] = whole || listed_now[row] || listed_before[row];
        if (image_rows[image_steps_done][row] && image_park_row[image_steps_done] < 0)
          image_park_row[image_steps_done] = (row + 256 - PARK_ROWS) % 256;
        listed_before[row] = listed_now[row];
      end
      image_steps_done = image_steps_done + 1;
    end
    image_steps_done = 0;
  endtask

  task automatic park_for_next_image();
    if (image_steps_done < image_steps) begin
      park_index = image_park_row[image_steps_done] * ROW_BEATS;
      raster_mode = RASTER_PARKED;
    end
    else
      raster_mode = RASTER_FREE;
  endtask

  task automatic frame_from_checks(input int checkpoint);
    int x;
    int y;
    frame_zero();
    for (int i = 0; i < IMAGE_PIXELS; i++) begin
      if (case_checks[i] === '1)
        break;
      if (int'(case_checks[i][31:24]) == checkpoint) begin
        x = int'(case_checks[i][23:16]);
        y = int'(case_checks[i][15:8]);
        frame_expected[y * ROW_BEATS + x / 8][4 * (x % 8) +: 4] = case_checks[i][3:0];
      end
    end
  endtask

  // SWEEP SCHEDULE
  // A case with PASS steps holds SWEEP_INTERVAL at its largest value, so no interval ends on its own. A PASS step ends
  // the running interval by writing the minimum, which starts one full pass at once because the count is already past
  // it, and writes the hold value back long before the new interval could end. The case's factors therefore stay
  // set throughout, and a clear-only pass at an advance that aged pixels would show in the image. The count must first
  // pass the minimum, so PASS steps lie at least one minimum interval apart, as the design allows no closer.
  localparam logic [31:0] HOLD_INTERVAL = 32'hffff_ffff;
  localparam longint PASS_CYCLES = 800;

  bit passes_controlled = 1'b0;
  longint interval_start = 0;

  task automatic plan_passes();
    passes_controlled = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      if (int'(case_steps[i][39:32]) == STEP_END)
        break;
      if (int'(case_steps[i][39:32]) == STEP_PASS)
        passes_controlled = 1'b1;
    end
  endtask

  task automatic run_pass(input bit at_once);
    while (cycle < interval_start + MIN_SWEEP_INTERVAL + 50)
      @(posedge clk);
    apb_write_check(SWEEP_INTERVAL, MIN_SWEEP_INTERVAL);
    interval_start = cycle;
    apb_write_check(SWEEP_INTERVAL, HOLD_INTERVAL);
    if (!at_once)
      wait_cycles(PASS_CYCLES);
  endtask

  // REVOLUTION COUNT
  // The bench follows the revolution rule only to know whether a header requests a clear-only pass to wait for.
  bit count_loaded = 1'b0;
  logic [15:0] saved_count = '0;

  function automatic bit header_advances(input logic [15:0] count);
    bit advances;
    advances = count_loaded && count != saved_count && count != saved_count - 16'd1;
    if (!count_loaded || advances)
      saved_count = count;
    count_loaded = 1'b1;
    return advances;
  endfunction

  // CASE START
  // Every case starts from a core reset at the minimum length.
  task automatic start_case(input string what);
    count_loaded = 1'b0;
    core_reset(minimum_reset_ns());
    wait_apb_served();
    wait_init_done(what);
    apb_write_check(SWEEP_INTERVAL, passes_controlled ? HOLD_INTERVAL : 32'h0);
    interval_start = cycle;
    write_case_registers();
    apb_write_check(CTRL, 32'h1);
  endtask

  // CASE PLAYER
  // A SPOKE or PASS step with bit 0 of its argument set goes on to the next step at once, so that the next spoke
  // arrives while this walk or pass still runs.
  task automatic run_case(input string name, input bit whole_last);
    int kind;
    logic [31:0] argument;
    logic [31:0] value;
    string what;
    bit dropped;
    bit advances;

    plan_passes();
    plan_images(whole_last);
    $display("case %s at clk cycle %0d: %0d spokes, %s", name, cycle, case_spoke_count,
             passes_controlled ? "passes started by the bench" : "free-running sweep");
    clear_model();
    updates_model = 0;
    park_for_next_image();
    start_case({name, " start"});

    for (int i = 0; i < 1024; i++) begin
      kind = int'(case_steps[i][39:32]);
      argument = case_steps[i][31:0];
      what = $sformatf("case %s step %0d", name, i);
      if (kind == STEP_END)
        break;
      case (kind)
        STEP_SPOKE: begin
          if (case_next_spoke >= case_spoke_count)
            fail({what, ": no spoke left in the case file"});
          take_case_spoke(case_next_spoke);
          case_next_spoke = case_next_spoke + 1;
          advances = header_advances(spoke_words[0][31:16]);
          if (!passes_controlled)
            predict_spoke();
          send_spoke_words(dropped);
          if (dropped)
            fail({what, ": spoke dropped"});
          if (passes_controlled && !argument[0]) begin
            wait_idle(what);
            wait_cycles(advances ? 800 : 200);
          end
        end
        STEP_PASS:
          run_pass(argument[0]);
        STEP_RESET: begin
          start_case(what);
        end
        STEP_IMAGE: begin
          wait_idle(what);
          wait_cycles(200);
          frame_from_checks(int'(argument[7:0]));
          if (!passes_controlled)
            check_prediction($sformatf("%s checkpoint %0d", name, argument[7:0]));
          for (int row = 0; row < 256; row++)
            compare_row[row] = image_rows[image_steps_done][row];
          raster_mode = RASTER_FREE;
          check_rows($sformatf("%s checkpoint %0d", name, argument[7:0]), 30000);
          image_steps_done = image_steps_done + 1;
          park_for_next_image();
        end
        STEP_REVOLUTION: begin
          if (!passes_controlled)
            wait_idle(what);
          apb_read_check(REVOLUTION, value);
          if (value !== argument)
            fail($sformatf("%s: REVOLUTION reads %08h, expected %08h", what, value, argument));
        end
        default:
          fail($sformatf("%s: unknown step kind %02h", what, kind));
      endcase
    end
    $display("case %s passed at clk cycle %0d", name, cycle);
  endtask

  task automatic prepare_case(input string name, input string table_name);
    read_case(name);
    core_reset(minimum_reset_ns());
    wait_apb_served();
    wait_init_done({name, " table load"});
    load_table(table_name, 1'b0);
  endtask
