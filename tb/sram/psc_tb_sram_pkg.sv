package psc_tb_sram;

  // FAULT PLUSARGS
  // A run places up to eight faults with +sram_fault1= to +sram_fault8=, each KIND,SCOPE,ADDRESS,BIT, and for a
  // coupling fault also AGGRESSOR_ADDRESS,AGGRESSOR_BIT in the same macro. SCOPE is the macro's path below dut or a
  // scope above it, such as u_quad_ne.g_bank[5] or, in the partition's own bench, g_bank[5].
  localparam int MOST_FAULTS = 8;

  typedef enum int {
    STUCK0,       // the cell reads 0
    STUCK1,       // the cell reads 1
    RISE_FAILS,   // a write of 1 over 0 leaves 0
    FALL_FAILS,   // a write of 0 over 1 leaves 1
    RISE_CLEARS,  // the aggressor going from 0 to 1 clears the cell
    RISE_SETS,    // the aggressor going from 0 to 1 sets the cell
    FALL_CLEARS,  // the aggressor going from 1 to 0 clears the cell
    FALL_SETS     // the aggressor going from 1 to 0 sets the cell
  } kind_t;

  typedef struct {
    kind_t kind;
    string scope;
    int address;
    int bit_index;
    int aggressor_address;
    int aggressor_bit;
  } fault_t;

  // The faults act while this is set. A bench clears it to hold them off for a part of a run.
  bit faults_on = 1'b1;

  // Each model that takes fault n adds one here, so that a bench can tell that every fault found its macro.
  int faults_placed [1:MOST_FAULTS];

  // Each write of a bank macro adds at least one. Several banks writing on one edge add one between them.
  longint bank_writes = 0;

  function automatic bit is_coupling(input kind_t kind);
    return kind inside {RISE_CLEARS, RISE_SETS, FALL_CLEARS, FALL_SETS};
  endfunction

  // Returns 0 when the run has no such plusarg. A malformed one is an error.
  function automatic bit read_fault(input int number, output fault_t fault);
    string text;
    string fields [$];
    string kinds [8];
    int start;
    bit known;
    fault.kind = STUCK0;
    fault.scope = "";
    fault.address = 0;
    fault.bit_index = 0;
    fault.aggressor_address = 0;
    fault.aggressor_bit = 0;
    if ($value$plusargs($sformatf("sram_fault%0d=%%s", number), text) == 0)
      return 1'b0;

    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end

    kinds = '{"stuck0", "stuck1", "rise_fails", "fall_fails", "rise_clears", "rise_sets", "fall_clears", "fall_sets"};
    known = 1'b0;
    foreach (kinds[k]) begin
      if (fields[0] == kinds[k]) begin
        fault.kind = kind_t'(k);
        known = 1'b1;
      end
    end
    if (!known || fields.size() != (is_coupling(fault.kind) ? 6 : 4))
      $error("sram_fault%0d=%s is not KIND,SCOPE,ADDRESS,BIT[,AGGRESSOR_ADDRESS,AGGRESSOR_BIT]", number, text);
    fault.scope = fields[1];
    fault.address = fields[2].atoi();
    fault.bit_index = fields[3].atoi();
    if (fields.size() == 6) begin
      fault.aggressor_address = fields[4].atoi();
      fault.aggressor_bit = fields[5].atoi();
    end
    return 1'b1;
  endfunction

  // True when the instance path, taken below dut, lies in the scope. A gate simulation names each macro instance of
  // the netlist u_ and its netlist name, so the scope may also follow a leading u_.
  function automatic bit starts(input string text, input string head);
    return text == head || (text.len() > head.len() && text.substr(0, head.len() - 1) == head
                            && text.getc(head.len()) == ".");
  endfunction

  function automatic bit in_scope(input string path, input string scope);
    string below;
    below = path;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.")
        below = path.substr(i + 5, path.len() - 1);
    end
    return starts(below, scope) || starts(below, {"u_", scope});
  endfunction

endpackage
