// ============================================================================
// orr_sync2.sv    Two-flop synchronizer
// ============================================================================

module orr_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage has no reset and no logic in front of it, so the
  // crossing is a plain flop-to-flop path that a max-delay bound can cover.
  // Its sources are reset, so both stages are known two cycles after reset.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
