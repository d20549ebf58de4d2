  // BIST OVER FAULTY MACROS
  // The run's fault plusargs stay off until the run's own checks are done, and then come on for one more BIST. It
  // must flag exactly the macros that hold a fault, leave every other bit at 0 and set STATUS.BIST_FAIL.
  localparam string QUADRANT_NAMES [4] = '{"nw", "ne", "sw", "se"};

  initial psc_tb_sram::faults_on = 1'b0;

  task automatic expected_bist_fails(output logic [31:0] banks, output logic [31:0] top);
    psc_tb_sram::fault_t fault;
    bit known;
    banks = '0;
    top = '0;
    for (int n = 1; n <= psc_tb_sram::MOST_FAULTS; n++) begin
      if (psc_tb_sram::read_fault(n, fault)) begin
        known = 1'b0;
        for (int q = 0; q < 4; q++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (fault.scope == $sformatf("u_quad_%s.g_bank[%0d]", QUADRANT_NAMES[q], b)) begin
              banks[BANKS * q + b] = 1'b1;
              known = 1'b1;
            end
          end
        end
        for (int m = 0; m < 4; m++) begin
          if (fault.scope == $sformatf("u_table_walker.g_table[%0d]", m)) begin
            top[m] = 1'b1;
            known = 1'b1;
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (fault.scope == $sformatf("u_spoke_intake.g_buffer[%0d]", lane)) begin
            top[4 + lane] = 1'b1;
            known = 1'b1;
          end
        end
        if (!known)
          fail($sformatf("sram_fault%0d names %s, which is no bank, table macro or spoke buffer", n, fault.scope));
        if (psc_tb_sram::faults_placed[n] != 1)
          fail($sformatf("sram_fault%0d was taken by %0d macros", n, psc_tb_sram::faults_placed[n]));
      end
    end
  endtask

  task automatic run_bist_faults();
    logic [31:0] banks_expected;
    logic [31:0] top_expected;
    logic [31:0] status;
    longint start;
    expected_bist_fails(banks_expected, top_expected);
    if (banks_expected == '0 && top_expected == '0)
      return;

    apb_write_check(CTRL, 32'h0);
    wait_idle("before BIST over faulty macros");
    psc_tb_sram::faults_on = 1'b1;
    apb_write_check(BIST_CTRL, 32'h1);
    start = cycle;
    do begin
      apb_read_check(STATUS, status);
      if (cycle - start > 30000)
        fail("BIST_DONE not within 30,000 clk cycles of START");
    end while (!status[STATUS_BIST_DONE]);
    $display("BIST over faulty macros done after %0d clk cycles, expecting BIST_FAIL_BANKS %08h and BIST_FAIL_TOP %02h",
             cycle - start, banks_expected, top_expected);
    if (status[4:0] !== 5'b11011)
      fail($sformatf("STATUS %02h after BIST over faulty macros, expected INIT_DONE, IDLE, BIST_DONE and BIST_FAIL",
                     status[4:0]));
    apb_expect(BIST_FAIL_BANKS, '1, banks_expected, "BIST over faulty macros");
    apb_expect(BIST_FAIL_TOP, '1, top_expected, "BIST over faulty macros");
  endtask
