// ============================================================================
// top_freeze.sv    Estimator freeze register
// ============================================================================

module top_freeze (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] frz_req,
  input  logic [7:0] frz_mask,
  input  logic       aligned_frz,
  input  logic       event_now,
  input  logic       rollback_frz,
  output logic       frz_hold
);

  // This is the only top stage of the four-cycle freeze path. The estimators'
  // delay lines are matched to it, so no register may be added on either side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frz_hold <= 1'b1;
    end else begin
      frz_hold <= (|(frz_req & ~frz_mask)) | ~aligned_frz | event_now | rollback_frz;
    end
  end

endmodule
