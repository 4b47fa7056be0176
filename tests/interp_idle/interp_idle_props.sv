// ============================================================================
// interp_idle_props.sv    Idle pipeline property of top_interp
// ============================================================================

module interp_idle_props (
  input  logic         clk,
  input  logic         pipe_busy,
  input  logic [71:0]  taps,
  input  logic [95:0]  coefs,
  input  logic [131:0] products_low,
  input  logic [131:0] products_high,
  input  logic [47:0]  sums_low,
  input  logic [47:0]  sums_high,
  input  logic [30:0]  total,
  input  logic [11:0]  value
);

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // A cycle with pipe_busy low leaves every register unchanged
  always_ff @(posedge clk) begin
    if (past_valid && !$past(pipe_busy)) begin
      assert (taps == $past(taps));
      assert (coefs == $past(coefs));
      assert (products_low == $past(products_low));
      assert (products_high == $past(products_high));
      assert (sums_low == $past(sums_low));
      assert (sums_high == $past(sums_high));
      assert (total == $past(total));
      assert (value == $past(value));
    end
  end

endmodule

bind top_interp interp_idle_props u_idle (
  .clk           (clk),
  .pipe_busy     (pipe_busy),
  .taps          ({tap[0], tap[1], tap[2], tap[3], tap[4], tap[5]}),
  .coefs         ({coef[0], coef[1], coef[2], coef[3], coef[4], coef[5]}),
  .products_low  ({prod_low[0], prod_low[1], prod_low[2], prod_low[3], prod_low[4], prod_low[5]}),
  .products_high ({prod_high[0], prod_high[1], prod_high[2], prod_high[3], prod_high[4], prod_high[5]}),
  .sums_low      ({sum_low[0], sum_low[1]}),
  .sums_high     ({sum_high[0], sum_high[1]}),
  .total         (total),
  .value         (value)
);
