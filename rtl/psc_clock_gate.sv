// Integrated clock gate whose enable is forced open during reset.
module psc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Reset opens the gate so that synchronous resets reach the flops behind it.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
