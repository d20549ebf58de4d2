// Sweep pass requests, interval timer, overrun count and per-quadrant pass spans.
module psc_sweep_control
  import psc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [31:0]      interval,
  input  logic             clear_request,
  input  logic [3:0]       sweep_busy,
  output logic             sweep_start,
  output logic             sweep_clear,
  output logic             clear_done,
  output logic [15:0]      overruns,
  output logic [3:0][15:0] pass_cycles
);

  logic reset;

  assign reset = !rst_n;

  // INTERVAL TIMER
  logic [31:0] interval_last;
  logic [31:0] timer;
  logic        interval_end;

  always_ff @(posedge clk) begin
    interval_last <= (interval < 32'(MIN_SWEEP_INTERVAL)) ? 32'(MIN_SWEEP_INTERVAL - 1) : interval - 32'd1;
  end

  assign interval_end = !hold & (timer >= interval_last);

  always_ff @(posedge clk) begin
    if (reset | hold | interval_end) begin
      timer <= '0;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  // PASS TRACKING
  // A pass is open from its start until its quadrant's busy has been seen high and then low, so the
  // round trip to the partitions needs no fixed guard.
  logic [3:0] pass_open;
  logic [3:0] busy_seen;
  logic       running;
  logic       running_full;

  assign running = pass_open != 4'b0000;

  // PENDING PASSES
  logic full_pending;
  logic clear_pending;
  logic clear_serving;
  logic launch;

  assign launch = !running & !hold & (full_pending | clear_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_open <= '0;
      busy_seen <= '0;
      running_full <= 1'b0;
      full_pending <= 1'b0;
      clear_pending <= 1'b0;
      sweep_start <= 1'b0;
      sweep_clear <= 1'b0;
      clear_serving <= 1'b0;
      clear_done <= 1'b0;
      overruns <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (launch) begin
          pass_open[q] <= 1'b1;
          busy_seen[q] <= 1'b0;
        end else begin
          pass_open[q] <= pass_open[q] & !(busy_seen[q] & !sweep_busy[q]);
          busy_seen[q] <= busy_seen[q] | sweep_busy[q];
        end
      end
      if (launch) begin
        running_full <= full_pending;
      end
      full_pending <= full_pending & !launch | interval_end;
      clear_pending <= clear_pending & !launch | clear_request;
      sweep_start <= launch;
      sweep_clear <= !full_pending;
      // A pass of either kind that starts with a clear request pending serves it. The intake may advance
      // cur_rev again only after that pass has closed in every quadrant. The banks keep each pixel stamped
      // up to the present cur_rev, so an earlier advance would save the age-15 pixels not yet swept.
      if (launch) begin
        clear_serving <= clear_pending;
      end else if (!running) begin
        clear_serving <= 1'b0;
      end
      clear_done <= clear_serving & !running;
      if (interval_end & (full_pending | running & running_full) & (overruns != 16'hffff)) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // PASS SPANS
  logic [3:0]       busy_previous;
  logic [3:0][15:0] span;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_previous <= '0;
      span <= '0;
      pass_cycles <= '0;
    end else begin
      busy_previous <= sweep_busy;
      for (int q = 0; q < 4; q++) begin
        if (sweep_busy[q] & !busy_previous[q]) begin
          span[q] <= 16'd1;
        end else if (sweep_busy[q] & (span[q] != 16'hffff)) begin
          span[q] <= span[q] + 16'd1;
        end
        if (!sweep_busy[q] & busy_previous[q]) begin
          pass_cycles[q] <= span[q];
        end
      end
    end
  end

endmodule
