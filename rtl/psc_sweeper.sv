// Decay sweep control: pass start, word counters of every bank, the factor table and sweep_busy.
module psc_sweeper
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   start,
  input  logic                                   clear,
  input  logic [3:0]                             cur_rev,
  input  logic                                   cfg_valid,
  input  logic [3:0]                             cfg_addr,
  input  logic [8:0]                             cfg_data,
  output logic [BANKS-1:0]                       request,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] address,
  input  logic [BANKS-1:0]                       grant,
  output logic [3:0]                             pass_rev,
  output logic [14:1][8:0]                       factor,
  output logic                                   busy
);

  logic [14:1][8:0] age_factor;
  logic running;
  logic pass_clear;
  logic active;
  logic finished;
  logic [BANKS-1:0] bank_done;

  // FACTOR TABLE
  // Ages 0 and 15 have fixed rules, so only ages 1 to 14 hold a factor.
  always_ff @(posedge clk) begin
    for (int a = 1; a <= 14; a++) begin
      if (!reset_n) begin
        age_factor[a] <= 9'(FACTOR_ONE);
      end else if (cfg_valid && cfg_addr == 4'(a)) begin
        age_factor[a] <= cfg_data;
      end
    end
  end

  // A clear-only pass keeps every level below age 15
  always_comb begin
    for (int a = 1; a <= 14; a++) begin
      factor[a] = pass_clear ? 9'(FACTOR_ONE) : age_factor[a];
    end
  end

  // PASS
  // A bank can grant sweeps back to back, so each counter steps on its grant and a bank's request falls in
  // the cycle after its last grant. The pass closes a cycle later, when every bank is done.
  logic [BANKS-1:0] grant_q;
  logic granted;
  logic restart;
  logic [BANKS-1:0] last_grant;
  logic finishing;

  assign granted = |grant_q;
  assign request = running ? ~bank_done : '0;

  // A start that arrives before the pass has issued its first read replaces that pass, and the
  // two merge into a full pass unless both are clear-only. This happens only while the banks are
  // held for initialization or BIST.
  assign restart = start && !active && !granted;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      last_grant[b] = grant[b] && address[b] == '1;
    end
  end

  assign finishing = running && &bank_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass_clear <= 1'b0;
      pass_rev <= '0;
      bank_done <= '0;
      address <= '0;
      grant_q <= '0;
      active <= 1'b0;
      finished <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (restart) begin
        running <= 1'b1;
        pass_rev <= cur_rev;
        pass_clear <= clear && (!running || pass_clear);
      end else if (finishing) begin
        running <= 1'b0;
      end
      grant_q <= grant;
      for (int b = 0; b < BANKS; b++) begin
        if (grant[b]) begin
          address[b] <= address[b] + 1'b1;
        end
      end
      bank_done <= finishing ? '0 : (bank_done | last_grant);
      finished <= finishing;

      // SWEEP BUSY
      // The port is high from the cycle after the first read of the pass through the second cycle
      // after its last read, which is the read span plus one cycle.
      active <= (active || granted) && !finished;
      busy <= granted || active;
    end
  end

endmodule
