// ============================================================================
// lane_estim.sv    Offset, power and skew estimators of a lane
// ============================================================================

module lane_estim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Stream
  input  logic [23:0] smp_data,
  input  logic        frz_hold_q,
  input  logic [23:0] nbr_q,

  // Snapshot and restore
  input  logic        snap_take_q,
  input  logic        snap_load_q,
  input  logic [31:0] snap_rdata_q,
  output logic [31:0] snap_wdata,

  // Trim control
  input  logic        auto_trim,
  input  logic [19:0] trim_th,
  input  logic        trim_wr0,
  input  logic        trim_wr1,
  input  logic [7:0]  trim_wdata,

  // State
  output logic [63:0] state0,
  output logic [63:0] state1
);

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Everything of stream cycle m is aligned at D+8, when its neighbours
  // arrive. Its terms enter the accumulators at D+12, and its block update,
  // snapshot capture and restore all take effect in the state at D+15.

  // --------------------------------------------------------------------------
  // Local samples
  // --------------------------------------------------------------------------

  logic [3:0][23:0] sample_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_line <= '0;
    end else begin
      sample_line <= {sample_line[2:0], smp_data};
    end
  end

  // --------------------------------------------------------------------------
  // Freeze
  // --------------------------------------------------------------------------

  // The line holds the inverted freeze, so its reset state counts as frozen
  // and no cycle is accumulated before real freeze values have arrived.
  logic [5:0] run_line;
  logic       enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_line <= '0;
    end else begin
      run_line <= {run_line[4:0], !frz_hold_q};
    end
  end

  // Taps 3, 4 and 5 hold frz(m+1), frz(m) and frz(m-1) at D+8
  assign enable = run_line[3] & run_line[4] & run_line[5];

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  logic [9:0] take_line;
  logic [5:0] load_line;
  logic [2:0] enable_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_line   <= '0;
      load_line   <= '0;
      enable_line <= '0;
    end else begin
      take_line   <= {take_line[8:0], snap_take_q};
      load_line   <= {load_line[4:0], snap_load_q};
      enable_line <= {enable_line[1:0], enable};
    end
  end

  // ==========================================================================
  // Block count
  // ==========================================================================

  logic       clear;
  logic [7:0] block_count;
  logic [7:0] block_base;
  logic       block_end;
  logic       step_ready;
  logic       update;

  assign clear      = block_end | load_line[2];
  assign block_base = load_line[2] ? 8'd0 : block_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      block_end   <= 1'b0;
      step_ready  <= 1'b0;
      update      <= 1'b0;
    end else begin
      block_count <= block_base + 8'(enable_line[2]);
      block_end   <= enable_line[2] & (block_base == 8'd255);
      step_ready  <= block_end;
      update      <= step_ready;
    end
  end

  // ==========================================================================
  // Sub-ADC datapaths
  // ==========================================================================

  logic        [1:0][63:0] state;
  logic signed [1:0][11:0] sample;
  logic signed [1:0][11:0] earlier;
  logic signed [1:0][11:0] later;
  logic        [1:0]       trim_write;
  logic        [1:0]       trim_down;
  logic        [1:0]       trim_up;
  logic        [1:0][15:0] off_next;
  logic        [1:0][19:0] pow_next;
  logic        [1:0][19:0] skw_next;

  assign sample[0]  = sample_line[3][11:0];
  assign sample[1]  = sample_line[3][23:12];
  assign earlier[0] = nbr_q[11:0];
  assign later[0]   = sample_line[3][23:12];
  assign earlier[1] = sample_line[3][11:0];
  assign later[1]   = nbr_q[23:12];

  assign trim_write = {trim_wr1, trim_wr0};

  for (genvar adc = 0; adc < 2; adc++) begin : g_adc
    lane_estim_path u_path (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .enable     (enable),
      .sample     (sample[adc]),
      .earlier    (earlier[adc]),
      .later      (later[adc]),
      .clear      (clear),
      .block_end  (block_end),
      .step_ready (step_ready),
      .off_est    (state[adc][15:0]),
      .pow_est    (state[adc][35:16]),
      .skw_est    (state[adc][55:36]),
      .trim_th    (trim_th),
      .off_next   (off_next[adc]),
      .pow_next   (pow_next[adc]),
      .skw_next   (skw_next[adc]),
      .trim_down  (trim_down[adc]),
      .trim_up    (trim_up[adc])
    );
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [3:0][31:0] restore_line;
  logic             restore_hold;
  logic             restore_busy;
  logic             restore_clk_en;
  logic             restore_clk;
  logic [127:0]     restore;
  logic             load;

  // Beats are held from the load strobe until the state takes them
  assign restore_hold = snap_load_q | (|load_line[4:0]);
  assign restore      = restore_line;
  assign load         = load_line[5];

  // Outside a restore the line shifts every cycle, but a shift of zeros into
  // an all-zero line changes nothing. The clock therefore runs only while the
  // line or its input holds a nonzero beat, which the top sends in a restore.
  assign restore_busy   = (|snap_rdata_q) | (|restore_line);
  assign restore_clk_en = !rst_n | (!restore_hold & restore_busy);

  orr_clk_gate u_restore_gate (
    .clk       (clk),
    .enable    (restore_clk_en),
    .test_mode (test_mode),
    .gclk      (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    if (!rst_n) begin
      restore_line <= '0;
    end else if (!restore_hold) begin
      restore_line <= {snap_rdata_q, restore_line[3:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Trim steps
  // --------------------------------------------------------------------------

  logic [1:0][7:0] trim_next;

  for (genvar adc = 0; adc < 2; adc++) begin : g_trim
    logic signed [7:0] trim;
    logic              at_low;
    logic              at_high;

    assign trim    = state[adc][63:56];
    assign at_low  = trim == -8'sd128;
    assign at_high = trim == 8'sd127;

    // A register write also wins over a restore in the same cycle
    always_comb begin
      trim_next[adc] = trim;
      if (trim_write[adc]) begin
        trim_next[adc] = trim_wdata;
      end else if (load) begin
        trim_next[adc] = restore[64*adc+56 +: 8];
      end else if (update && auto_trim && trim_down[adc] && !at_low) begin
        trim_next[adc] = trim - 8'sd1;
      end else if (update && auto_trim && trim_up[adc] && !at_high) begin
        trim_next[adc] = trim + 8'sd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  logic state_clk_en;
  logic state_clk;

  assign state_clk_en = !rst_n | update | load | trim_wr0 | trim_wr1;

  orr_clk_gate u_state_gate (
    .clk       (clk),
    .enable    (state_clk_en),
    .test_mode (test_mode),
    .gclk      (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int adc = 0; adc < 2; adc++) begin
        if (load) begin
          state[adc][55:0] <= restore[64*adc +: 56];
        end else if (update) begin
          state[adc][55:0] <= {skw_next[adc], pow_next[adc], off_next[adc]};
        end
        state[adc][63:56] <= trim_next[adc];
      end
    end
  end

  assign state0 = state[0];
  assign state1 = state[1];

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic         capture;
  logic         shadow_clk_en;
  logic         shadow_clk;
  logic [127:0] shadow;

  assign capture       = take_line[5];
  assign shadow_clk_en = !rst_n | capture;

  orr_clk_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_clk_en),
    .test_mode (test_mode),
    .gclk      (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (capture) begin
      shadow <= state;
    end
  end

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic [31:0] beat;

  always_comb begin
    beat = '0;
    for (int b = 0; b < 4; b++) begin
      beat = beat | (shadow[32*b +: 32] & {32{take_line[6+b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_wdata <= '0;
    end else begin
      snap_wdata <= beat;
    end
  end

endmodule
