// ============================================================================
// orr_clk_gate.sv    Integrated clock gate wrapper
// ============================================================================

module orr_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // Test enable on test_mode keeps the clock running through scan shift
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
