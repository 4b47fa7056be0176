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

  // The 13 x 16 product is split into four 13 x 4 rows, one per gain nibble,
  // so that a row fits one core cycle and the rows are summed in the next.
  logic signed [4:0]  nibble0 [4];
  logic signed [4:0]  nibble1 [4];
  logic signed [16:0] part0   [4];
  logic signed [16:0] part1   [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      nibble0[k] = $signed({1'b0, gain0[4*k +: 4]});
      nibble1[k] = $signed({1'b0, gain1[4*k +: 4]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      part0[k] <= 17'(diff0 * nibble0[k]);
      part1[k] <= 17'(diff1 * nibble1[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum and round
  // --------------------------------------------------------------------------

  // Written as one sum so that synthesis builds a carry-save tree of the four
  // rows and the rounding constant, closed by a single carry-propagate adder.
  logic signed [28:0] sum0;
  logic signed [28:0] sum1;
  logic signed [14:0] scaled0;
  logic signed [14:0] scaled1;

  assign sum0 = 29'(part0[0])
              + 29'($signed({part0[1], 4'd0}))
              + 29'($signed({part0[2], 8'd0}))
              + 29'($signed({part0[3], 12'd0}))
              + ROUND;
  assign sum1 = 29'(part1[0])
              + 29'($signed({part1[1], 4'd0}))
              + 29'($signed({part1[2], 8'd0}))
              + 29'($signed({part1[3], 12'd0}))
              + ROUND;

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
