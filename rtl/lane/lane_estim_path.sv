// ============================================================================
// lane_estim_path.sv    Estimator datapath of one sub-ADC
// ============================================================================

module lane_estim_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Aligned stream cycle
  input  logic               enable,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] earlier,
  input  logic signed [11:0] later,

  // Block control
  input  logic               clear,
  input  logic               block_end,
  input  logic               step_ready,

  // Current state
  input  logic signed [15:0] off_est,
  input  logic        [19:0] pow_est,
  input  logic signed [19:0] skw_est,
  input  logic        [19:0] trim_th,

  // Updated state
  output logic signed [15:0] off_next,
  output logic        [19:0] pow_next,
  output logic signed [19:0] skw_next,
  output logic               trim_down,
  output logic               trim_up
);

  // --------------------------------------------------------------------------
  // Gated sample and neighbour difference
  // --------------------------------------------------------------------------

  logic signed [11:0] sample_gated;
  logic signed [12:0] neighbour_diff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_gated   <= '0;
      neighbour_diff <= '0;
    end else begin
      sample_gated   <= enable ? sample : 12'sd0;
      neighbour_diff <= 13'(later) - 13'(earlier);
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each product is split into 4-bit slices of its second factor, so one
  // stage holds 12 by 5 multipliers and the next the sum of the slices.
  logic signed [3:0]  sample_high;
  logic signed [4:0]  sample_middle;
  logic signed [4:0]  sample_low;
  logic signed [4:0]  diff_high;
  logic signed [4:0]  diff_middle;
  logic signed [4:0]  diff_low;

  assign sample_high   = sample_gated[11:8];
  assign sample_middle = {1'b0, sample_gated[7:4]};
  assign sample_low    = {1'b0, sample_gated[3:0]};
  assign diff_high     = neighbour_diff[12:8];
  assign diff_middle   = {1'b0, neighbour_diff[7:4]};
  assign diff_low      = {1'b0, neighbour_diff[3:0]};

  logic signed [15:0] square_high_comb;
  logic signed [15:0] square_middle_comb;
  logic signed [15:0] square_low_comb;
  logic signed [16:0] product_high_comb;
  logic signed [15:0] product_middle_comb;
  logic signed [15:0] product_low_comb;

  assign square_high_comb    = sample_gated * sample_high;
  assign square_middle_comb  = sample_gated * sample_middle;
  assign square_low_comb     = sample_gated * sample_low;
  assign product_high_comb   = sample_gated * diff_high;
  assign product_middle_comb = sample_gated * diff_middle;
  assign product_low_comb    = sample_gated * diff_low;

  logic signed [11:0] sample_part;
  logic signed [15:0] square_high;
  logic signed [15:0] square_middle;
  logic signed [15:0] square_low;
  logic signed [16:0] product_high;
  logic signed [15:0] product_middle;
  logic signed [15:0] product_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_part    <= '0;
      square_high    <= '0;
      square_middle  <= '0;
      square_low     <= '0;
      product_high   <= '0;
      product_middle <= '0;
      product_low    <= '0;
    end else begin
      sample_part    <= sample_gated;
      square_high    <= square_high_comb;
      square_middle  <= square_middle_comb;
      square_low     <= square_low_comb;
      product_high   <= product_high_comb;
      product_middle <= product_middle_comb;
      product_low    <= product_low_comb;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic        [22:0] square_sum;
  logic signed [23:0] product_sum;

  // The square lies in 0 to 2**22, so 23 bits of the sum are exact
  assign square_sum  = (23'(square_high) << 8) + (23'(square_middle) << 4) + 23'(square_low);
  assign product_sum = (24'(product_high) <<< 8) + (24'(product_middle) <<< 4) + 24'(product_low);

  logic signed [11:0] sample_term;
  logic        [22:0] square_term;
  logic signed [23:0] product_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_term  <= '0;
      square_term  <= '0;
      product_term <= '0;
    end else begin
      sample_term  <= sample_part;
      square_term  <= square_sum;
      product_term <= product_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic signed [19:0] acc_off;
  logic        [30:0] acc_pow;
  logic signed [31:0] acc_skw;
  logic signed [19:0] acc_off_base;
  logic        [30:0] acc_pow_base;
  logic signed [31:0] acc_skw_base;

  assign acc_off_base = clear ? 20'sd0 : acc_off;
  assign acc_pow_base = clear ? 31'd0  : acc_pow;
  assign acc_skw_base = clear ? 32'sd0 : acc_skw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_off <= '0;
      acc_pow <= '0;
      acc_skw <= '0;
    end else begin
      acc_off <= acc_off_base + 20'(sample_term);
      acc_pow <= acc_pow_base + 31'(square_term);
      acc_skw <= acc_skw_base + 32'(product_term);
    end
  end

  // --------------------------------------------------------------------------
  // Block steps
  // --------------------------------------------------------------------------

  logic signed [16:0] off_diff;
  logic signed [20:0] pow_diff;
  logic signed [20:0] skw_diff;

  assign off_diff = 17'($signed(acc_off[19:4])) - 17'(off_est);
  assign pow_diff = 21'($signed({2'b00, acc_pow[30:12]})) - 21'($signed({1'b0, pow_est}));
  assign skw_diff = 21'($signed(acc_skw[31:13])) - 21'(skw_est);

  logic signed [13:0] off_shift;
  logic signed [17:0] pow_shift;
  logic signed [17:0] skw_shift;

  assign off_shift = 14'(off_diff >>> 3);
  assign pow_shift = 18'(pow_diff >>> 3);
  assign skw_shift = 18'(skw_diff >>> 3);

  logic signed [13:0] off_step;
  logic signed [17:0] pow_step;
  logic signed [17:0] skw_step;
  logic               step_clk_en;
  logic               step_clk;

  assign step_clk_en = !rst_n | block_end;

  orr_clk_gate u_step_gate (
    .clk       (clk),
    .enable    (step_clk_en),
    .test_mode (test_mode),
    .gclk      (step_clk)
  );

  // The steps are held until the next block, which lets the last stage add
  // the offset and power steps without a register for their sums.
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      off_step <= '0;
      pow_step <= '0;
      skw_step <= '0;
    end else if (block_end) begin
      off_step <= off_shift;
      pow_step <= pow_shift;
      skw_step <= skw_shift;
    end
  end

  // --------------------------------------------------------------------------
  // New estimates
  // --------------------------------------------------------------------------

  logic signed [19:0] skw_sum;
  logic               skw_clk_en;
  logic               skw_clk;

  assign skw_sum    = skw_est + 20'(skw_step);
  assign skw_clk_en = !rst_n | step_ready;

  orr_clk_gate u_skw_gate (
    .clk       (clk),
    .enable    (skw_clk_en),
    .test_mode (test_mode),
    .gclk      (skw_clk)
  );

  always_ff @(posedge skw_clk) begin
    if (!rst_n) begin
      skw_next <= '0;
    end else if (step_ready) begin
      skw_next <= skw_sum;
    end
  end

  // Each new estimate lies between the old one and the block value, so the
  // sums cannot leave the state field widths.
  assign off_next = off_est + 16'(off_step);
  assign pow_next = pow_est + 20'(pow_step);

  // --------------------------------------------------------------------------
  // Trim decision
  // --------------------------------------------------------------------------

  logic signed [20:0] skw_wide;
  logic signed [20:0] threshold;

  assign skw_wide  = 21'(skw_next);
  assign threshold = $signed({1'b0, trim_th});

  assign trim_down = skw_wide > threshold;
  assign trim_up   = skw_wide < -threshold;

endmodule
