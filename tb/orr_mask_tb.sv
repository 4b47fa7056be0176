// ============================================================================
// orr_mask_tb.sv    Freeze mask testbench of orr_top
// ============================================================================

`timescale 1ns/1ps

module orr_mask_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real HCLK_PERIOD   = 2.5;
  localparam real LANE_SETUP    = 0.2;
  localparam real AHB_DRIVE     = 0.5;
  localparam int  MARKER_PERIOD = 128;
  localparam int  AHB_LIMIT     = 200;
  localparam int  ALIGN_LIMIT   = 2000;

  // Constant inputs: even sub-ADCs at DC_EVEN and odd ones at DC_ODD, so
  // that every skew term is zero and offset and power follow a known sequence
  localparam logic signed [11:0] DC_EVEN   = 12'sd1000;
  localparam logic signed [11:0] DC_ODD    = -12'sd600;
  localparam logic signed [11:0] FULL_HIGH = 12'sd2047;

  // A stuck lane's two samples form a run of two among the constant inputs.
  // The interpolated values are those of the model's coefficient table.
  localparam logic signed [11:0] REPLACED_EVEN = -12'sd610;
  localparam logic signed [11:0] REPLACED_ODD  = 12'sd1019;

  // Stream cycles of a masked lane's invalid samples that reach the
  // estimates before the freeze (a freeze 5 cycles later than unmasked)
  localparam int  MASKED_GAP    = 4;

  localparam int  BLOCK         = 256;
  localparam int  LANE_WINDOW   = 600;

  localparam int  RESP_OKAY     = 0;
  localparam int  RESP_ERROR    = 1;
  localparam int  RESP_ABORT    = 2;
  localparam int  RESP_HANG     = 3;

  localparam int  OUT_OFF       = 0;
  localparam int  OUT_DC        = 1;
  localparam int  OUT_REPLACED  = 2;
  localparam int  OUT_FLAGGED   = 3;

  // Register map
  localparam logic [31:0] REG_CTRL     = 32'h0000_0004;
  localparam logic [31:0] REG_STATUS   = 32'h0000_0100;
  localparam logic [31:0] REG_EVENTS   = 32'h0000_0104;
  localparam logic [31:0] REG_ALIGNS   = 32'h0000_0108;
  localparam logic [31:0] REG_FRZ_MASK = 32'h0000_010C;

  localparam int LANE_CTRL    = 0;
  localparam int LANE_TRIM_TH = 3;
  localparam int LANE_EST0_LO = 12;
  localparam int LANE_EST0_HI = 13;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real         core_period = 0.909;
  logic        clocks_go   = 1'b0;
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        hresetn     = 1'b0;
  logic        lane_clk   [8];
  logic        lane_rst_n [8];
  logic [24:0] lane_word  [8];
  wire  [15:0] lane_trim  [8];

  logic        h_sel   = 1'b0;
  logic [1:0]  h_trans = 2'b00;
  logic        h_write = 1'b0;
  logic [31:0] h_addr  = '0;
  logic [31:0] h_wdata = '0;
  logic [2:0]  h_size  = 3'd2;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  wire  [191:0] out_sample;
  wire  [15:0]  out_overrange;
  wire          out_valid;
  wire  [22:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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
    .hsel          (h_sel),
    .htrans        (h_trans),
    .hwrite        (h_write),
    .haddr         (h_addr),
    .hwdata        (h_wdata),
    .hsize         (h_size),
    .hburst        (3'b000),
    .hprot         (4'b0011),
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
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Own generator, so that a run repeats from its +seed whatever the simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic real random_real();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return real'(random_state) / 4294967296.0;
  endfunction

  // ==========================================================================
  // Core clock and hclk
  // ==========================================================================

  // Edges are placed on absolute times, so rounding to 1 ps never accumulates
  initial begin
    int half;
    half = 0;
    wait (clocks_go);
    forever begin
      half++;
      #(real'(half) * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    int half;
    half = 0;
    wait (clocks_go);
    forever begin
      half++;
      #(0.37 + real'(half) * HCLK_PERIOD / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  int      core_cycles    = 0;
  realtime last_hclk_edge = 0.0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Every lane counts its words from the same start, so the markers carry
  // one word number. A stuck lane sends full scale on both sub-ADCs, and a
  // clip request sends full scale on one sample of the next word.
  logic [7:0]  lane_stuck   = '0;
  logic [15:0] clip_request = '0;
  real         lane_phase [8];
  int          lane_words [8];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    initial begin
      int cycle;
      lane_clk[k]   = 1'b0;
      lane_word[k]  = '0;
      lane_rst_n[k] = 1'b0;
      lane_words[k] = 0;
      wait (clocks_go);
      cycle = 0;
      forever begin
        #(lane_phase[k] + real'(cycle) * core_period - $realtime);
        lane_clk[k] = 1'b1;
        #(LANE_SETUP);
        lane_word[k][11:0]  = (lane_stuck[k] || clip_request[2 * k]) ? FULL_HIGH : DC_EVEN;
        lane_word[k][23:12] = (lane_stuck[k] || clip_request[2 * k + 1]) ? FULL_HIGH : DC_ODD;
        lane_word[k][24]    = (lane_words[k] % MARKER_PERIOD) == 0;
        clip_request[2 * k +: 2] = 2'b00;
        lane_words[k]++;
        #(lane_phase[k] + (real'(cycle) + 0.5) * core_period - $realtime);
        lane_clk[k] = 1'b0;
        cycle++;
      end
    end
  end

  task automatic wait_lane_edge(input int lane);
    int start;
    start = lane_words[lane];
    wait (lane_words[lane] != start);
  endtask

  task automatic clip_sample(input int sub_adc);
    clip_request[sub_adc] = 1'b1;
    wait (!clip_request[sub_adc]);
  endtask

  task automatic lane_reset_pulse(input int lane, input int edges);
    wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b0;
    repeat (edges) wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
  endtask

  // Resets at their minimum lengths from time 0
  task automatic release_resets(input logic lanes);
    fork
      begin
        repeat (4) @(posedge hclk);
        #(AHB_DRIVE);
        hresetn = 1'b1;
      end
      begin
        repeat (16) @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
      end
      begin
        if (lanes) begin
          repeat (8) wait_lane_edge(0);
          for (int k = 0; k < 8; k++) begin
            lane_rst_n[k] = 1'b1;
          end
        end
      end
    join
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int ahb_phase = -1;

  task automatic ahb_step();
    @(posedge hclk);
    #(AHB_DRIVE);
  endtask

  task automatic ahb_idle();
    h_sel     = 1'b0;
    h_trans   = 2'b00;
    h_write   = 1'b0;
    h_addr    = '0;
    h_wdata   = '0;
    h_size    = 3'd2;
    ahb_phase = -1;
  endtask

  task automatic ahb_xfer(input logic [31:0] address, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp);
    logic ready;
    logic error_flag;
    int   cycles;
    rdata = '0;
    resp  = RESP_HANG;
    if (!($realtime - last_hclk_edge > AHB_DRIVE - 0.01 && $realtime - last_hclk_edge < AHB_DRIVE + 0.01)) begin
      ahb_step();
    end
    if (!hresetn) begin
      resp = RESP_ABORT;
      return;
    end

    // Address phase
    h_sel     = 1'b1;
    h_trans   = 2'b10;
    h_addr    = address;
    h_write   = write;
    h_size    = 3'd2;
    ahb_phase = 0;
    cycles    = 0;
    forever begin
      #(0.05);
      ready = hreadyout;
      ahb_step();
      if (!hresetn) begin
        ahb_idle();
        resp = RESP_ABORT;
        return;
      end
      if (ready) begin
        break;
      end
      cycles++;
      if (cycles > AHB_LIMIT) begin
        fail($sformatf("AHB address phase at 0x%08h never accepted", address));
        ahb_idle();
        return;
      end
    end

    // Data phase
    h_sel     = 1'b0;
    h_trans   = 2'b00;
    h_write   = 1'b0;
    h_addr    = '0;
    h_wdata   = write ? wdata : 32'h0;
    ahb_phase = 1;
    cycles    = 0;
    forever begin
      #(0.05);
      ready      = hreadyout;
      error_flag = hresp;
      rdata      = hrdata;
      ahb_step();
      if (!hresetn) begin
        ahb_idle();
        resp = RESP_ABORT;
        return;
      end
      if (ready) begin
        resp = error_flag ? RESP_ERROR : RESP_OKAY;
        break;
      end
      cycles++;
      ahb_phase++;
      if (cycles > AHB_LIMIT) begin
        fail($sformatf("AHB access to 0x%08h hung", address));
        ahb_idle();
        return;
      end
    end
    ahb_idle();
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          resp;
    ahb_xfer(address, 1'b1, data, unused, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%08h: response %0d, expected OKAY", data, address, resp));
    end
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    int resp;
    ahb_xfer(address, 1'b0, 32'h0, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of 0x%08h: response %0d, expected OKAY", address, resp));
    end
  endtask

  task automatic reg_check(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%08h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  task automatic expect_error(input logic [31:0] address, input logic write);
    logic [31:0] data;
    int          resp;
    ahb_xfer(address, write, 32'hFFFF_FFFF, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s of 0x%08h: response %0d, expected ERROR", write ? "write" : "read", address, resp));
    end
  endtask

  function automatic logic [31:0] lane_reg(input int lane, input int register);
    return 32'h1000 + 32'h100 * lane + 4 * register;
  endfunction

  // Poll until core-domain accesses are answered again after a core reset
  task automatic recover_core_access(input string when);
    logic [31:0] data;
    int          resp;
    int          tries;
    tries = 0;
    resp  = RESP_ERROR;
    while (resp == RESP_ERROR && tries < 20) begin
      repeat (3) @(posedge hclk);
      ahb_xfer(REG_EVENTS, 1'b0, 32'h0, data, resp);
      tries++;
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: core-domain accesses do not recover (response %0d)", when, resp));
    end
  endtask

  // ==========================================================================
  // Output and trim monitors
  // ==========================================================================

  int   out_mode     = OUT_OFF;
  int   out_lane     = 0;
  int   out_checked  = 0;
  int   out_errors   = 0;
  logic trim_watch   = 1'b0;
  int   trim_errors  = 0;
  int   rises        = 0;
  int   falls        = 0;
  logic last_valid   = 1'b0;

  always @(posedge core_clk) begin
    #(0.4 * core_period);
    if (core_rst_n) begin
      if (out_valid === 1'b1 && last_valid !== 1'b1) rises++;
      if (out_valid !== 1'b1 && last_valid === 1'b1) falls++;
      last_valid = out_valid;
    end else begin
      last_valid = 1'b0;
    end
    if (out_mode != OUT_OFF) begin
      check_output();
    end
    if (trim_watch) begin
      for (int k = 0; k < 8; k++) begin
        if (lane_trim[k] !== 16'h0) begin
          trim_errors++;
          if (trim_errors <= 4) fail($sformatf("lane%0d_trim moved to 0x%04h", k, lane_trim[k]));
        end
      end
    end
  end

  // Each sample is the constant input of its sub-ADC, except on the lane
  // (or pair of lanes) under test
  task automatic check_output();
    logic signed [11:0] want;
    logic               flag;
    int                 lane;
    if (out_valid !== 1'b1) begin
      out_errors++;
      if (out_errors <= 4) fail("out_valid low while the outputs are checked");
      return;
    end
    for (int s = 0; s < 16; s++) begin
      lane = s / 2;
      want = (s % 2 == 0) ? DC_EVEN : DC_ODD;
      flag = 1'b0;
      if (out_mode == OUT_REPLACED && lane == out_lane) begin
        want = (s % 2 == 0) ? REPLACED_EVEN : REPLACED_ODD;
      end else if (out_mode == OUT_FLAGGED && (lane == out_lane || lane == out_lane + 1)) begin
        want = FULL_HIGH;
        flag = 1'b1;
      end
      if (out_sample[12 * s +: 12] !== want || out_overrange[s] !== flag) begin
        out_errors++;
        if (out_errors <= 4) begin
          fail($sformatf("sample %0d is %0d with overrange %0b, expected %0d with %0b",
                         s, $signed(out_sample[12 * s +: 12]), out_overrange[s], want, flag));
        end
      end
    end
    out_checked++;
  endtask

  task automatic watch_outputs(input int mode, input int lane);
    out_mode = mode;
    out_lane = lane;
  endtask

  task automatic wait_rise(input int start_count, input string what);
    int start;
    start = core_cycles;
    while (rises == start_count && core_cycles - start < ALIGN_LIMIT) begin
      @(posedge core_clk);
    end
    if (rises == start_count) begin
      fail($sformatf("%s: out_valid did not rise within %0d core cycles", what, ALIGN_LIMIT));
    end
  endtask

  // ==========================================================================
  // Estimates
  // ==========================================================================

  logic [63:0] states [16];

  task automatic read_state(input int sub_adc);
    logic [31:0] low_word;
    logic [31:0] high_word;
    reg_read(lane_reg(sub_adc / 2, LANE_EST0_LO + 2 * (sub_adc % 2)), low_word);
    reg_read(lane_reg(sub_adc / 2, LANE_EST0_HI + 2 * (sub_adc % 2)), high_word);
    states[sub_adc] = {high_word, low_word};
  endtask

  task automatic read_states();
    for (int s = 0; s < 16; s++) begin
      read_state(s);
    end
  endtask

  function automatic logic signed [11:0] dc_code(input int sub_adc);
    return (sub_adc % 2 == 0) ? DC_EVEN : DC_ODD;
  endfunction

  function automatic int skew_of(input int sub_adc);
    return int'($signed(states[sub_adc][55:36]));
  endfunction

  // Number of block updates after which a constant input leaves the offset
  // and power estimates at the values read, or -1 if no number does
  function automatic int dc_updates(input int sub_adc);
    longint code;
    longint offset_target;
    longint power_target;
    longint offset_value;
    longint power_value;
    code          = longint'(dc_code(sub_adc));
    offset_target = (code * BLOCK) >>> 4;
    power_target  = (code * code * BLOCK) >> 12;
    offset_value  = 0;
    power_value   = 0;
    for (int n = 0; n < 64; n++) begin
      if (states[sub_adc][15:0] == offset_value[15:0] && states[sub_adc][35:16] == power_value[19:0]) begin
        return n;
      end
      offset_value = offset_value + ((offset_target - offset_value) >>> 3);
      power_value  = power_value + ((power_target - power_value) >>> 3);
    end
    return -1;
  endfunction

  // A sub-ADC whose estimates must be valid: offset and power on the
  // sequence of its constant input with at least the given updates, skew
  // and trim 0
  task automatic check_valid(input int sub_adc, input int min_updates, input logic skew_too, input string when);
    int updates;
    updates = dc_updates(sub_adc);
    if (updates < min_updates) begin
      fail($sformatf("%s: sub-ADC %0d offset %0d and power %0d are %s", when, sub_adc,
                     $signed(states[sub_adc][15:0]), states[sub_adc][35:16],
                     updates < 0 ? "not on the sequence of its constant input"
                                 : $sformatf("%0d updates from reset, expected at least %0d", updates, min_updates)));
    end
    if (skew_too && skew_of(sub_adc) != 0) begin
      fail($sformatf("%s: sub-ADC %0d skew estimate %0d, expected 0", when, sub_adc, skew_of(sub_adc)));
    end
    if (states[sub_adc][63:56] != 8'h00) begin
      fail($sformatf("%s: sub-ADC %0d trim %0d, expected 0", when, sub_adc, $signed(states[sub_adc][63:56])));
    end
  endtask

  // Skew estimate after gap cycles in which the earlier (or later)
  // neighbour read 0, and then steps more block updates of zero terms
  function automatic int gap_skew(input int gap, input logic earlier_zero, input int steps);
    longint sum;
    longint value;
    if (earlier_zero) begin
      sum = longint'(gap) * longint'(DC_EVEN) * longint'(DC_ODD);
    end else begin
      sum = -longint'(gap) * longint'(DC_ODD) * longint'(DC_EVEN);
    end
    value = (sum >>> 13) >>> 3;
    for (int n = 0; n < steps; n++) begin
      value = value + ((0 - value) >>> 3);
    end
    return int'(value);
  endfunction

  // Gap length that explains the skew estimates of the later and the
  // earlier neighbour, read after the same one or two updates, or -1 when
  // none or more than one does
  function automatic int gap_from_skew(input int later_skew, input int earlier_skew);
    int found;
    found = -1;
    for (int gap = 1; gap <= 8; gap++) begin
      for (int steps = 0; steps < 2; steps++) begin
        if (gap_skew(gap, 1'b1, steps) == later_skew && gap_skew(gap, 1'b0, steps) == earlier_skew) begin
          if (found >= 0 && found != gap) return -1;
          found = gap;
        end
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Run: mask_regs
  // ==========================================================================

  task automatic run_mask_regs();
    logic [31:0] data;
    int          resp;
    int          first_resp;
    int          span;

    clocks_go = 1'b1;
    release_resets(1'b0);
    repeat (8) @(posedge hclk);

    // Reset value, every bit, bits 31:8 read 0
    reg_check(REG_FRZ_MASK, 32'h0, "FRZ_MASK reset value");
    reg_write(REG_FRZ_MASK, 32'hFFFF_FFFF);
    reg_check(REG_FRZ_MASK, 32'h0000_00FF, "FRZ_MASK written all ones");
    reg_write(REG_FRZ_MASK, 32'h5A5A_5AA5);
    reg_check(REG_FRZ_MASK, 32'h0000_00A5, "FRZ_MASK written 0x5A5A5AA5");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reg_write(REG_FRZ_MASK, 32'hFFFF_FF00 | (32'h1 << bit_index));
      reg_check(REG_FRZ_MASK, 32'h1 << bit_index, $sformatf("FRZ_MASK bit %0d alone", bit_index));
    end

    // The status neighbours keep their own values, and the decode ends at 0x10C
    reg_check(REG_STATUS, 32'h0, "STATUS beside FRZ_MASK");
    reg_check(REG_EVENTS, 32'h0, "EVENTS beside FRZ_MASK");
    reg_check(REG_ALIGNS, 32'h0, "ALIGNS beside FRZ_MASK");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ALIGNS, 32'hFFFF_FFFF);
    reg_check(REG_FRZ_MASK, 32'h80, "FRZ_MASK after writes to STATUS and ALIGNS");
    expect_error(32'h0000_0110, 1'b0);
    expect_error(32'h0000_0110, 1'b1);
    expect_error(32'h0000_011C, 1'b0);
    expect_error(32'h0000_01FC, 1'b1);
    reg_check(REG_FRZ_MASK, 32'h80, "FRZ_MASK after refused writes");

    // hresetn alone keeps the mask
    reg_write(REG_FRZ_MASK, 32'h3C);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    recover_core_access("hresetn");
    reg_check(REG_FRZ_MASK, 32'h3C, "FRZ_MASK after hresetn");

    // core_rst_n clears it, with an access in the first cycle after the reset
    reg_write(REG_FRZ_MASK, 32'hC3);
    core_reset_pulse(16);
    ahb_xfer(REG_FRZ_MASK, 1'b0, 32'h0, data, first_resp);
    if (!(first_resp == RESP_ERROR || (first_resp == RESP_OKAY && data == 32'h0))) begin
      fail($sformatf("FRZ_MASK read in the first cycle after core reset: response %0d, data 0x%08h", first_resp, data));
    end
    $display("core reset: FRZ_MASK read in the first cycle after it got %s", first_resp == RESP_OKAY ? "OKAY" : "ERROR");
    recover_core_access("core reset");
    reg_check(REG_FRZ_MASK, 32'h0, "FRZ_MASK after core reset");

    // core_rst_n in each core cycle of a mask write: the mask reads 0 after it
    span = int'($ceil(6.0 * HCLK_PERIOD / core_period)) + 6;
    for (int offset = -1; offset <= span; offset++) begin
      reg_write(REG_FRZ_MASK, 32'h11);
      fork
        begin
          ahb_xfer(REG_FRZ_MASK, 1'b1, 32'hEE, data, resp);
          if (resp != RESP_OKAY && resp != RESP_ERROR) begin
            fail($sformatf("core reset at offset %0d: mask write ended with response %0d", offset, resp));
          end
        end
        begin
          if (offset < 0) begin
            wait (ahb_phase == 0);
          end else begin
            wait (ahb_phase == 1);
            repeat (offset) @(posedge core_clk);
          end
          core_reset_pulse(16);
        end
      join
      recover_core_access($sformatf("core reset at offset %0d", offset));
      reg_check(REG_FRZ_MASK, 32'h0, $sformatf("FRZ_MASK after core reset at offset %0d of a write", offset));
    end
    reg_check(REG_EVENTS, 32'h0, "EVENTS at the end");
  endtask

  // ==========================================================================
  // Run: mask_lanes
  // ==========================================================================

  // For each lane K: every estimate is restored to reset by an event, then
  // auto_trim is cleared in lanes K-1 to K+1, bit K is set and lane K sticks
  // at full scale for LANE_WINDOW cycles.
  task automatic run_mask_lanes();
    logic [31:0] events_before;
    int          below;
    int          above;
    int          other;

    clocks_go = 1'b1;
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h2);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), 32'h1);
    end
    wait_rise(0, "alignment");
    trim_watch = 1'b1;
    watch_outputs(OUT_DC, 0);

    for (int lane = 0; lane < 8; lane++) begin
      below = (lane + 7) % 8;
      above = (lane + 1) % 8;
      other = (lane + 4) % 8;

      // Reset state everywhere: an event with no snapshot slot
      core_wait(64);
      watch_outputs(OUT_OFF, 0);
      clip_sample(2 * other);
      core_wait(32);
      reg_read(REG_EVENTS, events_before);

      // Software rule, then the mask, then the lane sticks
      for (int k = 0; k < 8; k++) begin
        reg_write(lane_reg(k, LANE_CTRL), (k == below || k == lane || k == above) ? 32'h0 : 32'h1);
      end
      reg_write(REG_FRZ_MASK, 32'h1 << lane);
      wait_lane_edge(lane);
      lane_stuck[lane] = 1'b1;
      core_wait(64);
      watch_outputs(OUT_REPLACED, lane);
      core_wait(LANE_WINDOW - 64);
      read_states();
      reg_check(REG_EVENTS, events_before, $sformatf("EVENTS with lane %0d stuck and masked", lane));
      watch_outputs(OUT_OFF, 0);
      lane_stuck[lane] = 1'b0;

      // Valid estimates progress, those that the mask leaves invalid moved
      for (int s = 0; s < 16; s++) begin
        if (s / 2 == lane) begin
          if (dc_updates(s) >= 0) begin
            fail($sformatf("lane %0d stuck: its sub-ADC %0d estimates did not move", lane, s));
          end
        end else if (s == (2 * lane + 15) % 16 || s == (2 * lane + 2) % 16) begin
          check_valid(s, 2, 1'b0, $sformatf("lane %0d stuck", lane));
          if (skew_of(s) == 0) begin
            fail($sformatf("lane %0d stuck: neighbour sub-ADC %0d skew estimate stayed 0", lane, s));
          end
        end else begin
          check_valid(s, 2, 1'b1, $sformatf("lane %0d stuck", lane));
        end
      end
      $display("lane %0d stuck and masked: EVENTS %0d, neighbour skew %0d and %0d, others valid",
               lane, events_before, skew_of((2 * lane + 15) % 16), skew_of((2 * lane + 2) % 16));
      core_wait(32);
      watch_outputs(OUT_DC, 0);
    end

    // Two adjacent masked lanes stuck: a run of four passes flagged
    core_wait(64);
    watch_outputs(OUT_OFF, 0);
    clip_sample(2);
    core_wait(32);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), (k >= 1 && k <= 4) ? 32'h1 : 32'h0);
    end
    reg_write(REG_FRZ_MASK, 32'hC0);
    reg_read(REG_EVENTS, events_before);
    wait_lane_edge(6);
    lane_stuck[6] = 1'b1;
    lane_stuck[7] = 1'b1;
    core_wait(64);
    watch_outputs(OUT_FLAGGED, 6);
    core_wait(256);
    watch_outputs(OUT_OFF, 0);
    reg_check(REG_EVENTS, events_before, "EVENTS with lanes 6 and 7 stuck and masked");
    lane_stuck[6] = 1'b0;
    lane_stuck[7] = 1'b0;
    trim_watch = 1'b0;
    if (falls != 0) begin
      fail($sformatf("out_valid fell %0d times", falls));
    end
    $display("outputs checked in %0d core cycles", out_checked);
    if (out_checked < 8 * (LANE_WINDOW - 100)) begin
      fail("too few output cycles checked");
    end
  endtask

  // ==========================================================================
  // Run: mask_events
  // ==========================================================================

  task automatic run_mask_events();
    logic [31:0] data;
    logic [31:0] events_first;
    logic [31:0] events_second;
    int          gap;
    int          clip_cycle;
    int          falls_before;
    int          rises_before;

    clocks_go = 1'b1;
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRZ_MASK, 32'h08);
    wait_rise(0, "alignment");
    trim_watch = 1'b1;

    // Clips on sub-ADCs 0 and 15 with lane 3 masked. A freeze one cycle late
    // lets the clipped sample 0 into the skew of sub-ADC 15, one cycle early
    // the clipped sample 15 into that of sub-ADC 0.
    core_wait(64);
    clip_sample(0);
    core_wait(40);
    clip_sample(15);
    core_wait(BLOCK + 64);
    read_states();
    for (int s = 0; s < 16; s++) begin
      check_valid(s, 1, 1'b1, "clips on lanes 0 and 7 with lane 3 masked");
    end
    reg_check(REG_EVENTS, 32'h0, "EVENTS with rollback disabled");

    // Events: a clip on masked lane 3 starts none, one on lane 5 does
    reg_write(REG_CTRL, 32'h2);
    clip_sample(6);
    core_wait(40);
    reg_check(REG_EVENTS, 32'h0, "EVENTS after a clip on masked lane 3");
    clip_sample(10);
    clip_cycle = core_cycles;
    core_wait(40);
    reg_check(REG_EVENTS, 32'h1, "EVENTS after a clip on lane 5");
    reg_check(REG_ALIGNS, 32'h1, "ALIGNS before the lane 3 reset");

    // Masked lane 3 reset alone in mid traffic. The event's restore started
    // a block, and the reset comes half a block later, so that the invalid
    // cycles before the freeze fall in one block, whose update follows the
    // realignment by about half a block.
    wait (core_cycles >= clip_cycle + 3 * BLOCK + BLOCK / 2);
    falls_before = falls;
    rises_before = rises;
    lane_reset_pulse(3, 8);
    wait_rise(rises_before, "realignment after the lane 3 reset");
    if (falls != falls_before + 1) begin
      fail($sformatf("lane 3 reset: out_valid fell %0d times", falls - falls_before));
    end
    core_wait(BLOCK / 2 + 96);
    read_state(5);
    read_state(8);
    gap = gap_from_skew(skew_of(8), skew_of(5));
    $display("masked lane 3 reset: skew of sub-ADCs 8 and 5 %0d and %0d, %0d invalid cycles before the freeze",
             skew_of(8), skew_of(5), gap);
    if (gap != MASKED_GAP) begin
      fail($sformatf("masked lane 3 reset: skew of sub-ADCs 8 and 5 %0d and %0d give %0d invalid cycles, expected %0d",
                     skew_of(8), skew_of(5), gap, MASKED_GAP));
    end
    read_states();
    for (int s = 0; s < 16; s++) begin
      if (s != 6 && s != 7) begin
        check_valid(s, 1, s != 5 && s != 8, "lane 3 reset");
      end
    end
    reg_check(REG_EVENTS, 32'h1, "EVENTS after the lane 3 reset");
    reg_check(REG_ALIGNS, 32'h2, "ALIGNS after the lane 3 reset");

    // Lane 5 sticks unmasked, so rollbacks follow each other, and its mask
    // bit is written while one is in progress. The write cannot miss one:
    // each rollback lasts nine of every ten cycles, and the tenth starts the
    // next.
    wait_lane_edge(5);
    lane_stuck[5] = 1'b1;
    core_wait(64);
    reg_read(REG_EVENTS, events_first);
    reg_read(REG_STATUS, data);
    reg_read(REG_EVENTS, events_second);
    if (events_second <= events_first || events_first < 3) begin
      fail($sformatf("stuck lane 5: EVENTS %0d then %0d, expected rollbacks one after another",
                     events_first, events_second));
    end
    reg_write(REG_FRZ_MASK, 32'h28);
    reg_read(REG_EVENTS, events_first);
    reg_read(REG_STATUS, data);
    if (data[1] != 1'b0 || data[0] != 1'b1) begin
      fail($sformatf("STATUS 0x%08h after the mask write, expected aligned and no rollback", data));
    end
    core_wait(2 * BLOCK + 128);
    reg_check(REG_EVENTS, events_first, "EVENTS after the mask write during rollbacks");
    read_states();
    for (int s = 0; s < 16; s++) begin
      if (s != 10 && s != 11) begin
        check_valid(s, 2, s != 9 && s != 12, "mask write during rollbacks");
      end
    end
    $display("mask write during rollbacks: EVENTS %0d, estimators running again", events_first);
    lane_stuck[5] = 1'b0;
    trim_watch = 1'b0;
  endtask

  // ==========================================================================
  // Run: mask_window
  // ==========================================================================

  // A write of bit WINDOW_LANE against one clip of that lane. The clip is
  // sent after core edge WINDOW_FIRST to WINDOW_LAST, counted from the first
  // core edge after the hclk edge on which the slave raises its request, so
  // that it reaches the deskew output around the load of the mask. Each
  // trial starts from the reset state, restored by an event of RESET_LANE
  // with snap_en at 0. The offset estimate tells a frozen clip from an
  // accumulated one, and EVENTS tells an event.
  localparam int WINDOW_LANE  = 5;
  localparam int RESET_LANE   = 1;
  localparam int WINDOW_FIRST = -14;
  localparam int WINDOW_LAST  = -6;
  localparam int WINDOW_SPLIT = 3;
  localparam int TRIAL_READ   = 330;

  localparam int SEEN_EVENT  = 0;
  localparam int SEEN_FROZEN = 1;
  localparam int SEEN_ADDED  = 2;

  // The offset estimate lies on the sequence of the constant input
  function automatic logic offset_on_sequence(input int sub_adc, input logic [15:0] value);
    longint target;
    longint estimate;
    target   = (longint'(dc_code(sub_adc)) * BLOCK) >>> 4;
    estimate = 0;
    for (int n = 0; n < 64; n++) begin
      if (value == estimate[15:0]) return 1'b1;
      estimate = estimate + ((target - estimate) >>> 3);
    end
    return 1'b0;
  endfunction

  function automatic string seen_name(input int seen);
    return seen == SEEN_EVENT ? "event" : (seen == SEEN_FROZEN ? "frozen" : "accumulated");
  endfunction

  task automatic window_trial(input logic setting, input logic rollback, input int offset, output int seen);
    logic [31:0] events_before;
    logic [31:0] events_after;
    logic [31:0] estimate;
    logic [7:0]  old_mask;
    logic [7:0]  new_mask;
    int          start;
    realtime     write_edge;
    realtime     request_edge;
    realtime     clip_time;
    int          request_core;

    old_mask = setting ? 8'h00 : 8'h01 << WINDOW_LANE;
    new_mask = setting ? 8'h01 << WINDOW_LANE : 8'h00;

    // Old mask, reset state
    reg_write(REG_FRZ_MASK, {24'd0, old_mask});
    if (!rollback) reg_write(REG_CTRL, 32'h2);
    clip_sample(2 * RESET_LANE);
    start = core_cycles;
    core_wait(40);
    if (!rollback) reg_write(REG_CTRL, 32'h0);
    reg_read(REG_EVENTS, events_before);

    // The slave raises the request two hclk edges after the write starts.
    // Both edges are set ahead, and a request edge within 20 ps of a core
    // edge is skipped.
    write_edge = last_hclk_edge + 8 * HCLK_PERIOD;
    forever begin
      request_edge = write_edge + 2 * HCLK_PERIOD;
      request_core = int'($ceil(request_edge / core_period - 0.5));
      if ((real'(request_core) + 0.5) * core_period - request_edge > 0.02
          && request_edge - (real'(request_core) - 0.5) * core_period > 0.02) break;
      write_edge += HCLK_PERIOD;
    end
    clip_time = (real'(request_core + offset) + 0.5) * core_period + 0.05;
    fork
      begin
        #(write_edge + AHB_DRIVE - $realtime);
        reg_write(REG_FRZ_MASK, {24'd0, new_mask});
      end
      begin
        #(clip_time - $realtime);
        clip_request[2 * WINDOW_LANE] = 1'b1;
      end
    join

    // One block update after the reset state
    wait (core_cycles >= start + TRIAL_READ);
    reg_read(lane_reg(WINDOW_LANE, LANE_EST0_LO), estimate);
    reg_read(REG_EVENTS, events_after);
    if (events_after == events_before + 1) begin
      seen = SEEN_EVENT;
    end else if (events_after != events_before) begin
      fail($sformatf("clip at offset %0d: EVENTS went from %0d to %0d", offset, events_before, events_after));
      seen = SEEN_EVENT;
    end else begin
      seen = offset_on_sequence(2 * WINDOW_LANE, estimate[15:0]) ? SEEN_FROZEN : SEEN_ADDED;
    end
  endtask

  // Offsets of a sweep, each with what the clip did
  typedef int sweep_t [WINDOW_LAST - WINDOW_FIRST + 1];

  task automatic window_sweep(input logic setting, input logic rollback, output sweep_t seen);
    string line;
    string action;
    string state;
    line   = "";
    action = "clearing";
    state  = "off";
    if (setting) action = "setting";
    if (rollback) state = "on";
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
      window_trial(setting, rollback, offset, seen[offset - WINDOW_FIRST]);
      line = {line, $sformatf(" %0d:%s", offset, seen_name(seen[offset - WINDOW_FIRST]))};
    end
    $display("mask write %s bit %0d, rollback %s:%s", action, WINDOW_LANE, state, line);
  endtask

  // First offset from which every trial saw the given result, after at
  // least two that saw the other one, or -1000
  function automatic int boundary(input sweep_t seen, input int from, input int earlier, input int later);
    int first;
    first = -1000;
    for (int index = $size(seen) - 1; index >= from; index--) begin
      if (seen[index] != later) break;
      first = index;
    end
    if (first < from + 2 || first > $size(seen) - 2) return -1000;
    for (int index = from; index < first; index++) begin
      if (seen[index] != earlier) return -1000;
    end
    return first;
  endfunction

  task automatic run_mask_window();
    sweep_t seen;
    int     event_first;
    int     freeze_first;
    int     found;

    clocks_go = 1'b1;
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h2);
    wait_rise(0, "alignment");
    core_wait(64);

    // Setting the bit: event, then frozen without an event for WINDOW_SPLIT
    // cycles, then accumulated
    window_sweep(1'b1, 1'b1, seen);
    event_first  = -1000;
    freeze_first = -1000;
    for (int index = 0; index < $size(seen); index++) begin
      if (seen[index] != SEEN_EVENT) begin
        event_first = index;
        break;
      end
    end
    if (event_first >= 2) begin
      freeze_first = boundary(seen, event_first, SEEN_FROZEN, SEEN_ADDED);
    end
    if (event_first < 2 || freeze_first < 0 || freeze_first - event_first != WINDOW_SPLIT) begin
      fail($sformatf("setting the bit: expected events, then %0d frozen clips with no event, then accumulated ones",
                     WINDOW_SPLIT));
    end

    // Clearing it with rollback on: accumulated, then an event from the
    // same offset as above
    window_sweep(1'b0, 1'b1, seen);
    found = boundary(seen, 0, SEEN_ADDED, SEEN_EVENT);
    if (found != event_first) begin
      fail($sformatf("clearing the bit: events start at offset %0d, expected %0d",
                     found + WINDOW_FIRST, event_first + WINDOW_FIRST));
    end

    // Clearing it with rollback off: accumulated, then frozen from the
    // freeze offset above
    window_sweep(1'b0, 1'b0, seen);
    found = boundary(seen, 0, SEEN_ADDED, SEEN_FROZEN);
    if (found != freeze_first) begin
      fail($sformatf("clearing the bit, rollback off: freezes start at offset %0d, expected %0d",
                     found + WINDOW_FIRST, freeze_first + WINDOW_FIRST));
    end
    $display("mask write: event start takes the new value from offset %0d, freeze OR from offset %0d",
             event_first + WINDOW_FIRST, freeze_first + WINDOW_FIRST);
  endtask

  // ==========================================================================
  // Run: mask_trim
  // ==========================================================================

  // Bits 0, 3 and 7, with auto_trim cleared in lanes 6, 7, 0 and 1 and in
  // lanes 2 to 4. Lanes 0 and 3 stick, then lanes 7 and 3, so that each
  // skew estimate across the wrap passes TRIM_TH in turn. After the mask is
  // cleared, auto_trim is set again in lanes 2 to 4 by the rule and an event
  // of lane 5 rolls back. No trim may move at any time.
  localparam int          RULE_LANE    = 3;
  localparam int          RULE_WAIT    = 3 * 1024;
  localparam int          RULE_LIMIT   = 12000;
  localparam logic [19:0] RULE_TRIM_TH = 20'h04000;
  localparam logic [19:0] WRAP_TRIM_TH = 20'h00400;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic run_mask_trim();
    logic [31:0] events_before;
    logic [31:0] events_now;
    int          valid_cycle;
    int          largest;

    clocks_go = 1'b1;
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h3);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), (k == 5) ? 32'h1 : 32'h0);
      reg_write(lane_reg(k, LANE_TRIM_TH), (k >= 2 && k <= 4) ? RULE_TRIM_TH : WRAP_TRIM_TH);
    end
    reg_write(REG_FRZ_MASK, 32'h89);
    wait_rise(0, "alignment");
    trim_watch = 1'b1;
    reg_read(REG_EVENTS, events_before);

    // Lane 0 stuck: the skew of sub-ADC 15 passes TRIM_TH through the wrap
    wait_lane_edge(0);
    lane_stuck[0]         = 1'b1;
    lane_stuck[RULE_LANE] = 1'b1;
    core_wait(700);
    read_state(15);
    read_state(2);
    if (magnitude(skew_of(15)) <= int'(WRAP_TRIM_TH) || magnitude(skew_of(2)) <= int'(WRAP_TRIM_TH)) begin
      fail($sformatf("lane 0 stuck: skew of sub-ADCs 15 and 2 %0d and %0d, expected beyond TRIM_TH",
                     skew_of(15), skew_of(2)));
    end
    $display("lane 0 stuck and masked: skew of sub-ADCs 15 and 2 %0d and %0d", skew_of(15), skew_of(2));

    // Lane 7 stuck: the skew of sub-ADC 0 passes TRIM_TH through the wrap
    wait_lane_edge(7);
    lane_stuck[0] = 1'b0;
    lane_stuck[7] = 1'b1;
    core_wait(700);
    read_state(0);
    read_state(13);
    if (magnitude(skew_of(0)) <= int'(WRAP_TRIM_TH) || magnitude(skew_of(13)) <= int'(WRAP_TRIM_TH)) begin
      fail($sformatf("lane 7 stuck: skew of sub-ADCs 0 and 13 %0d and %0d, expected beyond TRIM_TH",
                     skew_of(0), skew_of(13)));
    end
    $display("lane 7 stuck and masked: skew of sub-ADCs 0 and 13 %0d and %0d", skew_of(0), skew_of(13));

    // Lanes released and the mask cleared
    lane_stuck[7]         = 1'b0;
    lane_stuck[RULE_LANE] = 1'b0;
    core_wait(16);
    reg_write(REG_FRZ_MASK, 32'h0);
    reg_check(REG_EVENTS, events_before, "EVENTS with lanes 0, 3 and 7 stuck and masked");

    // Rule, step 1: the skew estimates of sub-ADCs 5 to 8 back within TRIM_TH
    valid_cycle = -1;
    while (valid_cycle < 0 && core_cycles < RULE_LIMIT) begin
      largest = 0;
      for (int s = 2 * RULE_LANE - 1; s <= 2 * RULE_LANE + 2; s++) begin
        read_state(s);
        if (magnitude(skew_of(s)) > largest) largest = magnitude(skew_of(s));
      end
      if (largest <= int'(RULE_TRIM_TH)) begin
        valid_cycle = core_cycles;
      end else begin
        core_wait(BLOCK / 2);
      end
    end
    if (valid_cycle < 0) begin
      fail("the skew estimates of sub-ADCs 5 to 8 never came back within TRIM_TH");
      return;
    end

    // Step 2: three intervals with EVENTS unchanged, then auto_trim
    wait (core_cycles >= valid_cycle + RULE_WAIT);
    reg_check(REG_EVENTS, events_before, "EVENTS before auto_trim is set again");
    for (int k = RULE_LANE - 1; k <= RULE_LANE + 1; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), 32'h1);
    end

    // An event of lane 5 restores a snapshot taken after the estimates were
    // valid again, and no trim follows a masked one
    clip_sample(10);
    core_wait(3 * BLOCK + 64);
    reg_read(REG_EVENTS, events_now);
    if (events_now != events_before + 1) begin
      fail($sformatf("clip of lane 5: EVENTS %0d, expected %0d", events_now, events_before + 1));
    end
    largest = 0;
    for (int s = 2 * RULE_LANE - 1; s <= 2 * RULE_LANE + 2; s++) begin
      read_state(s);
      if (magnitude(skew_of(s)) > largest) largest = magnitude(skew_of(s));
    end
    if (largest > int'(RULE_TRIM_TH)) begin
      fail($sformatf("after the rollback the largest skew of sub-ADCs 5 to 8 is %0d, beyond TRIM_TH", largest));
    end
    $display("auto_trim set again %0d cycles after the skew was valid at cycle %0d: rollback, largest skew %0d",
             RULE_WAIT, valid_cycle, largest);
    trim_watch = 1'b0;
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mask_regs";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (random_state == 0) random_state = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    for (int k = 0; k < 8; k++) begin
      lane_phase[k] = (0.02 + 0.96 * random_real()) * core_period;
    end
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    fork
      begin
        #(30000.0);
        fail($sformatf("watchdog: run %s still busy after 30 us", test_name));
        finish_run();
      end
    join_none

    case (test_name)
      "mask_regs":   run_mask_regs();
      "mask_lanes":  run_mask_lanes();
      "mask_events": run_mask_events();
      "mask_window": run_mask_window();
      "mask_trim":   run_mask_trim();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
