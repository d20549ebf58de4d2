  // CASE FILES
  function automatic string case_path(input string name);
    return {"tests/cases/", name};
  endfunction

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail({"missing case file ", path});
    $fclose(descriptor);
  endtask

  // TABLE
  logic [38:0] table_shadow [TABLE_WORDS];
  bit table_known [TABLE_WORDS];
  logic [63:0] load_list [TABLE_WORDS + 1];
  bit spoke_needed [INDEX_WORDS];
  bit entry_needed [TABLE_WORDS];

  task automatic forget_table();
    for (int i = 0; i < TABLE_WORDS; i++)
      table_known[i] = 1'b0;
  endtask

  task automatic need_no_spokes();
    for (int s = 0; s < INDEX_WORDS; s++)
      spoke_needed[s] = 1'b0;
  endtask

  function automatic int octant_spoke(input logic [11:0] azimuth);
    return azimuth[9] ? 511 - int'(azimuth[8:0]) : int'(azimuth[8:0]);
  endfunction

  task automatic write_table_word(input int address, input logic [38:0] word, inout int next_address);
    if (address != next_address)
      apb_write_check(TABLE_ADDR, address);
    apb_write_check(TABLE_DATA_LO, word[31:0]);
    apb_write_check(TABLE_DATA_HI, {25'b0, word[38:32]});
    table_shadow[address] = word;
    table_known[address] = 1'b1;
    next_address = (address + 1) % TABLE_WORDS;
  endtask

  // Loads the words of NAME_load.hex that the spokes marked in spoke_needed walk, or all of them. A segment limit
  // above zero shortens every loaded segment to that many entries.
  task automatic load_table(input string name, input bit every_word, input int segment_limit = 0);
    string path;
    int next_address;
    int address;
    int first;
    int count;
    int written;
    logic [38:0] word;
    path = case_path({name, "_load.hex"});
    require_file(path);
    for (int i = 0; i <= TABLE_WORDS; i++)
      load_list[i] = '1;
    $readmemh(path, load_list);
    for (int i = 0; i < TABLE_WORDS; i++)
      entry_needed[i] = 1'b0;
    next_address = -1;
    written = 0;
    for (int i = 0; i <= TABLE_WORDS; i++) begin
      if (load_list[i] === '1)
        break;
      address = int'(load_list[i][60:48]);
      word = load_list[i][38:0];
      if (address < INDEX_WORDS) begin
        if (!every_word && !spoke_needed[address])
          continue;
        first = int'(word[12:0]);
        count = int'(word[25:13]);
        if (segment_limit > 0 && count > segment_limit) begin
          count = segment_limit;
          word[25:13] = 13'(count);
        end
        for (int e = first; e < first + count && e < TABLE_WORDS; e++)
          entry_needed[e] = 1'b1;
      end
      else if (!every_word && !entry_needed[address])
        continue;
      write_table_word(address, word, next_address);
      written = written + 1;
    end
    for (int s = 0; s < INDEX_WORDS; s++) begin
      if (spoke_needed[s] && !table_known[s])
        fail($sformatf("%s_load.hex has no index word for spoke %0d", name, s));
    end
    $display("table %s: %0d words loaded over APB", name, written);
  endtask

  // IMAGE PREDICTION
  bit [3:0] level_model [IMAGE_PIXELS];
  bit [7:0] threshold_model [15];
  longint updates_model = 0;

  task automatic clear_model();
    for (int i = 0; i < IMAGE_PIXELS; i++)
      level_model[i] = 4'd0;
  endtask

  task automatic reset_thresholds_model();
    for (int k = 0; k < 15; k++)
      threshold_model[k] = 8'(16 * (k + 1));
  endtask

  function automatic int quantize(input logic [7:0] amplitude);
    int level;
    level = 0;
    for (int k = 0; k < 15; k++) begin
      if (threshold_model[k] <= amplitude)
        level = level + 1;
    end
    return level;
  endfunction

  function automatic int pixel_of(input int octant, input int u, input int v);
    int x;
    int y;
    case (octant)
      0: begin x = 128 + u; y = 127 - v; end
      1: begin x = 128 + v; y = 127 - u; end
      2: begin x = 128 + v; y = 128 + u; end
      3: begin x = 128 + u; y = 128 + v; end
      4: begin x = 127 - u; y = 128 + v; end
      5: begin x = 127 - v; y = 128 + u; end
      6: begin x = 127 - v; y = 127 - u; end
      default: begin x = 127 - u; y = 127 - v; end
    endcase
    return y * 256 + x;
  endfunction

  // Applies the spoke in spoke_words to the predicted image with max-hold, from the table as loaded.
  task automatic predict_spoke();
    logic [11:0] azimuth;
    logic [38:0] index;
    logic [38:0] entry;
    int octant;
    int spoke;
    int first;
    int count;
    int range_cell;
    int level;
    int pixel;
    azimuth = spoke_words[0][11:0];
    octant = int'(azimuth[11:9]);
    spoke = octant_spoke(azimuth);
    if (!table_known[spoke])
      fail($sformatf("prediction needs index word %0d, which was not loaded", spoke));
    index = table_shadow[spoke];
    first = int'(index[12:0]);
    count = int'(index[25:13]);
    for (int e = first; e < first + count; e++) begin
      if (!table_known[e])
        fail($sformatf("prediction needs table word %0d, which was not loaded", e));
      entry = table_shadow[e];
      range_cell = int'(entry[32:23]);
      level = quantize(spoke_words[1 + range_cell / 8][8 * (range_cell % 8) +: 8]);
      pixel = pixel_of(octant, int'(entry[15:9]), int'(entry[22:16]));
      if (level > int'(level_model[pixel]))
        level_model[pixel] = 4'(level);
    end
    updates_model = updates_model + count;
  endtask

  // EXPECTED FRAMES
  task automatic frame_from_model();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      for (int k = 0; k < 8; k++)
        frame_expected[beat][4 * k +: 4] = level_model[(beat / ROW_BEATS) * 256 + (beat % ROW_BEATS) * 8 + k];
    end
  endtask

  task automatic frame_zero();
    for (int beat = 0; beat < FRAME_BEATS; beat++)
      frame_expected[beat] = '0;
  endtask

  task automatic frame_from_file(input string name);
    string path;
    path = case_path(name);
    require_file(path);
    frame_zero();
    $readmemh(path, frame_expected);
  endtask

  // Holds the bench's own prediction against the expected frame, to catch a misreading on either side.
  task automatic check_prediction(input string name);
    int differences;
    logic [31:0] predicted;
    differences = 0;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      for (int k = 0; k < 8; k++)
        predicted[4 * k +: 4] = level_model[(beat / ROW_BEATS) * 256 + (beat % ROW_BEATS) * 8 + k];
      if (predicted !== frame_expected[beat]) begin
        differences = differences + 1;
        if (differences <= 8)
          $display("prediction for %s: %s", name, describe_beat(beat, predicted, frame_expected[beat]));
      end
    end
    if (differences != 0)
      fail($sformatf("the bench's prediction differs from the expected frame of %s in %0d beats", name, differences));
  endtask

  // Compares the rows marked in compare_row once each, from words read after this call.
  task automatic check_rows(input string name, input longint limit);
    longint start;
    longint beats_before;
    beats_before = raster_beats;
    compare_name = name;
    compare_count = 0;
    compare_wanted = 0;
    compare_errors = 0;
    compare_finished = 1'b0;
    for (int row = 0; row < 256; row++)
      compare_wanted = compare_wanted + (compare_row[row] ? ROW_BEATS : 0);
    for (int side = 0; side < 2; side++)
      compare_side_words[side] = 0;
    for (int i = 0; i < FRAME_BEATS; i++)
      compare_covered[i] = 1'b0;
    compare_armed = 1'b1;
    start = cycle;
    while (!compare_finished) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("frame compare %s: %0d of %0d beats within %0d clk cycles", name, compare_count,
                       compare_wanted, limit));
    end
    if (compare_errors != 0)
      fail($sformatf("frame compare %s: %0d beats differ", name, compare_errors));
    $display("frame compare %s passed at clk cycle %0d (%0d rows, %0d beats in %0d cycles)", name, cycle,
             compare_wanted / ROW_BEATS, raster_beats - beats_before, cycle - start);
  endtask

  task automatic check_frame(input string name, input longint limit);
    for (int row = 0; row < 256; row++)
      compare_row[row] = 1'b1;
    check_rows(name, limit);
  endtask
