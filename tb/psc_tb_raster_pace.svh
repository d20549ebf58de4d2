  // RASTER PACING
  // With tready held high the output gives one beat a cycle, except within 15 cycles of an update or pass-step grant
  // in any bank. The pins do not show grants, so the check counts the writes of the bank macros' models instead. An
  // operation granted in cycle k writes in k + 6, and a younger update to its word, granted at most four cycles later,
  // can make that write in its place. A cycle without a beat is therefore allowed when a bank writes from
  // PACE_BEFORE cycles before it to PACE_AFTER cycles after it, each one cycle wider for the sampling of the writes,
  // and it is judged PACE_AFTER cycles late.
  localparam int GRANT_WINDOW = 15;
  localparam int GRANT_TO_WRITE = 6;
  localparam int WRITE_TAKEOVER = 4;
  localparam int PACE_BEFORE = GRANT_WINDOW - GRANT_TO_WRITE + 1;
  localparam int PACE_AFTER = GRANT_TO_WRITE + WRITE_TAKEOVER + 1;
  localparam int PACE_SPAN = PACE_BEFORE + PACE_AFTER;

  bit [PACE_SPAN:0] write_history = '0;
  bit [PACE_AFTER:0] gap_history = '0;
  bit [PACE_AFTER:0][31:0] gap_index = '0;
  longint writes_seen = 0;
  bit pace_armed = 1'b0;
  bit bist_pause = 1'b0;

  // BIST pauses the output from an accepted START until software reads BIST_DONE.
  always @(posedge pclk) begin
    if (apb_sel && apb_enable && apb_ready === 1'b1 && apb_slverr === 1'b0) begin
      if (apb_write && apb_addr == BIST_CTRL && apb_wdata[0])
        bist_pause = 1'b1;
      if (!apb_write && apb_addr == STATUS && apb_rdata[STATUS_BIST_DONE])
        bist_pause = 1'b0;
    end
  end

  // The check holds from a taken beat while tready stays high, outside the core reset and BIST.
  always @(posedge clk) begin
    write_history = {write_history[PACE_SPAN - 1:0], psc_tb_sram::bank_writes != writes_seen};
    writes_seen = psc_tb_sram::bank_writes;
    gap_history = {gap_history[PACE_AFTER - 1:0], pace_armed && raster_ready && !raster_valid};
    gap_index = {gap_index[PACE_AFTER - 1:0], 32'(raster_index)};
    if (!rst_n)
      bist_pause = 1'b0;
    if (!rst_n || bist_pause || !raster_ready)
      pace_armed = 1'b0;
    else if (raster_valid)
      pace_armed = 1'b1;

    assert (!gap_history[PACE_AFTER] || write_history != '0)
      else fail($sformatf("a cycle without a raster beat before beat %0d, with tready high and no bank write near it",
                          gap_index[PACE_AFTER]));
  end
