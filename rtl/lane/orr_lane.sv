// ============================================================================
// orr_lane.sv    Lane partition top
// ============================================================================

module orr_lane (
  // South edge
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [23:0] lane_data,
  input  logic        lane_marker,
  output logic [15:0] trim_code,

  // North edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [23:0] smp_data,
  output logic [1:0]  smp_clip,
  output logic        smp_marker,
  output logic        smp_valid,
  output logic        frz_req,
  input  logic        frz_hold,
  input  logic [23:0] nbr_data,
  input  logic        snap_take,
  input  logic        snap_load,
  input  logic [31:0] snap_rdata,
  output logic [31:0] snap_wdata,
  input  logic        reg_sel,
  input  logic        reg_wr,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic lane_clock;
  logic core_clock;
  logic lane_reset_n;
  logic core_reset_n;

  orr_clk_mux u_lane_clk_mux (
    .clk       (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  orr_clk_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  orr_rst_sync u_lane_rst_sync (
    .clk       (lane_clock),
    .test_mode (test_mode),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_reset_n)
  );

  // core_rst_n is already synchronous to core_clk, so one register suffices
  always_ff @(posedge core_clock) begin
    core_reset_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // North input registers
  // --------------------------------------------------------------------------

  logic        frz_hold_q;
  logic [23:0] nbr_q;
  logic        snap_take_q;
  logic        snap_load_q;
  logic [31:0] snap_rdata_q;

  // These carry no reset, because core_rst_n is registered beside them and
  // the logic that reads them is held in reset for the same cycles.
  always_ff @(posedge core_clock) begin
    frz_hold_q   <= frz_hold;
    nbr_q        <= nbr_data;
    snap_take_q  <= snap_take;
    snap_load_q  <= snap_load;
    snap_rdata_q <= snap_rdata;
  end

  // --------------------------------------------------------------------------
  // Capture and elastic buffer
  // --------------------------------------------------------------------------

  logic [24:0] capture_word;
  logic [24:0] ebuf_word;
  logic        ebuf_valid;
  logic        wr_running;

  lane_capture u_capture (
    .clk         (lane_clock),
    .rst_n       (lane_reset_n),
    .lane_data   (lane_data),
    .lane_marker (lane_marker),
    .word        (capture_word)
  );

  logic ebuf_overrun;
  logic ebuf_underrun;

  lane_ebuf u_ebuf (
    .lane_clk   (lane_clock),
    .lane_rst_n (lane_reset_n),
    .wr_word    (capture_word),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .rd_word    (ebuf_word),
    .rd_valid   (ebuf_valid),
    .wr_running (wr_running),
    .overrun    (ebuf_overrun),
    .underrun   (ebuf_underrun),
    .test_mode  (test_mode)
  );

  // --------------------------------------------------------------------------
  // Register slice
  // --------------------------------------------------------------------------

  logic               auto_trim;
  logic [2:0]         deskew;
  logic [19:0]        trim_th;
  logic [15:0]        gain0;
  logic [15:0]        gain1;
  logic signed [11:0] offset0;
  logic signed [11:0] offset1;
  logic signed [11:0] clip_hi0;
  logic signed [11:0] clip_hi1;
  logic signed [11:0] clip_lo0;
  logic signed [11:0] clip_lo1;
  logic               trim_wr0;
  logic               trim_wr1;
  logic [7:0]         trim_wdata;
  logic [63:0]        state0;
  logic [63:0]        state1;

  lane_regs u_regs (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .reg_sel    (reg_sel),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .smp_valid  (smp_valid),
    .wr_running (wr_running),
    .overrun    (ebuf_overrun),
    .underrun   (ebuf_underrun),
    .state0     (state0),
    .state1     (state1),
    .auto_trim  (auto_trim),
    .deskew     (deskew),
    .trim_th    (trim_th),
    .gain0      (gain0),
    .gain1      (gain1),
    .offset0    (offset0),
    .offset1    (offset1),
    .clip_hi0   (clip_hi0),
    .clip_hi1   (clip_hi1),
    .clip_lo0   (clip_lo0),
    .clip_lo1   (clip_lo1),
    .trim_wr0   (trim_wr0),
    .trim_wr1   (trim_wr1),
    .trim_wdata (trim_wdata)
  );

  // --------------------------------------------------------------------------
  // Deskew and correction
  // --------------------------------------------------------------------------

  logic signed [11:0] raw0;
  logic signed [11:0] raw1;
  logic [1:0]         clip;
  logic [1:0]         clip_high;
  logic               deskew_marker;
  logic               deskew_valid;

  lane_deskew u_deskew (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_word   (ebuf_word),
    .in_valid  (ebuf_valid),
    .deskew    (deskew),
    .clip_hi0  (clip_hi0),
    .clip_lo0  (clip_lo0),
    .clip_hi1  (clip_hi1),
    .clip_lo1  (clip_lo1),
    .raw0      (raw0),
    .raw1      (raw1),
    .clip      (clip),
    .clip_high (clip_high),
    .marker    (deskew_marker),
    .valid     (deskew_valid)
  );

  lane_correct u_correct (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .raw0       (raw0),
    .raw1       (raw1),
    .clip       (clip),
    .clip_high  (clip_high),
    .marker     (deskew_marker),
    .valid      (deskew_valid),
    .gain0      (gain0),
    .gain1      (gain1),
    .offset0    (offset0),
    .offset1    (offset1),
    .smp_data   (smp_data),
    .smp_clip   (smp_clip),
    .smp_marker (smp_marker),
    .smp_valid  (smp_valid),
    .frz_req    (frz_req)
  );

  // --------------------------------------------------------------------------
  // Estimators and trim
  // --------------------------------------------------------------------------

  lane_estim u_estim (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .smp_data     (smp_data),
    .frz_hold_q   (frz_hold_q),
    .nbr_q        (nbr_q),
    .snap_take_q  (snap_take_q),
    .snap_load_q  (snap_load_q),
    .snap_rdata_q (snap_rdata_q),
    .snap_wdata   (snap_wdata),
    .auto_trim    (auto_trim),
    .trim_th      (trim_th),
    .trim_wr0     (trim_wr0),
    .trim_wr1     (trim_wr1),
    .trim_wdata   (trim_wdata),
    .state0       (state0),
    .state1       (state1)
  );

  lane_trim u_trim (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .trim0     (state0[63:56]),
    .trim1     (state1[63:56]),
    .trim_code (trim_code)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL leaves them open
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 2'b00;

endmodule
