// ============================================================================
// top_clipmap.sv    Clip run map and unit allocation
// ============================================================================

module top_clipmap #(
  parameter int N_INTERP = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Assembly stage
  input  logic [15:0]             asm_clip,
  input  logic [7:0]              asm_valid,
  input  logic                    aligned,

  // Samples two cycles after assembly
  input  logic [191:0]            data_d2,

  // Replacement plan, four cycles after assembly
  output logic                    plan_valid,
  output logic [15:0]             plan_overrange,
  output logic [16*N_INTERP-1:0]  unit_pos,
  output logic [31:0]             run_len,
  output logic [31:0]             run_idx,
  output logic [311:0]            window
);

  // ==========================================================================
  // Clip flags of three cycles
  // ==========================================================================

  // Samples of a cycle that is not aligned or has an invalid lane count as
  // clipped, so that no run next to such a cycle is replaced.
  logic        cycle_ok;
  logic [15:0] flag_in;
  logic [15:0] flag_next;
  logic [15:0] flag_cur;
  logic [4:0]  flag_prev;
  logic        valid_next;
  logic        valid_cur;

  assign cycle_ok = aligned & (&asm_valid);
  assign flag_in  = asm_clip | {16{~cycle_ok}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_next <= 1'b0;
      valid_cur  <= 1'b0;
    end else begin
      valid_next <= cycle_ok;
      valid_cur  <= valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Plan clock gate
  // --------------------------------------------------------------------------

  // Flags, runs and plan rest at zero while no sample in reach is clipped,
  // and a load then gives zero again. The clock runs only while a flag or a
  // plan register, or the incoming flags, are nonzero. It also runs in reset
  // so that the registers settle from their unknown start.
  logic [15:0]            rep;
  logic [15:0]            flag_rep;
  logic [31:0]            len_rep;
  logic [31:0]            idx_rep;
  logic                   plan_busy;
  logic                   plan_clk_en;
  logic                   plan_clk;

  assign plan_busy = (|flag_in) | (|flag_next) | (|flag_cur) | (|flag_prev)
                   | (|rep) | (|flag_rep) | (|len_rep) | (|idx_rep)
                   | (|plan_overrange) | (|unit_pos) | (|run_len) | (|run_idx);
  assign plan_clk_en = !rst_n | plan_busy;

  orr_clk_gate u_plan_gate (
    .clk       (clk),
    .enable    (plan_clk_en),
    .test_mode (test_mode),
    .gclk      (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    flag_next <= flag_in;
    flag_cur  <= flag_next;
    flag_prev <= flag_cur[15:11];
  end

  // Positions p-5 to p+5 of every sample p of the current cycle
  logic [25:0] flag_win;

  assign flag_win = {flag_next[4:0], flag_cur, flag_prev};

  // ==========================================================================
  // Replaceable runs
  // ==========================================================================

  logic [15:0] rep_comb;
  logic [31:0] len_comb;
  logic [31:0] idx_comb;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      rep_comb[s]         = 1'b0;
      len_comb[2*s +: 2]  = 2'd0;
      idx_comb[2*s +: 2]  = 2'd0;

      // One candidate per run length and place of p in the run
      for (int len = 1; len <= N_INTERP; len++) begin
        for (int idx = 0; idx < len; idx++) begin
          logic hit;
          int   first;

          first = s + 5 - idx;
          hit   = 1'b1;
          for (int d = -3; d < len + 3; d++) begin
            if (d < 0 || d >= len) begin
              hit = hit & ~flag_win[first + d];
            end else begin
              hit = hit & flag_win[first + d];
            end
          end

          rep_comb[s]        = rep_comb[s] | hit;
          len_comb[2*s +: 2] = len_comb[2*s +: 2] | ({2{hit}} & 2'(len));
          idx_comb[2*s +: 2] = idx_comb[2*s +: 2] | ({2{hit}} & 2'(idx));
        end
      end
    end
  end

  logic        valid_rep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rep <= 1'b0;
    end else begin
      valid_rep <= valid_cur;
    end
  end

  always_ff @(posedge plan_clk) begin
    rep      <= rep_comb;
    flag_rep <= flag_cur;
    len_rep  <= len_comb;
    idx_rep  <= idx_comb;
  end

  // ==========================================================================
  // Unit allocation
  // ==========================================================================

  // Count of replaceable positions below each position, as a thermometer
  // saturating at N_INTERP (bit n set for a count of at least n). A
  // four-level prefix keeps the depth independent of the position.
  logic [N_INTERP:0] tally  [16];
  logic [N_INTERP:0] below [16];

  function automatic logic [N_INTERP:0] tally_add(input logic [N_INTERP:0] low,
                                                  input logic [N_INTERP:0] high);
    logic [N_INTERP:0] sum;
    sum = '0;
    for (int n = 0; n <= N_INTERP; n++) begin
      for (int i = 0; i <= n; i++) begin
        sum[n] = sum[n] | (low[i] & high[n-i]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      tally[s]    = '0;
      tally[s][0] = 1'b1;
      tally[s][1] = rep[s];
    end

    for (int level = 0; level < 4; level++) begin
      for (int s = 15; s >= (1 << level); s--) begin
        tally[s] = tally_add(tally[s - (1 << level)], tally[s]);
      end
    end

    below[0]    = '0;
    below[0][0] = 1'b1;
    for (int s = 1; s < 16; s++) begin
      below[s] = tally[s-1];
    end
  end

  logic [16*N_INTERP-1:0] pos_comb;
  logic [15:0]            overrange_comb;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int u = 0; u < N_INTERP; u++) begin
        pos_comb[16*u + s] = rep[s] & below[s][u] & ~below[s][u+1];
      end
      overrange_comb[s] = flag_rep[s] & ~(rep[s] & ~below[s][N_INTERP]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= valid_rep;
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_overrange <= overrange_comb;
    unit_pos       <= pos_comb;
    run_len        <= len_rep;
    run_idx        <= idx_rep;
  end

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Next cycle in full, current cycle in full, samples 11 to 15 of the
  // previous cycle
  logic [191:0] win_next;
  logic [191:0] win_cur;
  logic [59:0]  win_prev;

  always_ff @(posedge clk) begin
    win_next <= data_d2;
    win_cur  <= win_next;
    win_prev <= win_cur[191:132];
  end

  assign window = {win_next[59:0], win_cur, win_prev};

endmodule
