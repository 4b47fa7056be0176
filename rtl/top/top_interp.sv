// ============================================================================
// top_interp.sv    Six-tap clip run interpolator
// ============================================================================

module top_interp #(
  parameter int N_INTERP = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Replacement plan and sample window
  input  logic [15:0]         pos,
  input  logic [31:0]         run_len,
  input  logic [31:0]         run_idx,
  input  logic [311:0]        window,

  // Interpolated sample, five cycles after the plan
  output logic signed [11:0]  value
);

  // ==========================================================================
  // Tap gather
  // ==========================================================================

  // Window index k holds position k-5 relative to sample 0 of the cycle. Tap
  // i of the run around position s sits at s+5 plus an offset set by the run
  // length and the place of s in the run.
  function automatic int tap_offset(input int len, input int idx, input int tap);
    if (tap < 3) begin
      return tap - 3 - idx;
    end
    return len - idx + tap - 3;
  endfunction

  logic [25:0]        tap_sel [6];
  logic [11:0]        tap_comb [6];
  logic [1:0]         len_comb;
  logic [1:0]         idx_comb;

  always_comb begin
    len_comb = '0;
    idx_comb = '0;
    for (int s = 0; s < 16; s++) begin
      len_comb = len_comb | ({2{pos[s]}} & run_len[2*s +: 2]);
      idx_comb = idx_comb | ({2{pos[s]}} & run_idx[2*s +: 2]);
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      tap_sel[i] = '0;
      for (int s = 0; s < 16; s++) begin
        for (int len = 1; len <= N_INTERP; len++) begin
          for (int idx = 0; idx < len; idx++) begin
            tap_sel[i][s + 5 + tap_offset(len, idx, i)] = tap_sel[i][s + 5 + tap_offset(len, idx, i)]
              | (pos[s] & (run_len[2*s +: 2] == 2'(len)) & (run_idx[2*s +: 2] == 2'(idx)));
          end
        end
      end

      tap_comb[i] = '0;
      for (int k = 0; k < 26; k++) begin
        tap_comb[i] = tap_comb[i] | ({12{tap_sel[i][k]}} & window[12*k +: 12]);
      end
    end
  end

  logic signed [11:0]                     tap  [6];
  logic signed [orr_coef_pkg::COEF_W-1:0] coef [6];
  logic                                   pipe_clk;

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 6; i++) begin
      tap[i]  <= tap_comb[i];
      coef[i] <= orr_coef_pkg::coef(len_comb, idx_comb, 3'(i));
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each product is split at tap bit 6, so that the stage holds only a 16 by
  // 7 bit multiplier. The low part takes the six low bits unsigned and the
  // high part the six high bits signed.
  logic signed [21:0] prod_low  [6];
  logic signed [21:0] prod_high [6];

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 6; i++) begin
      prod_low[i]  <= coef[i] * $signed({1'b0, tap[i][5:0]});
      prod_high[i] <= coef[i] * $signed(tap[i][11:6]);
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic signed [23:0] sum_low  [2];
  logic signed [23:0] sum_high [2];

  always_ff @(posedge pipe_clk) begin
    for (int h = 0; h < 2; h++) begin
      sum_low[h]  <= 24'(prod_low[3*h])  + 24'(prod_low[3*h+1])  + 24'(prod_low[3*h+2]);
      sum_high[h] <= 24'(prod_high[3*h]) + 24'(prod_high[3*h+1]) + 24'(prod_high[3*h+2]);
    end
  end

  // Sum with rounding constant
  logic signed [30:0] total;

  always_ff @(posedge pipe_clk) begin
    total <= ((31'(sum_high[0]) + 31'(sum_high[1])) <<< 6)
           + 31'(sum_low[0]) + 31'(sum_low[1]) + 31'sd8192;
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  logic signed [16:0] scaled;
  logic               fits;

  assign scaled = 17'(total >>> 14);
  assign fits   = (scaled[16:11] == 6'b000000) | (scaled[16:11] == 6'b111111);

  always_ff @(posedge pipe_clk) begin
    if (fits) begin
      value <= scaled[11:0];
    end else if (scaled[16]) begin
      value <= 12'sh800;
    end else begin
      value <= 12'sh7FF;
    end
  end

  // ==========================================================================
  // Pipeline clock gate
  // ==========================================================================

  // With no position given the taps and coefficients load zero, so every
  // stage settles at zero, the sum at the rounding constant and the value at
  // zero, and a load there changes nothing. The clock runs only while a
  // position is given or a stage is away from that rest. It also runs in
  // reset so that the stages settle from their unknown start.
  logic pipe_busy;
  logic pipe_clk_en;

  always_comb begin
    pipe_busy = (|pos) | (total != 31'sd8192) | (|value);
    for (int i = 0; i < 6; i++) begin
      pipe_busy = pipe_busy | (|tap[i]) | (|coef[i]) | (|prod_low[i]) | (|prod_high[i]);
    end
    for (int h = 0; h < 2; h++) begin
      pipe_busy = pipe_busy | (|sum_low[h]) | (|sum_high[h]);
    end
  end

  assign pipe_clk_en = !rst_n | pipe_busy;

  orr_clk_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_clk_en),
    .test_mode (test_mode),
    .gclk      (pipe_clk)
  );

endmodule
