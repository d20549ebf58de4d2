// One unit's registered copy of the synchronized core reset, with the test-mode bypass.
module psc_reset_register (
  input  logic clk,
  input  logic synced_n,
  input  logic test_mode,
  input  logic port_n,
  output logic reset_n
);

  logic distributed_n;

  // Keep the register, or synthesis merges the copies of all units back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    distributed_n <= synced_n;
  end

  // In test mode the reset pin drives the unit directly.
  assign reset_n = test_mode ? port_n : distributed_n;

endmodule
