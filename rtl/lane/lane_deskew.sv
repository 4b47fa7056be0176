// ============================================================================
// lane_deskew.sv    Deskew delay line and clip detection
// ============================================================================

module lane_deskew (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [24:0]        in_word,
  input  logic               in_valid,
  input  logic [2:0]         deskew,
  input  logic signed [11:0] clip_hi0,
  input  logic signed [11:0] clip_lo0,
  input  logic signed [11:0] clip_hi1,
  input  logic signed [11:0] clip_lo1,
  output logic signed [11:0] raw0,
  output logic signed [11:0] raw1,
  output logic [1:0]         clip,
  output logic [1:0]         clip_high,
  output logic               marker,
  output logic               valid
);

  localparam int                 DEPTH     = 8;
  localparam logic signed [11:0] FULL_HIGH = 12'sh7FF;
  localparam logic signed [11:0] FULL_LOW  = 12'sh800;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic [24:0] line_word  [DEPTH];
  logic        line_valid [DEPTH];

  always_ff @(posedge clk) begin
    line_word[0] <= in_word;
    for (int i = 1; i < DEPTH; i++) begin
      line_word[i] <= line_word[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap and clip detection
  // --------------------------------------------------------------------------

  logic [24:0]        tap_word;
  logic               tap_valid;
  logic signed [11:0] tap0;
  logic signed [11:0] tap1;
  logic               full_hi0;
  logic               full_lo0;
  logic               full_hi1;
  logic               full_lo1;
  logic               above0;
  logic               below0;
  logic               above1;
  logic               below1;

  assign tap_word  = line_word[deskew];
  assign tap_valid = line_valid[deskew];
  assign tap0      = tap_word[11:0];
  assign tap1      = tap_word[23:12];

  assign full_hi0 = tap0 == FULL_HIGH;
  assign full_lo0 = tap0 == FULL_LOW;
  assign full_hi1 = tap1 == FULL_HIGH;
  assign full_lo1 = tap1 == FULL_LOW;
  assign above0   = tap0 >= clip_hi0;
  assign below0   = tap0 <= clip_lo0;
  assign above1   = tap1 >= clip_hi1;
  assign below1   = tap1 <= clip_lo1;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    raw0   <= tap0;
    raw1   <= tap1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip      <= '0;
      clip_high <= '0;
      marker    <= 1'b0;
      valid     <= 1'b0;
    end else begin
      clip[0]      <= tap_valid & (full_hi0 | full_lo0 | above0 | below0);
      clip[1]      <= tap_valid & (full_hi1 | full_lo1 | above1 | below1);
      clip_high[0] <= full_hi0 | above0;
      clip_high[1] <= full_hi1 | above1;
      marker       <= tap_valid & tap_word[24];
      valid        <= tap_valid;
    end
  end

endmodule
