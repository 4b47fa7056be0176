// ============================================================================
// top_out.sv    Channelizer output registers
// ============================================================================

module top_out (
  input  logic         clk,
  input  logic         rst_n,

  // Merged cycle
  input  logic [191:0] mrg_data,
  input  logic [15:0]  mrg_overrange,
  input  logic         mrg_valid,

  // Channelizer bus
  output logic [191:0] out_sample,
  output logic [15:0]  out_overrange,
  output logic         out_valid
);

  // The bus has 290 ps after these flops, so every output bit is a flop
  // output and the zeroing of an invalid cycle happens in front of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sample    <= '0;
      out_overrange <= '0;
      out_valid     <= 1'b0;
    end else begin
      out_sample    <= mrg_data & {192{mrg_valid}};
      out_overrange <= mrg_overrange & {16{mrg_valid}};
      out_valid     <= mrg_valid;
    end
  end

endmodule
