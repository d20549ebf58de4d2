  // WAITS
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // APB TRANSFER
  // A transfer is driven on the falling pclk edge and its end is sampled on the rising edge. The next transfer may
  // follow with its setup phase at once, else the bus goes idle on the next falling edge. The master drops the
  // transfer when presetn falls, as an AMBA master does in its own reset. An immediate transfer drives its setup phase
  // at once, so that the next rising edge samples it.
  localparam int APB_WAIT_LIMIT = 8;
  longint apb_done_time = 0;
  bit apb_abort_on_reset = 1'b1;
  bit apb_open = 1'b0;

  always @(negedge pclk) begin
    if (apb_open) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_open = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit immediate = 1'b0);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    waited = 0;
    if (!immediate)
      @(negedge pclk);
    apb_open = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    if (!presetn && apb_abort_on_reset) begin
      aborted = 1'b1;
    end
    else begin
      @(negedge pclk);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn && apb_abort_on_reset) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready === 1'b1) begin
          read_data = apb_rdata;
          error = apb_slverr;
          break;
        end
        waited = waited + 1;
        if (waited > APB_WAIT_LIMIT)
          fail($sformatf("apb_ready not within %0d pclk cycles of the access phase (address %03h)", APB_WAIT_LIMIT,
                         address));
      end
    end
    apb_done_time = cycle;
    if (aborted) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    else
      apb_open = 1'b1;
  endtask

  // An access takes at most a setup and an idle pclk cycle around an access phase of 8 pclk periods plus 6 clk
  // periods.
  function automatic longint apb_access_cycles();
    return 6 + longint'($ceil(10.0 * pclk_period / clk_period));
  endfunction

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (error || aborted)
      fail($sformatf("APB write of %08h to %03h refused", data, address));
  endtask

  task automatic apb_read_check(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("APB read of %03h refused", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read_check(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (!error)
      fail($sformatf("%s: APB write to %03h was not refused with apb_slverr", what, address));
  endtask

  // STATUS POLLING
  task automatic wait_status(input int bit_index, input bit level, input longint limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      apb_read_check(STATUS, status);
      if (status[bit_index] == level)
        break;
      if (cycle - start > limit)
        fail($sformatf("%s: STATUS bit %0d not %0b within %0d clk cycles", what, bit_index, level, limit));
    end
  endtask

  // STATUS.INIT_DONE rises within 1,000 clk cycles of the release of rst_n.
  localparam int INIT_DONE_LIMIT = 1000;

  task automatic wait_init_done(input string what);
    wait_status(STATUS_INIT_DONE, 1'b1, INIT_DONE_LIMIT + 200, what);
  endtask

  task automatic wait_idle(input string what);
    wait_status(STATUS_IDLE, 1'b1, 60000, what);
  endtask

  // RESETS
  // The minimum length is four pclk periods of 10 ns, 45 clk cycles, with both clocks running.
  function automatic real minimum_reset_ns();
    real length;
    length = 40.0;
    if (45.0 * clk_period > length)
      length = 45.0 * clk_period;
    return length + 0.01;
  endfunction

  realtime reset_released_at = 0;

  task automatic core_reset(input real length_ns);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    reset_released_at = $realtime;
  endtask

  task automatic apb_reset(input real length_ns);
    #(pclk_period / 4.0);
    presetn = 1'b0;
    if (apb_abort_on_reset) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    #(length_ns);
    presetn = 1'b1;
    reset_released_at = $realtime;
  endtask

  // An access that begins eight pclk periods after the later release of either reset is served.
  task automatic wait_apb_served();
    wait_pclk(8);
  endtask

  // SPOKE DRIVER
  logic [63:0] spoke_words [SPOKE_WORDS];

  task automatic send_stray_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      spoke_valid = 1'b1;
      spoke_data = {$urandom, $urandom};
      spoke_user = 1'b0;
      spoke_last = beat == count - 1;
      do
        @(posedge clk);
      while (spoke_ready !== 1'b1);
    end
    @(negedge clk);
    spoke_valid = 1'b0;
    spoke_last = 1'b0;
  endtask

  // Sends the header and the first data beats of spoke_words, with tlast on the last of them if asked.
  task automatic send_cut_spoke(input int data_beats, input bit last);
    for (int beat = 0; beat <= data_beats; beat++) begin
      @(negedge clk);
      spoke_valid = 1'b1;
      spoke_data = spoke_words[beat];
      spoke_user = beat == 0;
      spoke_last = last && beat == data_beats;
      do
        @(posedge clk);
      while (spoke_ready !== 1'b1);
    end
    @(negedge clk);
    spoke_valid = 1'b0;
    spoke_user = 1'b0;
    spoke_last = 1'b0;
  endtask

  task automatic send_spoke_words(output bit dropped);
    dropped = 1'b0;
    for (int beat = 0; beat < SPOKE_WORDS; beat++) begin
      @(negedge clk);
      spoke_valid = 1'b1;
      spoke_data = spoke_words[beat];
      spoke_user = beat == 0;
      spoke_last = beat == SPOKE_WORDS - 1;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          dropped = 1'b1;
          break;
        end
        if (spoke_ready === 1'b1)
          break;
      end
      if (dropped)
        break;
    end
    @(negedge clk);
    spoke_valid = 1'b0;
    spoke_user = 1'b0;
    spoke_last = 1'b0;
  endtask
