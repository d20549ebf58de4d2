  // BIST OVER A FAULTY BANK
  // The run's fault plusargs place faults in bank macros, where they act from the start. BIST must flag exactly
  // those banks. With the faults held off, a second BIST must clear the flags and leave a sound quadrant.
  function automatic logic [BANKS-1:0] faulty_banks();
    psc_tb_sram::fault_t fault;
    logic [BANKS-1:0] banks;
    bit known;
    banks = '0;
    for (int n = 1; n <= psc_tb_sram::MOST_FAULTS; n++) begin
      if (psc_tb_sram::read_fault(n, fault)) begin
        known = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (fault.scope == $sformatf("g_bank[%0d]", b)) begin
            banks[b] = 1'b1;
            known = 1'b1;
          end
        end
        if (!known)
          fail($sformatf("sram_fault%0d names %s, which is no bank", n, fault.scope));
        if (psc_tb_sram::faults_placed[n] != 1)
          fail($sformatf("sram_fault%0d was taken by %0d macros", n, psc_tb_sram::faults_placed[n]));
      end
    end
    return banks;
  endfunction

  task automatic run_bist_fault();
    reset_partition(RESET_CYCLES);
    raster_mode = 2;
    burst(300);
    wait_quiet();
    bist_fail_planned = faulty_banks();
    if (bist_fail_planned == '0)
      fail("the run places no fault in a bank");
    run_bist(0);
    if (bist_fail !== bist_fail_planned)
      fail($sformatf("bist_fail %b after BIST over faulty banks, expected %b", bist_fail, bist_fail_planned));
    $display("bist_fail %b after BIST over faulty banks", bist_fail);

    psc_tb_sram::faults_on = 1'b0;
    bist_fail_planned = '0;
    run_bist(0);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail %b after BIST with the faults held off", bist_fail));
    burst(300);
    check_image("image after BIST with the faults held off");
  endtask
