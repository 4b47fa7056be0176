// ============================================================================
// lane_capture.sv    Source-synchronous input flops
// ============================================================================

module lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] lane_data,
  input  logic        lane_marker,
  output logic [24:0] word
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {lane_marker, lane_data};
    end
  end

endmodule
