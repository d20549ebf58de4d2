// APB bridge from pclk to the core register file with a toggle handshake.
module psc_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  // RESET CROSSINGS
  // Each reset is passed to the other domain and back again. A side stays blocked until the echo of its
  // own reset has returned, so the far side has cleared its toggle before either side runs again.
  logic core_reset_n_on_pclk;
  logic apb_reset_n_on_clk;
  logic core_reset_echo_n;
  logic apb_reset_echo_n;

  psc_sync u_core_reset_to_pclk (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_on_pclk)
  );

  psc_sync u_apb_reset_to_clk (
    .clk      (clk),
    .data_in  (apb_reset_n),
    .data_out (apb_reset_n_on_clk)
  );

  psc_sync u_core_reset_echo (
    .clk      (clk),
    .data_in  (core_reset_n_on_pclk),
    .data_out (core_reset_echo_n)
  );

  psc_sync u_apb_reset_echo (
    .clk      (pclk),
    .data_in  (apb_reset_n_on_clk),
    .data_out (apb_reset_echo_n)
  );

  // PCLK SIDE
  logic        response_error_held;
  logic [31:0] response_read_data_held;
  logic        apb_block;
  logic        request_toggle;
  logic        acknowledge_on_pclk;
  logic        waiting;
  logic        start;
  logic        answered;

  assign apb_block = !apb_reset_n | !core_reset_n_on_pclk | !apb_reset_echo_n;
  assign start = apb_sel & !waiting & !apb_ready & !apb_block;
  assign answered = waiting & (acknowledge_on_pclk == request_toggle);

  always_ff @(posedge pclk) begin
    if (apb_block) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
    end else if (answered & apb_sel & apb_enable) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_write;
      request_address <= apb_addr;
      request_write_data <= apb_wdata;
    end
  end

  // Ready and the error are one-cycle pulses that need no reset, so an access during either reset
  // still completes, with an error.
  logic completing;

  assign completing = apb_sel & apb_enable & !apb_ready;

  always_ff @(posedge pclk) begin
    apb_ready <= completing & (apb_block | answered);
    apb_slverr <= completing & (apb_block | answered & response_error_held);
    if (completing & apb_block) begin
      apb_rdata <= '0;
    end else if (completing & answered) begin
      apb_rdata <= response_read_data_held;
    end
  end

  // CORE SIDE
  // The address, data and response words cross without synchronizers. Each is held still from before
  // its toggle changes until the other side has answered.
  logic        core_block;
  logic        request_on_clk;
  logic        acknowledge_toggle;

  assign core_block = !core_reset_n | !apb_reset_n_on_clk | !core_reset_echo_n;
  assign request = !core_block & (request_on_clk != acknowledge_toggle);

  psc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_on_clk)
  );

  always_ff @(posedge clk) begin
    if (core_block) begin
      acknowledge_toggle <= 1'b0;
    end else if (request) begin
      acknowledge_toggle <= request_on_clk;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      response_read_data_held <= response_read_data;
      response_error_held <= response_error;
    end
  end

  psc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_on_pclk)
  );

endmodule
