// ============================================================================
// lane_trim.sv    Delay trim output register
// ============================================================================

module lane_trim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  trim0,
  input  logic [7:0]  trim1,
  output logic [15:0] trim_code
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_code <= '0;
    end else begin
      trim_code <= {trim1, trim0};
    end
  end

endmodule
