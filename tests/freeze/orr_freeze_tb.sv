// ============================================================================
// orr_freeze_tb.sv    Freeze path latency from every lane
// ============================================================================

`timescale 1ns/1ps

module orr_freeze_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.909;
  localparam real LANE_PERIOD   = 0.909;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real LANE_SETUP    = 0.2;

  localparam int  MARKER_PERIOD = 128;
  localparam int  ALIGN_LIMIT   = 4000;
  localparam int  QUIET_CYCLES  = 64;
  localparam int  QUIET_LIMIT   = 4000;
  localparam int  STAGE_LIMIT   = 64;
  localparam int  EXPECTED      = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_clk   = 1'b0;
  logic       hclk       = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       hresetn    = 1'b0;
  logic [7:0] lane_clk   = '0;
  logic [7:0] lane_rst_n = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      #(0.05 + 0.103 * k);
      forever #(LANE_PERIOD / 2.0) lane_clk[k] = ~lane_clk[k];
    end
  end

  initial begin
    repeat (32) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_reset
    initial begin
      repeat (16) @(posedge lane_clk[k]);
      lane_rst_n[k] = 1'b1;
    end
  end

  // ==========================================================================
  // Lane stimulus
  // ==========================================================================

  // Small codes keep every sample far from the clip thresholds. The marker
  // sits on the same word number in every lane.
  logic [7:0][24:0] lane_word;
  logic [7:0]       clip_request = '0;

  for (genvar k = 0; k < 8; k++) begin : g_lane_data
    int unsigned word_count = 0;
    int unsigned state      = 32'h1357_9bdf + k;

    initial lane_word[k] = '0;

    always @(posedge lane_clk[k]) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      #(LANE_SETUP);
      lane_word[k][11:0]  <= clip_request[k] ? 12'h7ff : 12'(signed'(8'(state)));
      lane_word[k][23:12] <= 12'(signed'(8'(state >> 8)));
      lane_word[k][24]    <= (word_count % MARKER_PERIOD) == 0;
      clip_request[k]     <= 1'b0;
      word_count++;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  wire [191:0]     out_sample;
  wire [15:0]      out_overrange;
  wire             out_valid;
  wire [7:0][15:0] lane_trim;
  wire [31:0]      hrdata;
  wire             hreadyout;
  wire             hresp;
  wire [22:0]      scan_out;

  orr_top dut (
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_clk4     (lane_clk[4]),
    .lane_clk5     (lane_clk[5]),
    .lane_clk6     (lane_clk[6]),
    .lane_clk7     (lane_clk[7]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane0_data    (lane_word[0][23:0]),
    .lane1_data    (lane_word[1][23:0]),
    .lane2_data    (lane_word[2][23:0]),
    .lane3_data    (lane_word[3][23:0]),
    .lane4_data    (lane_word[4][23:0]),
    .lane5_data    (lane_word[5][23:0]),
    .lane6_data    (lane_word[6][23:0]),
    .lane7_data    (lane_word[7][23:0]),
    .lane0_marker  (lane_word[0][24]),
    .lane1_marker  (lane_word[1][24]),
    .lane2_marker  (lane_word[2][24]),
    .lane3_marker  (lane_word[3][24]),
    .lane4_marker  (lane_word[4][24]),
    .lane5_marker  (lane_word[5][24]),
    .lane6_marker  (lane_word[6][24]),
    .lane7_marker  (lane_word[7][24]),
    .lane0_trim    (lane_trim[0]),
    .lane1_trim    (lane_trim[1]),
    .lane2_trim    (lane_trim[2]),
    .lane3_trim    (lane_trim[3]),
    .lane4_trim    (lane_trim[4]),
    .lane5_trim    (lane_trim[5]),
    .lane6_trim    (lane_trim[6]),
    .lane7_trim    (lane_trim[7]),
    .out_sample    (out_sample),
    .out_overrange (out_overrange),
    .out_valid     (out_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (32'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (32'd0),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Freeze path registers
  // ==========================================================================

  // Cycle 4 is the first register of the estimator's enable line, which
  // holds the inverted freeze.
  logic [7:0] clip_flag;
  logic [7:0] request;
  logic       top_freeze;
  logic [7:0] hold;
  logic [7:0] enable_off;

  assign clip_flag  = {|dut.u_lane7.u_deskew.clip, |dut.u_lane6.u_deskew.clip,
                       |dut.u_lane5.u_deskew.clip, |dut.u_lane4.u_deskew.clip,
                       |dut.u_lane3.u_deskew.clip, |dut.u_lane2.u_deskew.clip,
                       |dut.u_lane1.u_deskew.clip, |dut.u_lane0.u_deskew.clip};
  assign request    = {dut.u_lane7.u_correct.frz_req, dut.u_lane6.u_correct.frz_req,
                       dut.u_lane5.u_correct.frz_req, dut.u_lane4.u_correct.frz_req,
                       dut.u_lane3.u_correct.frz_req, dut.u_lane2.u_correct.frz_req,
                       dut.u_lane1.u_correct.frz_req, dut.u_lane0.u_correct.frz_req};
  assign top_freeze = dut.u_freeze.frz_hold;
  assign hold       = {dut.u_lane7.frz_hold_q, dut.u_lane6.frz_hold_q,
                       dut.u_lane5.frz_hold_q, dut.u_lane4.frz_hold_q,
                       dut.u_lane3.frz_hold_q, dut.u_lane2.frz_hold_q,
                       dut.u_lane1.frz_hold_q, dut.u_lane0.frz_hold_q};
  assign enable_off = ~{dut.u_lane7.u_estim.run_line[0], dut.u_lane6.u_estim.run_line[0],
                        dut.u_lane5.u_estim.run_line[0], dut.u_lane4.u_estim.run_line[0],
                        dut.u_lane3.u_estim.run_line[0], dut.u_lane2.u_estim.run_line[0],
                        dut.u_lane1.u_estim.run_line[0], dut.u_lane0.u_estim.run_line[0]};

  // Registers are read between edges, so cycle n is the value loaded at edge n
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  wire quiet = clip_flag == '0 && request == '0 && !top_freeze && hold == '0 && enable_off == '0;

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FREEZE FAIL %0.3f ns: %s", $realtime, text);
  endtask

  task automatic wait_quiet(output bit ok);
    int run   = 0;
    int spent = 0;
    while (run < QUIET_CYCLES && spent < QUIET_LIMIT) begin
      @(negedge core_clk);
      run = quiet ? run + 1 : 0;
      spent++;
    end
    ok = run >= QUIET_CYCLES;
  endtask

  task automatic measure_lane(input int lane);
    bit ok;
    int start;
    int request_cycle;
    int top_cycle;
    int hold_cycle   [8];
    int enable_cycle [8];
    int latency;
    int hold_first;
    int hold_last;
    int spent;

    wait_quiet(ok);
    if (!ok) begin
      fail($sformatf("lane %0d: freeze path never quiet before the clip", lane));
      return;
    end

    // Clip one sample of the lane and find it at the deskew output
    @(posedge lane_clk[lane]);
    clip_request[lane] = 1'b1;
    spent = 0;
    do begin
      @(negedge core_clk);
      spent++;
    end while (!clip_flag[lane] && spent < 200);
    if (!clip_flag[lane]) begin
      fail($sformatf("lane %0d: clip never reached the deskew output", lane));
      return;
    end
    start         = core_cycle;
    request_cycle = -1;
    top_cycle     = -1;
    foreach (hold_cycle[k]) hold_cycle[k] = -1;
    foreach (enable_cycle[k]) enable_cycle[k] = -1;

    for (int n = 0; n <= STAGE_LIMIT; n++) begin
      if (n > 0) @(negedge core_clk);
      if (request_cycle < 0 && request[lane]) request_cycle = core_cycle - start;
      if (top_cycle < 0 && top_freeze) top_cycle = core_cycle - start;
      for (int k = 0; k < 8; k++) begin
        if (hold_cycle[k] < 0 && hold[k]) hold_cycle[k] = core_cycle - start;
        if (enable_cycle[k] < 0 && enable_off[k]) enable_cycle[k] = core_cycle - start;
      end
    end

    latency    = -1;
    hold_first = STAGE_LIMIT;
    hold_last  = -1;
    for (int k = 0; k < 8; k++) begin
      hold_first = hold_cycle[k] < hold_first ? hold_cycle[k] : hold_first;
      hold_last  = hold_cycle[k] > hold_last ? hold_cycle[k] : hold_last;
      if (enable_cycle[k] < 0) begin
        fail($sformatf("lane %0d: estimator enable of lane %0d never dropped", lane, k));
      end else if (enable_cycle[k] > latency) begin
        latency = enable_cycle[k];
      end
      if (hold_cycle[k] != 3) begin
        fail($sformatf("lane %0d: frz_hold of lane %0d at cycle %0d, expected 3", lane, k,
                       hold_cycle[k]));
      end
      if (enable_cycle[k] != EXPECTED) begin
        fail($sformatf("lane %0d: accumulate enable of lane %0d at cycle %0d, expected %0d", lane, k,
                       enable_cycle[k], EXPECTED));
      end
    end
    if (request_cycle != 1) begin
      fail($sformatf("lane %0d: frz_req at cycle %0d, expected 1", lane, request_cycle));
    end
    if (top_cycle != 2) begin
      fail($sformatf("lane %0d: top freeze register at cycle %0d, expected 2", lane, top_cycle));
    end

    $display("FREEZE lane %0d: clip 0, frz_req %0d, top freeze %0d, frz_hold %0d to %0d, latency %0d",
             lane, request_cycle, top_cycle, hold_first, hold_last, latency);
  endtask

  initial begin
    int spent = 0;

    while (out_valid !== 1'b1 && spent < ALIGN_LIMIT) begin
      @(negedge core_clk);
      spent++;
    end
    if (out_valid !== 1'b1) begin
      fail("lanes never aligned (out_valid stays low)");
    end else begin
      $display("FREEZE aligned at core cycle %0d", core_cycle);
      for (int lane = 0; lane < 8; lane++) begin
        measure_lane(lane);
      end
    end

    if (errors == 0) begin
      $display("FREEZE PASS");
    end else begin
      $display("FREEZE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
