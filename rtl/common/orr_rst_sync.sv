// ============================================================================
// orr_rst_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module orr_rst_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic       arst_n;
  logic [1:0] stage;

  // Reset blocked in test mode so that scan shift controls every flop
  assign arst_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out_n = stage[1] | test_mode;

endmodule
