// ============================================================================
// lane_correct.sv    Offset and gain correction pipeline
// ============================================================================

module lane_correct (
  input  logic               clk,
  input  logic               rst_n,

  // Deskew output register
  input  logic signed [11:0] raw0,
  input  logic signed [11:0] raw1,
  input  logic [1:0]         clip,
  input  logic [1:0]         clip_high,
  input  logic               marker,
  input  logic               valid,

  // Correction settings
  input  logic [15:0]        gain0,
  input  logic [15:0]        gain1,
  input  logic signed [11:0] offset0,
  input  logic signed [11:0] offset1,

  // Output registers
  output logic [23:0]        smp_data,
  output logic [1:0]         smp_clip,
  output logic               smp_marker,
  output logic               smp_valid,
  output logic               frz_req
);

  localparam logic signed [28:0] ROUND     = 29'sd8192;
  localparam logic signed [11:0] FULL_HIGH = 12'sh7FF;
  localparam logic signed [11:0] FULL_LOW  = 12'sh800;

  // --------------------------------------------------------------------------
  // Freeze request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frz_req <= 1'b1;
    end else begin
      frz_req <= clip[0] | clip[1] | ~valid;
    end
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [1:0] clip_pipe      [3];
  logic [1:0] clip_high_pipe [3];
  logic       marker_pipe    [3];
  logic       valid_pipe     [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        clip_pipe[i]      <= '0;
        clip_high_pipe[i] <= '0;
        marker_pipe[i]    <= 1'b0;
        valid_pipe[i]     <= 1'b0;
      end
    end else begin
      clip_pipe[0]      <= clip;
      clip_high_pipe[0] <= clip_high;
      marker_pipe[0]    <= marker;
      valid_pipe[0]     <= valid;
      for (int i = 1; i < 3; i++) begin
        clip_pipe[i]      <= clip_pipe[i-1];
        clip_high_pipe[i] <= clip_high_pipe[i-1];
        marker_pipe[i]    <= marker_pipe[i-1];
        valid_pipe[i]     <= valid_pipe[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: offset
  // --------------------------------------------------------------------------

  logic signed [12:0] diff0;
  logic signed [12:0] diff1;

  always_ff @(posedge clk) begin
    diff0 <= 13'(raw0) - 13'(offset0);
    diff1 <= 13'(raw1) - 13'(offset1);
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products
  // --------------------------------------------------------------------------

  // The 13 x 16 product is split into two 13 x 8 halves so that each half
  // and the sum that joins them fit one core cycle.
  logic signed [8:0]  gain0_lo;
  logic signed [8:0]  gain0_hi;
  logic signed [8:0]  gain1_lo;
  logic signed [8:0]  gain1_hi;
  logic signed [20:0] prod0_lo;
  logic signed [20:0] prod0_hi;
  logic signed [20:0] prod1_lo;
  logic signed [20:0] prod1_hi;

  assign gain0_lo = $signed({1'b0, gain0[7:0]});
  assign gain0_hi = $signed({1'b0, gain0[15:8]});
  assign gain1_lo = $signed({1'b0, gain1[7:0]});
  assign gain1_hi = $signed({1'b0, gain1[15:8]});

  always_ff @(posedge clk) begin
    prod0_lo <= 21'(diff0 * gain0_lo);
    prod0_hi <= 21'(diff0 * gain0_hi);
    prod1_lo <= 21'(diff1 * gain1_lo);
    prod1_hi <= 21'(diff1 * gain1_hi);
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum and round
  // --------------------------------------------------------------------------

  logic signed [28:0] sum0;
  logic signed [28:0] sum1;
  logic signed [14:0] scaled0;
  logic signed [14:0] scaled1;

  assign sum0 = $signed({prod0_hi, 8'd0}) + 29'(prod0_lo) + ROUND;
  assign sum1 = $signed({prod1_hi, 8'd0}) + 29'(prod1_lo) + ROUND;

  always_ff @(posedge clk) begin
    scaled0 <= 15'(sum0 >>> 14);
    scaled1 <= 15'(sum1 >>> 14);
  end

  // --------------------------------------------------------------------------
  // Stage 4: saturate, full-scale clipped samples, output register
  // --------------------------------------------------------------------------

  logic signed [11:0] sat0;
  logic signed [11:0] sat1;
  logic signed [11:0] out0;
  logic signed [11:0] out1;
  logic               valid_out;

  always_comb begin
    if (scaled0 > 15'sd2047) begin
      sat0 = FULL_HIGH;
    end else if (scaled0 < -15'sd2048) begin
      sat0 = FULL_LOW;
    end else begin
      sat0 = scaled0[11:0];
    end
  end

  always_comb begin
    if (scaled1 > 15'sd2047) begin
      sat1 = FULL_HIGH;
    end else if (scaled1 < -15'sd2048) begin
      sat1 = FULL_LOW;
    end else begin
      sat1 = scaled1[11:0];
    end
  end

  assign out0      = clip_pipe[2][0] ? (clip_high_pipe[2][0] ? FULL_HIGH : FULL_LOW) : sat0;
  assign out1      = clip_pipe[2][1] ? (clip_high_pipe[2][1] ? FULL_HIGH : FULL_LOW) : sat1;
  assign valid_out = valid_pipe[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_data   <= '0;
      smp_clip   <= '0;
      smp_marker <= 1'b0;
      smp_valid  <= 1'b0;
    end else begin
      smp_data   <= valid_out ? {out1, out0} : 24'd0;
      smp_clip   <= valid_out ? clip_pipe[2] : 2'd0;
      smp_marker <= valid_out & marker_pipe[2];
      smp_valid  <= valid_out;
    end
  end

endmodule
