// Single-port SRAM that behaves as the kit's fakeram model with its write corrected, and takes one fault by plusarg.
module psc_tb_sram_model #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter bit corrupt_mem_on_X_p = 1'b1
) (
  output reg [BITS-1:0]       rd_out,
  input      [ADDR_WIDTH-1:0] addr_in,
  input                       we_in,
  input      [BITS-1:0]       wd_in,
  input                       clk,
  input                       ce_in
);

  import psc_tb_sram::*;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer j;

  // FAULT OF THIS MACRO
  string path;
  bit faulty = 1'b0;
  fault_t fault;

  task automatic place_fault();
    fault_t found;
    for (int n = 1; n <= MOST_FAULTS; n++) begin
      if (read_fault(n, found) && in_scope(path, found.scope)) begin
        if (faulty)
          $error("two faults placed in %s", path);
        if (found.address >= WORD_DEPTH || found.bit_index >= BITS || found.aggressor_address >= WORD_DEPTH
            || found.aggressor_bit >= BITS)
          $error("sram_fault%0d lies outside the %0dx%0d macro %s", n, WORD_DEPTH, BITS, path);
        if (is_coupling(found.kind) && found.aggressor_address == found.address)
          $error("sram_fault%0d couples two cells of one word, which this model does not do", n);
        fault = found;
        faulty = 1'b1;
        faults_placed[n]++;
        $display("sram_fault%0d placed in %s: %s at word %0d bit %0d", n, path, fault.kind.name(), fault.address,
                 fault.bit_index);
      end
    end
  endtask

  initial begin
    path = $sformatf("%m");
    place_fault();
  end

  // STORE AND READ
  function automatic bit at_cell(input logic [ADDR_WIDTH-1:0] address);
    return faulty && faults_on && address == ADDR_WIDTH'(fault.address);
  endfunction

  function automatic logic [BITS-1:0] stored(input logic [ADDR_WIDTH-1:0] address, input logic [BITS-1:0] data,
                                             input logic [BITS-1:0] old);
    stored = data;
    if (at_cell(address)) begin
      if (fault.kind == RISE_FAILS && !old[fault.bit_index] && data[fault.bit_index])
        stored[fault.bit_index] = 1'b0;
      if (fault.kind == FALL_FAILS && old[fault.bit_index] && !data[fault.bit_index])
        stored[fault.bit_index] = 1'b1;
    end
  endfunction

  function automatic logic [BITS-1:0] sensed(input logic [ADDR_WIDTH-1:0] address, input logic [BITS-1:0] word);
    sensed = word;
    if (at_cell(address) && fault.kind == STUCK0)
      sensed[fault.bit_index] = 1'b0;
    if (at_cell(address) && fault.kind == STUCK1)
      sensed[fault.bit_index] = 1'b1;
  endfunction

  // The victim changes when the aggressor's write makes the coupling transition.
  function automatic bit couples(input logic [ADDR_WIDTH-1:0] address, input logic [BITS-1:0] data,
                                 input logic [BITS-1:0] old);
    bit rises;
    bit falls;
    if (!faulty || !faults_on || !is_coupling(fault.kind) || address != ADDR_WIDTH'(fault.aggressor_address))
      return 1'b0;
    rises = !old[fault.aggressor_bit] && data[fault.aggressor_bit];
    falls = old[fault.aggressor_bit] && !data[fault.aggressor_bit];
    return fault.kind inside {RISE_CLEARS, RISE_SETS} ? rises : falls;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1)
          mem[j] <= 'x;
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in %s", we_in, addr_in, path);
      end
      else if (we_in) begin
        mem[addr_in] <= stored(addr_in, wd_in, mem[addr_in]);
        if (couples(addr_in, wd_in, mem[addr_in]))
          mem[fault.address][fault.bit_index] <= fault.kind inside {RISE_SETS, FALL_SETS};
      end
      rd_out <= sensed(addr_in, mem[addr_in]);
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
