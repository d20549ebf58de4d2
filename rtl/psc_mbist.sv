// March C- self-test of identical single-port macros in parallel, one comparator per macro.
module psc_mbist #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int MACROS = 8,
  parameter int READ_LATENCY = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  output logic                             busy,
  output logic                             done,
  output logic [MACROS-1:0]                fail,
  output logic                             mem_enable,
  output logic                             mem_write,
  output logic [ADDRESS_BITS-1:0]          mem_address,
  output logic [DATA_BITS-1:0]             mem_write_data,
  input  logic [MACROS-1:0][DATA_BITS-1:0] read_data
);

  // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic running;
  logic [2:0] element;
  logic [ADDRESS_BITS-1:0] count;
  logic second;

  // CURRENT OPERATION
  logic single;
  logic op_write;
  logic op_value;
  logic op_expect;
  logic op_down;
  logic last_op;

  assign single = element == 3'd0 || element == LAST_ELEMENT;
  assign op_write = element == 3'd0 || (!single && second);
  assign op_value = element == 3'd1 || element == 3'd3;
  assign op_expect = element == 3'd2 || element == 3'd4;
  assign op_down = element == 3'd3 || element == 3'd4;
  assign last_op = element == LAST_ELEMENT && count == '1;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      count <= '0;
      second <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      count <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (single || second) begin
        count <= count + 1'b1;
        second <= 1'b0;
        if (count == '1) begin
          element <= element + 3'd1;
        end
      end else begin
        second <= 1'b1;
      end
      if (last_op) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= running;
      mem_write <= running && op_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= op_down ? ~count : count;
    mem_write_data <= {DATA_BITS{op_value}};
  end

  // COMPARE
  // The expected word follows each read through a delay line one longer than the read path,
  // because the operation leaves through the mem_* registers.
  logic [READ_LATENCY:0] check;
  logic [READ_LATENCY:0] expect_ones;
  logic read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
    end else begin
      check <= {check[READ_LATENCY-1:0], running && !op_write};
    end
  end

  always_ff @(posedge clk) begin
    expect_ones <= {expect_ones[READ_LATENCY-1:0], op_expect};
  end

  assign read_expect = expect_ones[READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (check[READ_LATENCY]) begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_data[m] != {DATA_BITS{read_expect}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !running && !mem_enable && check == '0) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
