// ============================================================================
// orr_clk_mux.sv    Functional or scan clock select
// ============================================================================

module orr_clk_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Behavioural select: test_mode is static in each mode, so no glitch-free
  // switch is needed and synthesis may pick any mux cell.
  assign clk_out = test_mode ? scan_clk : clk;

endmodule
