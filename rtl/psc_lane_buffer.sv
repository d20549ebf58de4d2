// Update lane buffer of UPDATE_CREDITS entries that returns one credit for each entry it frees.
module psc_lane_buffer
  import psc_pkg::*;
#(
  parameter int ENTRY_BITS = 22
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  credit_start,     // returns the initial credits
  input  logic                  in_valid,
  input  logic                  in_echo,          // the update needs an entry of its own
  input  logic [ENTRY_BITS-1:0] in_entry,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  pop,
  output logic                  credit
);

  // The head register is one of the UPDATE_CREDITS entries
  localparam int DEPTH = UPDATE_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int STORED_BITS = $clog2(DEPTH + 1);
  localparam int COUNT_BITS = $clog2(UPDATE_CREDITS + 1);

  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [STORED_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] owed;
  logic [ENTRY_BITS-1:0] held_entry;

  // ENTRY MOVES
  // While the head register is empty the arriving entry is offered at once, so an update that finds
  // its bank queue free loses no cycle here.
  logic held;
  logic accept;
  logic to_head;
  logic to_storage;
  logic from_storage;

  assign accept = in_valid && in_echo;
  assign head_valid = held || accept;
  assign head_entry = held ? held_entry : in_entry;
  assign to_head = accept && (held ? (pop && stored == '0) : !pop);
  assign to_storage = accept && held && !(pop && stored == '0);
  assign from_storage = held && pop && stored != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      held <= to_head || from_storage || (held && !pop);
      if (to_storage) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + STORED_BITS'(to_storage) - STORED_BITS'(from_storage);
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      held_entry <= storage[read_pointer];
    end else if (to_head) begin
      held_entry <= in_entry;
    end
    // Every accepted entry is written at write_pointer, which only advances when the entry stays in
    // storage. This keeps the pop decision off the storage enables.
    if (accept) begin
      storage[write_pointer] <= in_entry;
    end
  end

  // CREDIT RETURN
  // An update without echo is dropped on arrival and returns its credit at once. With a pop in the
  // same cycle two credits are due, and the second waits in owed.
  logic [1:0] freed;
  logic pulse;

  assign freed = 2'(pop) + 2'(in_valid && !in_echo);
  assign pulse = owed != '0 || freed != 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= credit_start ? COUNT_BITS'(UPDATE_CREDITS) : owed + COUNT_BITS'(freed) - COUNT_BITS'(pulse);
      credit <= pulse;
    end
  end

endmodule
