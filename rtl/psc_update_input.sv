// Both update lanes: pair merge, bank mapping, lane buffers and one update queue per bank.
module psc_update_input
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   credit_start,
  input  logic [1:0]                             in_valid,
  input  logic [1:0][6:0]                        in_x,
  input  logic [1:0][6:0]                        in_y,
  input  logic [1:0][3:0]                        in_level,
  input  logic [1:0][3:0]                        in_rev,
  output logic [1:0]                             credit,
  output logic [BANKS-1:0]                       request,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] address,
  output logic [BANKS-1:0][1:0][2:0]             pixel,
  output logic [BANKS-1:0][1:0][3:0]             level,     // level 0 of the second pixel: none
  output logic [BANKS-1:0][3:0]                  rev,
  input  logic [BANKS-1:0]                       grant
);

  typedef struct packed {
    logic [BANK_ADDRESS_BITS-1:0] address;
    logic [1:0][2:0]              pixel;
    logic [1:0][3:0]              level;
    logic [3:0]                   rev;
  } operation_t;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    operation_t           operation;
  } entry_t;

  // Lane 1 never carries a second pixel
  typedef struct packed {
    logic [BANK_BITS-1:0]         bank;
    logic [BANK_ADDRESS_BITS-1:0] address;
    logic [2:0]                   pixel;
    logic [3:0]                   level;
    logic [3:0]                   rev;
  } single_t;

  // Three entries per bank cover a one-word burst of one update a cycle whose first read waits three
  // cycles behind a run of sweep writes, because a full queue takes an entry in the cycle its head is granted.
  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // PAIR MERGE
  // Both lanes of one cycle to one word become a single entry on lane 0, and lane 1 frees its slot at
  // once. Both carry the same stamp, so for one pixel only the higher level matters.
  logic same_word;
  logic same_pixel;
  entry_t [1:0] in_entry;
  logic [1:0] in_echo;

  assign same_word = in_valid[0] && in_valid[1] && in_level[0] != 4'd0 && in_level[1] != 4'd0
                     && in_x[0][6:3] == in_x[1][6:3] && in_y[0] == in_y[1];
  assign same_pixel = in_x[0][2:0] == in_x[1][2:0];

  assign in_echo[0] = in_level[0] != 4'd0;
  assign in_echo[1] = in_level[1] != 4'd0 && !same_word;

  // BANK MAP
  // Word column c = x[6:3]; bank (c + y) mod BANKS, address {y, upper bits of c}.
  for (genvar i = 0; i < 2; i++) begin : g_map
    assign in_entry[i].bank = in_x[i][3 +: BANK_BITS] + in_y[i][BANK_BITS-1:0];
    assign in_entry[i].operation.address = {in_y[i], in_x[i][6:3+BANK_BITS]};
    assign in_entry[i].operation.pixel[0] = in_x[i][2:0];
    assign in_entry[i].operation.rev = in_rev[i];
  end

  assign in_entry[0].operation.pixel[1] = in_x[1][2:0];
  assign in_entry[0].operation.level[0] = (same_word && same_pixel && in_level[1] > in_level[0]) ? in_level[1] : in_level[0];
  assign in_entry[0].operation.level[1] = (same_word && !same_pixel) ? in_level[1] : 4'd0;
  assign in_entry[1].operation.pixel[1] = '0;
  assign in_entry[1].operation.level[0] = in_level[1];
  assign in_entry[1].operation.level[1] = 4'd0;

  // LANE BUFFERS
  entry_t [1:0] head_entry;
  logic [1:0] head_valid;
  logic [1:0] pop;
  single_t single_in;
  single_t single_head;

  psc_lane_buffer #(
    .ENTRY_BITS ($bits(entry_t))
  ) u_lane0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .credit_start (credit_start),
    .in_valid     (in_valid[0]),
    .in_echo      (in_echo[0]),
    .in_entry     (in_entry[0]),
    .head_valid   (head_valid[0]),
    .head_entry   (head_entry[0]),
    .pop          (pop[0]),
    .credit       (credit[0])
  );

  assign single_in.bank = in_entry[1].bank;
  assign single_in.address = in_entry[1].operation.address;
  assign single_in.pixel = in_entry[1].operation.pixel[0];
  assign single_in.level = in_entry[1].operation.level[0];
  assign single_in.rev = in_entry[1].operation.rev;

  psc_lane_buffer #(
    .ENTRY_BITS ($bits(single_t))
  ) u_lane1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .credit_start (credit_start),
    .in_valid     (in_valid[1]),
    .in_echo      (in_echo[1]),
    .in_entry     (single_in),
    .head_valid   (head_valid[1]),
    .head_entry   (single_head),
    .pop          (pop[1]),
    .credit       (credit[1])
  );

  assign head_entry[1].bank = single_head.bank;
  assign head_entry[1].operation.address = single_head.address;
  assign head_entry[1].operation.pixel = {3'd0, single_head.pixel};
  assign head_entry[1].operation.level = {4'd0, single_head.level};
  assign head_entry[1].operation.rev = single_head.rev;

  // BANK QUEUES
  // A lane head moves into its bank's queue when there is room. When both lanes want one bank in one
  // cycle they take turns.
  logic [BANKS-1:0][1:0] push_lane;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    operation_t [QUEUE_DEPTH-1:0] queue;
    logic [QUEUE_COUNT_BITS-1:0] count;
    logic [1:0] wants;
    logic room;
    logic push;
    logic prefer_lane1;
    operation_t push_operation;
    operation_t [QUEUE_DEPTH-1:0] shifted;
    logic [QUEUE_COUNT_BITS-1:0] write_slot;

    assign wants[0] = head_valid[0] && head_entry[0].bank == BANK_BITS'(b);
    assign wants[1] = head_valid[1] && head_entry[1].bank == BANK_BITS'(b);
    assign room = count != QUEUE_COUNT_BITS'(QUEUE_DEPTH) || grant[b];
    assign push_lane[b][1] = room && wants[1] && (!wants[0] || prefer_lane1);
    assign push_lane[b][0] = room && wants[0] && !push_lane[b][1];
    assign push = |push_lane[b];
    assign push_operation = push_lane[b][1] ? head_entry[1].operation : head_entry[0].operation;
    assign shifted = {push_operation, queue[QUEUE_DEPTH-1:1]};
    assign write_slot = count - QUEUE_COUNT_BITS'(grant[b]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= '0;
        prefer_lane1 <= 1'b0;
      end else begin
        count <= count + QUEUE_COUNT_BITS'(push) - QUEUE_COUNT_BITS'(grant[b]);
        if (&wants && room) begin
          prefer_lane1 <= !prefer_lane1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (push && write_slot == QUEUE_COUNT_BITS'(k)) begin
          queue[k] <= push_operation;
        end else if (grant[b]) begin
          queue[k] <= shifted[k];
        end
      end
    end

    assign request[b] = count != '0;
    assign address[b] = queue[0].address;
    assign pixel[b] = queue[0].pixel;
    assign level[b] = queue[0].level;
    assign rev[b] = queue[0].rev;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pop[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[i] = pop[i] | push_lane[b][i];
      end
    end
  end

endmodule
