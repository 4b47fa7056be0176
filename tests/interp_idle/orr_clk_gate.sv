// ============================================================================
// orr_clk_gate.sv    Open clock gate model for the idle proof
// ============================================================================

// The proof asks what a load does while pipe_busy is low, so the pipeline
// is clocked in every cycle. The gate cell of the release has no model that
// the proof reads, and a closed gate would hide the load from the property.
module orr_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  assign gclk = clk;

endmodule
