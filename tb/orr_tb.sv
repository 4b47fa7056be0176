// ============================================================================
// orr_tb.sv    Self-checking top-level testbench of orr_top
// ============================================================================

`timescale 1ns/1ps

module orr_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real HCLK_PERIOD   = 2.5;
  localparam real LANE_SETUP    = 0.2;       // data change after lane_clk, within the 60-340 ps input delay
  localparam real AHB_DRIVE     = 0.5;       // AHB inputs change after hclk
  localparam int  MARKER_PERIOD = 128;
  localparam int  ALIGN_DELAY   = 32;
  localparam int  AHB_LIMIT     = 200;       // hclk cycles before an access counts as hung
  localparam int  PROBES        = 18;        // realignments in the hresetn probe of reset_core
  localparam int  PROBE_FIRST   = 6;         // lane cycles from the marker to the first probe read
  localparam real EDGE_GAP      = 0.010;     // lane edge after core_clk in the stepped restart
  localparam real PHASE_STEP    = 0.020;     // one early lane edge in the stepped restart
  localparam int  STEP_EDGE     = 7;         // lane edges from lane reset release to that step

  // Interpolation units of the design under test. A build that sets
  // ORR_N_INTERP also passes it to the design, otherwise the design keeps
  // its own default, which must equal the one below.
`ifdef ORR_N_INTERP
  localparam int  N_INTERP      = `ORR_N_INTERP;
`else
  localparam int  N_INTERP      = 3;
`endif

  localparam int  MAX_CYCLES    = 131072;
  localparam int  MAX_STATES    = 64;
  localparam int  MAX_WRITES    = 256;

  localparam int  RESP_OKAY     = 0;
  localparam int  RESP_ERROR    = 1;
  localparam int  RESP_ABORT    = 2;
  localparam int  RESP_HANG     = 3;

  localparam int  STIM_ZERO     = 0;
  localparam int  STIM_STREAM   = 1;
  localparam int  STIM_DC       = 2;
  localparam int  STIM_CASE     = 3;
  localparam int  STIM_LEVEL    = 4;
  localparam int  STIM_MASK     = 5;

  localparam int  WATCH_STREAM  = 1;
  localparam int  WATCH_CASE    = 2;
  localparam int  WATCH_LEVEL   = 3;

  // Register map
  localparam logic [31:0] REG_ID      = 32'h0000_0000;
  localparam logic [31:0] REG_CTRL    = 32'h0000_0004;
  localparam logic [31:0] REG_SCRATCH = 32'h0000_0008;
  localparam logic [31:0] REG_STATUS  = 32'h0000_0100;
  localparam logic [31:0] REG_EVENTS  = 32'h0000_0104;
  localparam logic [31:0] REG_ALIGNS  = 32'h0000_0108;
  localparam logic [31:0] REG_FRZ_MASK = 32'h0000_010C;
  localparam logic [31:0] ID_VALUE    = 32'h4F52_5201;

  localparam int LANE_CTRL     = 0;
  localparam int LANE_DESKEW   = 1;
  localparam int LANE_STATUS   = 2;
  localparam int LANE_TRIM_TH  = 3;
  localparam int LANE_GAIN0    = 4;
  localparam int LANE_OFFSET0  = 5;
  localparam int LANE_CLIP_HI0 = 6;
  localparam int LANE_CLIP_LO0 = 7;
  localparam int LANE_EST0_LO  = 12;
  localparam int LANE_EST0_HI  = 13;
  localparam int LANE_EST1_LO  = 14;
  localparam int LANE_EST1_HI  = 15;
  localparam int LANE_TRIM0    = 16;
  localparam int LANE_TRIM1    = 17;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real         core_period = 0.909;
  logic        clocks_go   = 1'b0;
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        hresetn     = 1'b0;
  logic        lane_rst_n [8];
  logic        lane_clk   [8];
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

`ifdef ORR_N_INTERP
  orr_top #(.N_INTERP(N_INTERP)) dut (
`else
  orr_top dut (
`endif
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
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats from its +seed whatever the simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_real();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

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

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int           stim_mode    = STIM_ZERO;
  int           stim_base    = 0;
  logic [11:0]  dc_code      = '0;
  int           dc_clip      = -1;
  logic         end_armed    = 1'b0;
  int           clip_from    = -1;
  int           clip_to      = -1;
  int           clip_single [2] = '{-1, -1};
  logic [7:0]   single_lanes    = 8'hFF;     // lanes that clip_single clips

  // Freeze mask runs: even sub-ADCs at MASK_EVEN and odd ones at MASK_ODD,
  // so that every skew term is zero and offset and power follow a known
  // sequence. A stuck lane sends full scale on both sub-ADCs, and a clip
  // request full scale on one sample of the next word.
  localparam logic signed [11:0] MASK_EVEN = 12'sd1000;
  localparam logic signed [11:0] MASK_ODD  = -12'sd600;
  localparam logic signed [11:0] FULL_HIGH = 12'sd2047;

  logic [7:0]   lane_stuck   = '0;
  logic [15:0]  clip_request = '0;

  logic [31:0]  meta  [16];
  logic [195:0] stim  [MAX_CYCLES];
  logic [95:0]  cfg   [MAX_WRITES];
  logic [207:0] expect_words [MAX_CYCLES];
  logic [1023:0] states [MAX_STATES];
  int           n_cycles = 0;

  // Stream samples that the output must carry unchanged
  function automatic logic [11:0] stream_code(int cycle, int sample);
    int code;
    code = ((cycle % 255) << 4) + sample;
    return 12'(code - 2040);
  endfunction

  // Own code and trim of every sub-ADC in the level traffic, so that the four
  // beats of each lane's snapshot differ and a lost or moved beat shows
  function automatic logic signed [11:0] level_code(input int sub_adc);
    return 12'(120 * sub_adc - 900);
  endfunction

  function automatic logic [7:0] level_trim(input int sub_adc);
    return 8'(9 * sub_adc - 70);
  endfunction

  function automatic logic level_clipped(input int lane, input int cycle);
    return (cycle >= clip_from && cycle <= clip_to)
           || ((cycle == clip_single[0] || cycle == clip_single[1]) && single_lanes[lane]);
  endfunction

  function automatic logic [24:0] make_word(int lane, int cycle);
    int index;
    case (stim_mode)
      STIM_STREAM: begin
        return {cycle % MARKER_PERIOD == 0, stream_code(cycle, 2 * lane + 1), stream_code(cycle, 2 * lane)};
      end
      STIM_DC: begin
        if (cycle == dc_clip) begin
          return {cycle % MARKER_PERIOD == 0, 12'h7FF, 12'h7FF};
        end
        return {cycle % MARKER_PERIOD == 0, dc_code, dc_code};
      end
      STIM_LEVEL: begin
        if (level_clipped(lane, cycle)) begin
          return {cycle % MARKER_PERIOD == 0, 12'h7FF, 12'h7FF};
        end
        return {cycle % MARKER_PERIOD == 0, level_code(2 * lane + 1), level_code(2 * lane)};
      end
      STIM_MASK: begin
        return {cycle % MARKER_PERIOD == 0,
                (lane_stuck[lane] || clip_request[2 * lane + 1]) ? FULL_HIGH : MASK_ODD,
                (lane_stuck[lane] || clip_request[2 * lane]) ? FULL_HIGH : MASK_EVEN};
      end
      STIM_CASE: begin
        index = cycle - stim_base;
        if (index >= 0 && index < n_cycles) begin
          return {stim[index][192], stim[index][24 * lane + 12 +: 12], stim[index][24 * lane +: 12]};
        end
        return '0;
      end
      default: begin
        return '0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Core clock and hclk
  // ==========================================================================

  // Edges are placed on absolute times, so rounding to 1 ps never accumulates
  initial begin
    int half;
    core_clk = 1'b0;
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
    hclk = 1'b0;
    half = 0;
    wait (clocks_go);
    forever begin
      half++;
      #(0.37 + real'(half) * HCLK_PERIOD / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  int          core_cycles = 0;
  realtime     last_hclk_edge = 0.0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
  end

  // ==========================================================================
  // Lane clocks and data
  // ==========================================================================

  // Edge of lane cycle c at c * period + phase; the phase steps by the drift
  // rate every cycle, or moves toward a new target while the lane is in reset.
  real  lane_phase   [8];
  real  lane_target  [8];
  real  lane_drift   [8];
  logic lane_rephase [8];
  int   lane_delay   [8];       // lane k carries stream cycle c - lane_delay[k] at lane cycle c
  int   lane_cycle   [8];
  int   step_cycle   [8];       // lane cycle whose next edge comes PHASE_STEP early
  real  edge_time    [8][1024];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    initial begin
      real t_edge;
      real t_next;
      real step;
      int  cycle;
      lane_clk[k]     = 1'b0;
      lane_word[k]    = '0;
      lane_rst_n[k]   = 1'b0;
      lane_cycle[k]   = -1;
      lane_rephase[k] = 1'b0;
      lane_drift[k]   = 0.0;
      lane_delay[k]   = 0;
      step_cycle[k]   = -1;
      wait (clocks_go);
      cycle  = 0;
      t_edge = lane_phase[k];
      forever begin
        #(t_edge - $realtime);
        lane_clk[k]   = 1'b1;
        lane_cycle[k] = cycle;
        edge_time[k][cycle % 1024] = $realtime;
        #(LANE_SETUP);
        lane_word[k] = make_word(k, cycle + 1 - lane_delay[k]);
        clip_request[2 * k +: 2] = 2'b00;
        if (end_armed && cycle == stim_base + n_cycles - 1) begin
          lane_rst_n[k] = 1'b0;
        end

        // Next edge
        if (lane_rephase[k]) begin
          step = lane_target[k] - lane_phase[k];
          if (step > 0.25 * core_period) begin
            step = 0.25 * core_period;
          end else if (step < -0.25 * core_period) begin
            step = -0.25 * core_period;
          end else begin
            lane_rephase[k] = 1'b0;
          end
        end else begin
          step = lane_drift[k];
        end
        if (cycle == step_cycle[k]) begin
          step = step - PHASE_STEP;
        end
        lane_phase[k] = lane_phase[k] + step;
        t_next = real'(cycle + 1) * core_period + lane_phase[k];
        #((t_edge + t_next) / 2.0 - $realtime);
        lane_clk[k] = 1'b0;
        cycle++;
        t_edge = t_next;
      end
    end
  end

  task automatic wait_lane_edge(input int lane);
    int start;
    start = lane_cycle[lane];
    wait (lane_cycle[lane] != start);
  endtask

  function automatic int newest_lane_cycle();
    int newest;
    newest = lane_cycle[0];
    for (int k = 1; k < 8; k++) begin
      if (lane_cycle[k] > newest) begin
        newest = lane_cycle[k];
      end
    end
    return newest;
  endfunction

  task automatic random_phases();
    for (int k = 0; k < 8; k++) begin
      lane_phase[k]  = (0.02 + 0.96 * random_real()) * core_period;
      lane_target[k] = lane_phase[k];
      lane_drift[k]  = 0.0;
    end
  endtask

  // Stream cycle with the next marker strictly after the given one
  function automatic int next_marker(input int cycle);
    return (cycle / MARKER_PERIOD + 1) * MARKER_PERIOD;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic hclk_reset_pulse(input int cycles);
    if (!($realtime - last_hclk_edge > AHB_DRIVE - 0.01 && $realtime - last_hclk_edge < AHB_DRIVE + 0.01)) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    hresetn = 1'b0;
    h_sel   = 1'b0;
    h_trans = 2'b00;
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
  endtask

  // hresetn from hclk cycle offset of a transfer, 0 being its address phase
  task automatic hclk_reset_in_transfer(input int offset);
    wait (ahb_phase == 0);
    if (offset > 0) begin
      repeat (offset) @(posedge hclk);
      #(AHB_DRIVE);
    end
    hclk_reset_pulse(4);
  endtask

  task automatic lane_reset_pulse(input int lane, input int cycles);
    wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b1;
  endtask

  // All domains in reset from time 0, each released after its minimum length
  task automatic release_lane_after(input int lane, input int edges);
    repeat (edges) wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b1;
  endtask

  // Release and move the lane's edge after the given write ahead of core_clk
  task automatic release_lane_stepped(input int lane, input int edges);
    repeat (edges) wait_lane_edge(lane);
    #(LANE_SETUP);
    lane_rst_n[lane] = 1'b1;
    step_cycle[lane] = lane_cycle[lane] + STEP_EDGE;
  endtask

  wire all_lanes_released = lane_rst_n[0] & lane_rst_n[1] & lane_rst_n[2] & lane_rst_n[3] &
                            lane_rst_n[4] & lane_rst_n[5] & lane_rst_n[6] & lane_rst_n[7];

  task automatic release_all();
    for (int k = 0; k < 8; k++) begin
      automatic int lane = k;
      fork
        release_lane_after(lane, 8 - lane_cycle[lane] - 1);
      join_none
    end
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
    join
    wait (all_lanes_released);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // ahb_phase is -1 when idle, 0 in the address phase and n in the n-th
  // data-phase cycle. Inputs change AHB_DRIVE after hclk rises, and the
  // slave outputs are read just after that, once they have settled.
  int ahb_phase = -1;
  int ahb_waits = 0;

  task automatic ahb_step();
    @(posedge hclk);
    #(AHB_DRIVE);
  endtask

  task automatic ahb_align();
    if (!($realtime - last_hclk_edge > AHB_DRIVE - 0.01 && $realtime - last_hclk_edge < AHB_DRIVE + 0.01)) begin
      ahb_step();
    end
  endtask

  task automatic ahb_idle();
    h_sel   = 1'b0;
    h_trans = 2'b00;
    h_write = 1'b0;
    h_addr  = '0;
    h_wdata = '0;
    h_size  = 3'd2;
    ahb_phase = -1;
  endtask

  task automatic ahb_xfer(input logic [31:0] address, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int resp);
    logic        ready;
    logic        error_flag;
    logic        error_seen;
    logic [31:0] data;
    int          cycles;
    rdata = '0;
    resp  = RESP_HANG;
    ahb_align();
    if (!hresetn) begin
      resp = RESP_ABORT;
      return;
    end

    // Address phase
    h_sel     = 1'b1;
    h_trans   = 2'b10;
    h_addr    = address;
    h_write   = write;
    h_size    = size;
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
        fail($sformatf("AHB address phase at 0x%08h never accepted (hreadyout low)", address));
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
    error_seen = 1'b0;
    forever begin
      #(0.05);
      ready      = hreadyout;
      error_flag = hresp;
      data       = hrdata;
      ahb_step();
      if (!hresetn) begin
        ahb_idle();
        resp = RESP_ABORT;
        return;
      end
      if (ready) begin
        if (error_flag && !error_seen) begin
          fail($sformatf("AHB 0x%08h: ERROR response of one cycle (hreadyout was not low in the first)", address));
        end
        if (!error_flag && error_seen) begin
          fail($sformatf("AHB 0x%08h: first ERROR cycle not followed by the second", address));
        end
        resp  = error_flag ? RESP_ERROR : RESP_OKAY;
        rdata = data;
        break;
      end
      if (error_flag) begin
        if (error_seen) begin
          fail($sformatf("AHB 0x%08h: ERROR with hreadyout low for more than one cycle", address));
        end
        error_seen = 1'b1;
      end else if (error_seen) begin
        fail($sformatf("AHB 0x%08h: hresp fell inside an ERROR response", address));
      end
      cycles++;
      ahb_phase++;
      if (cycles > AHB_LIMIT) begin
        fail($sformatf("AHB access to 0x%08h hung (hreadyout low for %0d cycles)", address, cycles));
        ahb_idle();
        return;
      end
    end
    ahb_waits = cycles;
    ahb_idle();
  endtask

  function automatic string response_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "aborted by hresetn";
      default:    return "no response";
    endcase
  endfunction

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          resp;
    ahb_xfer(address, 1'b1, data, 3'd2, unused, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%08h: response %0d, expected OKAY", data, address, resp));
    end
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    int resp;
    ahb_xfer(address, 1'b0, 32'h0, 3'd2, data, resp);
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

  task automatic expect_error(input logic [31:0] address, input logic write, input logic [2:0] size);
    logic [31:0] data;
    int          resp;
    ahb_xfer(address, write, 32'hFFFF_FFFF, size, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s of 0x%08h with hsize %0d: response %0d, expected ERROR",
                     write ? "write" : "read", address, size, resp));
    end
  endtask

  function automatic logic [31:0] lane_reg(input int lane, input int register);
    return 32'h1000 + 32'h100 * lane + 4 * register;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int      watch_mode   = 0;
  logic    check_on     = 1'b0;
  logic    last_valid   = 1'b0;
  int      rises        = 0;
  int      falls        = 0;
  int      out_index    = 0;      // valid outputs since the last rise
  int      valid_total  = 0;      // valid outputs since checking began
  int      last_stream  = 0;
  int      first_stream = -1;
  int      expect_first = -1;
  int      fall_cycle   = 0;
  int      rise_cycle   = 0;
  realtime edge_now     = 0.0;

  // Latency of every lane less its deskew delay, over the restart run
  logic    latency_on   = 1'b0;
  int      deskew_read  [8];
  real     latency_min  = 1.0e9;
  real     latency_max  = -1.0e9;

  // Model-case accounting
  int      valid_count  = 0;
  int      first_valid_cycle = 0;
  int      last_valid_cycle  = 0;
  realtime first_valid_ns = 0.0;
  realtime last_valid_ns  = 0.0;
  int      case_mismatches = 0;
  int      aligned_start  = 0;
  int      replace_from   = 0;
  int      replace_length = 0;
  int      replaced       = 0;
  logic signed [11:0] clip_high [16];
  logic signed [11:0] clip_low  [16];

  always @(posedge core_clk) begin
    edge_now = $realtime;
    #(0.4 * core_period);
    watch_output();
  end

  task automatic watch_output();
    if (!check_on) begin
      last_valid = out_valid;
      return;
    end
    if (!out_valid) begin
      if (out_sample != '0 || out_overrange != '0) begin
        fail($sformatf("out_valid is 0 but out_sample or out_overrange is not 0 (overrange 0x%04h)", out_overrange));
      end
      if (last_valid) begin
        falls++;
        fall_cycle = core_cycles;
      end
      last_valid = 1'b0;
      return;
    end
    valid_total++;
    if (!last_valid) begin
      rises++;
      rise_cycle = core_cycles;
      out_index  = 0;
    end else begin
      out_index++;
    end
    case (watch_mode)
      WATCH_STREAM: watch_stream(!last_valid);
      WATCH_CASE:   watch_case(!last_valid);
      WATCH_LEVEL:  watch_level();
      default: ;
    endcase
    last_valid = 1'b1;
  endtask

  task automatic watch_stream(input logic rise);
    int   code;
    int   stream_mod;
    int   stream;
    int   newest;
    logic bad;
    real  latency;
    bad = 1'b0;
    stream_mod = -1;
    for (int s = 0; s < 16; s++) begin
      code = int'($signed(out_sample[12 * s +: 12])) + 2040;
      if (code < 0 || code > 4079 || (code & 15) != s) begin
        bad = 1'b1;
      end else if (s == 0) begin
        stream_mod = code >> 4;
      end else if ((code >> 4) != stream_mod) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      fail($sformatf("output samples do not belong to one stream cycle (sample 0 = %0d, sample 15 = %0d)",
                     $signed(out_sample[11:0]), $signed(out_sample[191:180])));
      return;
    end
    if (out_overrange != '0) begin
      fail($sformatf("out_overrange 0x%04h set on unclipped samples", out_overrange));
    end
    newest = lane_cycle[0];
    stream = newest - ((newest - stream_mod) % 255 + 255) % 255;
    if (rise) begin
      first_stream = stream;
      if ((stream - ALIGN_DELAY) % MARKER_PERIOD != 0) begin
        fail($sformatf("first valid output carries stream cycle %0d, which is not %0d cycles after a marker",
                       stream, ALIGN_DELAY));
      end else if (expect_first >= 0 && stream != expect_first) begin
        fail($sformatf("first valid output carries stream cycle %0d, expected %0d (%0d cycles after the next marker)",
                       stream, expect_first, ALIGN_DELAY));
      end
    end else if (stream != last_stream + 1) begin
      fail($sformatf("output slip: stream cycle %0d follows %0d", stream, last_stream));
    end
    last_stream = stream;

    // Entry age in the buffer plus fixed stages, per lane
    if (latency_on) begin
      for (int k = 0; k < 8; k++) begin
        latency = edge_now - edge_time[k][(stream + lane_delay[k]) % 1024] - real'(deskew_read[k]) * core_period;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
  endtask

  function automatic logic sample_clipped(input int sample, input logic signed [11:0] raw);
    return raw == 12'sd2047 || raw == -12'sd2048 || raw >= clip_high[sample] || raw <= clip_low[sample];
  endfunction

  task automatic watch_case(input logic rise);
    logic [207:0] seen;
    logic [207:0] wanted;
    logic signed [11:0] raw;
    int   stream;
    string detail;
    if (rise && rises > 1) begin
      fail("out_valid rose a second time in a model case");
    end
    if (rise) begin
      first_valid_cycle = core_cycles;
      first_valid_ns    = edge_now;
    end
    valid_count++;
    last_valid_cycle = core_cycles;
    last_valid_ns    = edge_now;
    if (out_index >= int'(meta[3])) begin
      fail($sformatf("valid output %0d beyond the %0d expected lines", out_index, meta[3]));
      return;
    end
    seen   = {out_overrange, out_sample};
    wanted = expect_words[out_index];
    if (seen !== wanted) begin
      case_mismatches++;
      if (case_mismatches <= 8) begin
        detail = "";
        for (int s = 0; s < 16; s++) begin
          if (seen[12 * s +: 12] !== wanted[12 * s +: 12] || seen[192 + s] !== wanted[192 + s]) begin
            detail = {detail, $sformatf(" s%0d=%0d/%0d(overrange %0d/%0d)", s, $signed(seen[12 * s +: 12]),
                      $signed(wanted[12 * s +: 12]), seen[192 + s], wanted[192 + s])};
          end
        end
        fail($sformatf("output cycle A+%0d (stream %0d) differs, seen/expected:%s",
                       out_index, aligned_start + out_index, detail));
      end
    end

    // Replacements in the sustained window
    if (out_index >= replace_from && out_index < replace_from + replace_length) begin
      stream = aligned_start + out_index;
      for (int s = 0; s < 16; s++) begin
        raw = stim[stream][12 * s +: 12];
        if (sample_clipped(s, raw) && !out_overrange[s]) begin
          replaced++;
        end
      end
    end
  endtask

  task automatic wait_rise(input int start_count, input int limit_cycles, input string what);
    int start;
    start = core_cycles;
    while (rises == start_count && core_cycles - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (rises == start_count) begin
      fail($sformatf("%s: out_valid did not rise within %0d core cycles", what, limit_cycles));
    end
    #(0.5 * core_period);
  endtask

  task automatic wait_fall(input int start_count, input int limit_cycles, input string what);
    int start;
    start = core_cycles;
    while (falls == start_count && core_cycles - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (falls == start_count) begin
      fail($sformatf("%s: out_valid did not fall within %0d core cycles", what, limit_cycles));
    end
  endtask

  // ==========================================================================
  // Traffic start for the self-checking runs
  // ==========================================================================

  // Release at the minimum lengths and expect alignment at the next marker
  task automatic start_stream_traffic();
    stim_mode  = STIM_STREAM;
    watch_mode = WATCH_STREAM;
    release_all();
    check_on     = 1'b1;
    expect_first = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
  endtask

  // Every lane valid and running, and every unlisted bit 0
  task automatic check_lane_status(input string when);
    for (int k = 0; k < 8; k++) begin
      reg_check(lane_reg(k, LANE_STATUS), 32'h3, $sformatf("lane %0d STATUS %s", k, when));
    end
  endtask

  task automatic check_counters(input int aligns, input string when);
    reg_check(REG_EVENTS, 32'h0, {"EVENTS ", when});
    reg_check(REG_ALIGNS, aligns, {"ALIGNS ", when});
  endtask

  // ==========================================================================
  // Run: restart
  // ==========================================================================

  task automatic run_restart();
    localparam int ACTIVE = 420;
    int   falls_before;
    int   rises_before;
    int   release_cycle;
    int   release_point;
    real  common_phase;
    real  drift_total [8];
    logic [31:0] data;

    random_phases();
    clocks_go = 1'b1;
    start_stream_traffic();
    wait_rise(0, 400, "initial alignment");

    for (int restart = 1; restart <= 10; restart++) begin
      // Reset both domains, move every lane to a new phase. Restarts 1 to 8
      // give all lanes one phase, so that equal buffer latencies turn the
      // stream delays of 0 to 7 cycles into DESKEW values of 7 to 0, each lane
      // taking every value once. Restart 9 puts every lane edge just after a
      // core_clk edge and moves one edge shortly after the lane reset ahead of
      // it, so that the synchronized write pointer skips a value 2 to 3 cycles
      // after the read has started. The fill only grows by one.
      falls_before = falls;
      rises_before = rises;
      latency_on   = 1'b0;
      @(posedge core_clk);
      #(0.2);
      core_rst_n = 1'b0;
      common_phase = (0.2 + 0.6 * random_real()) * core_period;
      for (int k = 0; k < 8; k++) begin
        lane_rst_n[k]   = 1'b0;
        lane_drift[k]   = 0.0;
        step_cycle[k]   = -1;
        if (restart == 9) begin
          lane_target[k] = 0.5 * core_period + EDGE_GAP;
          lane_delay[k]  = 0;
        end else if (restart <= 8) begin
          lane_target[k] = common_phase;
          lane_delay[k]  = (k + 3 * restart) % 8;
        end else begin
          lane_target[k] = (0.02 + 0.96 * random_real()) * core_period;
          lane_delay[k]  = 0;
        end
        lane_rephase[k] = 1'b1;
      end
      repeat (16) @(posedge core_clk);
      wait (!lane_rephase[0] && !lane_rephase[1] && !lane_rephase[2] && !lane_rephase[3] &&
            !lane_rephase[4] && !lane_rephase[5] && !lane_rephase[6] && !lane_rephase[7]);
      repeat (8) wait_lane_edge(0);
      release_point = random_range(4, 20);
      wait (lane_cycle[0] % MARKER_PERIOD == release_point);

      // Release in random order within a few cycles. In restart 9 the core
      // side runs first, so the lane reset alone sets the write timing.
      if (restart == 9) begin
        @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
        repeat (16) @(posedge core_clk);
        for (int k = 0; k < 8; k++) begin
          automatic int lane  = k;
          automatic int edges = random_range(1, 4);
          fork
            release_lane_stepped(lane, edges);
          join_none
        end
      end else begin
        for (int k = 0; k < 8; k++) begin
          automatic int lane  = k;
          automatic int edges = random_range(1, 4);
          fork
            release_lane_after(lane, edges);
          join_none
        end
        repeat (random_range(0, 3)) @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
      end
      wait (all_lanes_released);
      release_cycle = newest_lane_cycle();
      expect_first  = next_marker(release_cycle) + ALIGN_DELAY;

      // Drift of up to one cycle over the active part, exactly one on even
      // restarts. Restart 9 keeps filling after its step.
      if (restart != 9) begin
        for (int k = 0; k < 8; k++) begin
          drift_total[k] = (restart % 2 == 0) ? 1.0 : random_real();
          drift_total[k] = drift_total[k] * core_period * ((random_word() & 1) ? 1.0 : -1.0);
          lane_drift[k]  = drift_total[k] / real'(ACTIVE);
        end
      end else begin
        for (int k = 0; k < 8; k++) begin
          wait (lane_cycle[k] > step_cycle[k]);
          drift_total[k] = -(0.1 + 0.9 * random_real()) * core_period;
          lane_drift[k]  = (drift_total[k] + PHASE_STEP) / real'(release_cycle + ACTIVE - lane_cycle[k]);
        end
      end
      if (falls != falls_before + 1) begin
        fail($sformatf("restart %0d: out_valid did not fall exactly once in reset (falls %0d)",
                       restart, falls - falls_before));
      end

      // Alignment, then the deskew settings for the latency check
      wait_rise(rises_before, 400, $sformatf("restart %0d", restart));
      for (int k = 0; k < 8; k++) begin
        reg_read(lane_reg(k, LANE_DESKEW), data);
        deskew_read[k] = int'(data[2:0]);
        if (data[31:3] != '0) begin
          fail($sformatf("lane %0d DESKEW reads 0x%08h", k, data));
        end
        if (restart <= 8 && deskew_read[k] != 7 - lane_delay[k]) begin
          fail($sformatf("restart %0d: lane %0d DESKEW %0d with its stream %0d cycles late, expected %0d",
                         restart, k, deskew_read[k], lane_delay[k], 7 - lane_delay[k]));
        end
      end
      latency_on = 1'b1;
      check_counters(1, $sformatf("after restart %0d", restart));

      // Traffic to the end of the drift
      wait (lane_cycle[0] >= release_cycle + ACTIVE);
      for (int k = 0; k < 8; k++) lane_drift[k] = 0.0;
      if (falls != falls_before + 1 || rises != rises_before + 1) begin
        fail($sformatf("restart %0d: output not continuous after alignment", restart));
      end
      check_lane_status($sformatf("after restart %0d", restart));
      $display("restart %2d: first valid stream %0d, deskew %0d %0d %0d %0d %0d %0d %0d %0d, drift %5.3f to %5.3f cycles",
               restart, first_stream, deskew_read[0], deskew_read[1], deskew_read[2], deskew_read[3],
               deskew_read[4], deskew_read[5], deskew_read[6], deskew_read[7],
               min_of(drift_total) / core_period, max_of(drift_total) / core_period);
    end
    latency_on = 1'b0;
    $display("buffer latency less deskew: %6.3f to %6.3f ns (span %5.3f cycles)",
             latency_min, latency_max, (latency_max - latency_min) / core_period);
    if (latency_max - latency_min > 4.0 * core_period + 0.01) begin
      fail($sformatf("lane-to-output latency varies by %5.3f cycles, more than the 2-to-6 entry window allows",
                     (latency_max - latency_min) / core_period));
    end
  endtask

  function automatic real min_of(input real values [8]);
    real result;
    result = values[0];
    for (int k = 1; k < 8; k++) if (values[k] < result) result = values[k];
    return result;
  endfunction

  function automatic real max_of(input real values [8]);
    real result;
    result = values[0];
    for (int k = 1; k < 8; k++) if (values[k] > result) result = values[k];
    return result;
  endfunction

  // ==========================================================================
  // Run: reset_lane
  // ==========================================================================

  task automatic run_reset_lane();
    int          order [8];
    int          lane;
    int          swap;
    int          other;
    int          falls_before;
    int          rises_before;
    int          assert_cycle;
    int          boundary;
    int          fall_delay;
    logic [31:0] data;
    int          resp;

    random_phases();
    clocks_go = 1'b1;
    start_stream_traffic();
    wait_rise(0, 400, "initial alignment");

    for (int k = 0; k < 8; k++) order[k] = k;
    for (int k = 7; k > 0; k--) begin
      other = random_range(0, k);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end

    for (int step = 0; step < 8; step++) begin
      lane = order[step];
      wait (lane_cycle[lane] % MARKER_PERIOD == 2);
      falls_before = falls;
      rises_before = rises;
      assert_cycle = core_cycles;
      fork
        lane_reset_pulse(lane, 8);
        wait_fall(falls_before, 64, $sformatf("lane %0d reset", lane));
      join
      expect_first = next_marker(newest_lane_cycle()) + ALIGN_DELAY;

      // Access in the first cycle after the reset
      ahb_xfer(lane_reg(lane, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, resp);
      if (resp != RESP_OKAY || data != 32'h400) begin
        fail($sformatf("lane %0d TRIM_TH right after its reset: response %0d, data 0x%08h", lane, resp, data));
      end

      wait_rise(rises_before, 400, $sformatf("realignment after lane %0d reset", lane));
      if (falls != falls_before + 1) begin
        fail($sformatf("lane %0d reset: out_valid fell %0d times", lane, falls - falls_before));
      end
      check_counters(step + 2, $sformatf("after lane %0d reset", lane));
      reg_read(REG_STATUS, data);
      if (data[1:0] != 2'b01) begin
        fail($sformatf("STATUS 0x%08h after lane %0d reset: expected aligned and no rollback", data, lane));
      end
      reg_check(lane_reg(lane, LANE_STATUS), 32'h3, $sformatf("lane %0d STATUS", lane));
      $display("lane %0d reset: out_valid fell after %0d cycles, realigned at stream %0d",
               lane, fall_cycle - assert_cycle, first_stream);
    end
    wait (lane_cycle[0] % MARKER_PERIOD == 100);
    if (falls != 8 || rises != 9) begin
      fail($sformatf("output not continuous after the last realignment (falls %0d, rises %0d)", falls, rises));
    end

    // Lane reset while a snapshot is written: the valid outputs stop 8 cycles
    // after the boundary, and the write must still complete
    fall_delay   = fall_cycle - assert_cycle;
    boundary     = ((valid_total + fall_delay) / 1024 + 1) * 1024;
    lane         = order[0];
    falls_before = falls;
    rises_before = rises;
    wait (valid_total >= boundary + 8 - fall_delay);
    fork
      lane_reset_pulse(lane, 8);
      wait_fall(falls_before, 64, $sformatf("lane %0d reset in a snapshot write", lane));
    join
    expect_first = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
    $display("lane %0d reset: valid outputs stopped %0d cycles after snapshot boundary %0d",
             lane, valid_total - boundary, boundary);
    if (valid_total - boundary < 1 || valid_total - boundary > 15) begin
      fail($sformatf("valid outputs stopped at %0d, outside the snapshot write after boundary %0d",
                     valid_total, boundary));
    end
    wait_rise(rises_before, 400, $sformatf("realignment after lane %0d reset in a snapshot write", lane));
    wait (valid_total % 1024 == 200);
    reg_read(REG_STATUS, data);
    if (data[14:8] != 7'(valid_total / 1024) || data[21:16] != 6'(valid_total / 1024) || data[1:0] != 2'b01) begin
      fail($sformatf("STATUS 0x%08h after %0d aligned cycles: expected %0d valid slots and next slot %0d",
                     data, valid_total, valid_total / 1024, valid_total / 1024));
    end
    check_lane_status("after the lane resets");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    logic [31:0] data;
    int          resp;
    int          second;
    int          falls_before;
    int          rises_before;
    int          waits_reference;
    int          lane;
    int          marker;
    int          refused;

    random_phases();
    clocks_go = 1'b1;
    start_stream_traffic();
    wait_rise(0, 400, "initial alignment");

    // State that a core reset must clear or keep
    reg_write(REG_SCRATCH, 32'h1234_5678);
    reg_write(lane_reg(2, LANE_TRIM_TH), 32'h155);
    reg_write(lane_reg(4, LANE_TRIM0), 32'h33);
    repeat (4) @(posedge core_clk);
    if (lane_trim[4] != 16'h0033) begin
      fail($sformatf("lane4_trim 0x%04h after TRIM0 write, expected 0x0033", lane_trim[4]));
    end

    // core_rst_n during a core-domain read
    wait (lane_cycle[0] % MARKER_PERIOD == 4);
    falls_before = falls;
    rises_before = rises;
    second = -1;
    fork
      begin
        ahb_xfer(REG_ALIGNS, 1'b0, 32'h0, 3'd2, data, resp);
        if (resp != RESP_ERROR) begin
          fail($sformatf("core-domain read during core reset: response %0d, expected ERROR", resp));
        end
        if (!core_rst_n) begin
          ahb_xfer(lane_reg(1, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, second);
          if (!(second == RESP_ERROR || (second == RESP_OKAY && core_rst_n && data == 32'h400))) begin
            fail($sformatf("core-domain read started in core reset: response %0d, data 0x%08h", second, data));
          end
        end
        ahb_xfer(REG_SCRATCH, 1'b0, 32'h0, 3'd2, data, resp);
        if (resp != RESP_OKAY || data != 32'h1234_5678 || ahb_waits != 0) begin
          fail($sformatf("SCRATCH in core reset: response %0d, data 0x%08h, %0d wait states", resp, data, ahb_waits));
        end
      end
      begin
        wait (ahb_phase == 1);
        core_reset_pulse(16);
        expect_first = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
      end
    join

    // Access in the first cycle after the core reset
    ahb_xfer(lane_reg(2, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, resp);
    if (!(resp == RESP_ERROR || (resp == RESP_OKAY && data == 32'h400))) begin
      fail($sformatf("lane 2 TRIM_TH in the first cycle after core reset: response %0d, data 0x%08h", resp, data));
    end
    $display("core reset: first access after it ended got %s", response_name(resp));
    repeat (30) @(posedge hclk);
    reg_check(lane_reg(2, LANE_TRIM_TH), 32'h400, "lane 2 TRIM_TH after core reset");
    reg_check(lane_reg(4, LANE_TRIM0), 32'h0, "lane 4 TRIM0 after core reset");
    if (lane_trim[4] != 16'h0) begin
      fail($sformatf("lane4_trim 0x%04h after core reset, expected 0", lane_trim[4]));
    end
    reg_check(REG_SCRATCH, 32'h1234_5678, "SCRATCH after core reset");
    reg_read(REG_STATUS, data);
    if (data[21:8] != '0) begin
      fail($sformatf("STATUS 0x%08h after core reset: snapshot slots not empty", data));
    end
    if (falls != falls_before + 1) begin
      fail("core reset: out_valid did not fall");
    end
    wait_rise(rises_before, 400, "realignment after core reset");
    check_counters(1, "after core reset");

    // hresetn during a core-domain write
    reg_write(REG_CTRL, 32'h1);
    reg_write(lane_reg(3, LANE_TRIM_TH), 32'h111);
    waits_reference = ahb_waits;
    falls_before = falls;
    fork
      begin
        ahb_xfer(lane_reg(3, LANE_TRIM_TH), 1'b1, 32'h2A5, 3'd2, data, resp);
        if (resp != RESP_ABORT) begin
          fail($sformatf("write cut by hresetn ended with response %0d", resp));
        end
      end
      hclk_reset_in_transfer(3);
    join
    ahb_xfer(lane_reg(3, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, resp);
    if (!(resp == RESP_ERROR || (resp == RESP_OKAY && data == 32'h2A5))) begin
      fail($sformatf("lane 3 TRIM_TH in the first cycle after hresetn: response %0d, data 0x%08h", resp, data));
    end
    $display("hresetn: write had %0d wait states undisturbed; first access after reset got %s",
             waits_reference, response_name(resp));
    repeat (30) @(posedge hclk);
    reg_check(lane_reg(3, LANE_TRIM_TH), 32'h2A5, "lane 3 TRIM_TH (write in progress at hresetn)");
    reg_check(REG_SCRATCH, 32'h0, "SCRATCH after hresetn");
    reg_check(REG_CTRL, 32'h3, "CTRL after hresetn");

    // hresetn during a core-domain read, hclk-domain write just after
    fork
      begin
        ahb_xfer(lane_reg(1, LANE_GAIN0), 1'b0, 32'h0, 3'd2, data, resp);
        if (resp != RESP_ABORT) begin
          fail($sformatf("read cut by hresetn ended with response %0d", resp));
        end
      end
      hclk_reset_in_transfer(1);
    join
    ahb_xfer(REG_SCRATCH, 1'b1, 32'h600D_CAFE, 3'd2, data, resp);
    if (resp == RESP_OKAY) begin
      reg_check(REG_SCRATCH, 32'h600D_CAFE, "SCRATCH written in the first cycle after hresetn");
    end else if (resp == RESP_ERROR) begin
      reg_check(REG_SCRATCH, 32'h0, "SCRATCH after a refused write");
    end else begin
      fail($sformatf("SCRATCH write in the first cycle after hresetn: response %0d", resp));
    end
    repeat (20) @(posedge hclk);
    reg_check(lane_reg(1, LANE_GAIN0), 32'h4000, "lane 1 GAIN0 after hresetn");
    reg_check(REG_ID, ID_VALUE, "ID after hresetn");
    check_counters(1, "after hresetn");
    if (falls != falls_before) begin
      fail("hresetn alone dropped out_valid");
    end

    // hresetn while a lane read waits behind the DESKEW writes of a
    // realignment, then a new lane read in the first cycle after it. The
    // start of the first read is swept over the writes, one core cycle later
    // on each realignment.
    reg_write(lane_reg(5, LANE_TRIM_TH), 32'h5_0505);
    reg_write(lane_reg(6, LANE_TRIM_TH), 32'h6_0606);
    refused = 0;
    for (int probe = 0; probe < PROBES; probe++) begin
      lane = probe % 8;
      wait (lane_cycle[0] % MARKER_PERIOD == 2);
      falls_before = falls;
      rises_before = rises;
      fork
        lane_reset_pulse(lane, 8);
        wait_fall(falls_before, 64, $sformatf("lane %0d reset before probe %0d", lane, probe));
      join
      marker       = next_marker(newest_lane_cycle());
      expect_first = marker + ALIGN_DELAY;
      wait (lane_cycle[0] == marker + PROBE_FIRST + probe);
      fork
        begin
          ahb_xfer(lane_reg(5, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, resp);
          if (resp != RESP_ABORT) begin
            fail($sformatf("probe %0d: read cut by hresetn ended with response %0d", probe, resp));
          end
        end
        hclk_reset_in_transfer(2);
      join
      ahb_xfer(lane_reg(6, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, resp);
      if (resp == RESP_ERROR) begin
        refused++;
      end else if (resp != RESP_OKAY || data != 32'h6_0606) begin
        fail($sformatf("probe %0d: lane 6 TRIM_TH right after hresetn: response %0d, data 0x%08h",
                       probe, resp, data));
      end
      wait_rise(rises_before, 400, $sformatf("realignment in probe %0d", probe));
    end
    $display("hresetn behind the DESKEW writes: %0d of %0d first reads refused", refused, PROBES);
    if (refused == 0) begin
      fail("no probe read met a busy handshake, so the probes missed the DESKEW writes");
    end
    check_lane_status("after the hresetn probes");
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================

  task automatic run_reset_all();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          resp;
    int          first_resp;
    int          waits_reference;
    int          core_span;
    int          lane;
    int          falls_before;
    int          iteration;

    // All resets together from the random start state
    random_phases();
    clocks_go = 1'b1;
    start_stream_traffic();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    reg_check(REG_CTRL, 32'h3, "CTRL after reset");
    reg_check(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    reg_check(REG_ALIGNS, 32'h0, "ALIGNS after reset");
    reg_check(REG_EVENTS, 32'h0, "EVENTS after reset");
    for (int k = 0; k < 8; k++) begin
      if (lane_trim[k] != 16'h0) begin
        fail($sformatf("lane%0d_trim 0x%04h after reset", k, lane_trim[k]));
      end
      reg_check(lane_reg(k, LANE_EST1_LO), 32'h0, $sformatf("lane %0d EST1_LO after reset", k));
    end
    for (int k = 0; k < 8; k++) begin
      reg_check(lane_reg(k, LANE_TRIM_TH), 32'h400, $sformatf("lane %0d TRIM_TH after reset", k));
    end
    wait_rise(0, 400, "alignment after reset from a random state");
    check_counters(1, "after the first alignment");

    // Undisturbed transfer length
    reg_write(lane_reg(0, LANE_TRIM_TH), 32'h123);
    waits_reference = ahb_waits;
    core_span = int'($ceil(real'(waits_reference + 2) * HCLK_PERIOD / core_period)) + 6;
    $display("core-domain write: %0d wait states, core reset swept over %0d core cycles", waits_reference, core_span + 2);

    // core_rst_n in each core cycle of a core-domain write
    expect_first = -1;
    iteration = 0;
    for (int offset = -1; offset <= core_span; offset++) begin
      lane      = (offset + 8) % 8;
      old_value = 32'h1_0000 + iteration;
      new_value = 32'h2_0000 + iteration;
      iteration++;
      reg_write(lane_reg(lane, LANE_TRIM_TH), old_value);
      fork
        begin
          ahb_xfer(lane_reg(lane, LANE_TRIM_TH), 1'b1, new_value, 3'd2, data, resp);
          if (resp != RESP_OKAY && resp != RESP_ERROR) begin
            fail($sformatf("core reset at offset %0d: write ended with response %0d", offset, resp));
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
      ahb_xfer(lane_reg(lane, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, first_resp);
      if (!(first_resp == RESP_ERROR || (first_resp == RESP_OKAY && data == 32'h400))) begin
        fail($sformatf("core reset at offset %0d: first access after it got response %0d, data 0x%08h",
                       offset, first_resp, data));
      end
      recover_core_access($sformatf("core reset at offset %0d", offset));
      reg_check(lane_reg(lane, LANE_TRIM_TH), 32'h400,
                $sformatf("lane %0d TRIM_TH after core reset at offset %0d", lane, offset));
    end

    // Traffic comes back
    expect_first = -1;
    if (!last_valid) begin
      wait_rise(rises, 400, "alignment after the core reset sweep");
    end
    falls_before = falls;
    check_counters(1, "after the core reset sweep");

    // hresetn in each hclk cycle of a core-domain write
    for (int offset = 0; offset <= waits_reference + 3; offset++) begin
      lane      = offset % 8;
      old_value = 32'h1_0000 + iteration;
      new_value = 32'h2_0000 + iteration;
      iteration++;
      reg_write(lane_reg(lane, LANE_TRIM_TH), old_value);
      reg_write(REG_SCRATCH, 32'hFACE_0000 + iteration);
      fork
        begin
          ahb_xfer(lane_reg(lane, LANE_TRIM_TH), 1'b1, new_value, 3'd2, data, resp);
        end
        hclk_reset_in_transfer(offset);
      join
      ahb_xfer(lane_reg(lane, LANE_TRIM_TH), 1'b0, 32'h0, 3'd2, data, first_resp);
      if (first_resp == RESP_OKAY && !(data == old_value || data == new_value)) begin
        fail($sformatf("hresetn at cycle %0d: first read after it returned 0x%08h", offset, data));
      end else if (first_resp != RESP_OKAY && first_resp != RESP_ERROR) begin
        fail($sformatf("hresetn at cycle %0d: first access after it got response %0d", offset, first_resp));
      end
      repeat (20) @(posedge hclk);
      reg_read(lane_reg(lane, LANE_TRIM_TH), data);
      if (offset == 0 && data != old_value) begin
        fail($sformatf("hresetn in the address phase: write took effect (0x%08h)", data));
      end else if (offset >= 3 && data != new_value) begin
        fail($sformatf("hresetn in data-phase cycle %0d: accepted write lost (reads 0x%08h, expected 0x%08h)",
                       offset, data, new_value));
      end else if (data != old_value && data != new_value) begin
        fail($sformatf("hresetn at cycle %0d: TRIM_TH corrupted (0x%08h)", offset, data));
      end
      reg_check(REG_SCRATCH, 32'h0, "SCRATCH after hresetn");
    end
    wait (lane_cycle[0] % MARKER_PERIOD == 60);
    if (falls != falls_before) begin
      fail("hresetn sweep dropped out_valid");
    end
    check_counters(1, "after the hresetn sweep");
    check_lane_status("after the hresetn sweep");
  endtask

  // Poll until core-domain accesses are answered again
  task automatic recover_core_access(input string when);
    logic [31:0] data;
    int          resp;
    int          tries;
    tries = 0;
    resp  = RESP_ERROR;
    while (resp == RESP_ERROR && tries < 20) begin
      repeat (3) @(posedge hclk);
      ahb_xfer(REG_EVENTS, 1'b0, 32'h0, 3'd2, data, resp);
      tries++;
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: core-domain accesses do not recover (response %0d)", when, resp));
    end
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  typedef struct {
    int          register;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string       name;
  } lane_field_t;

  lane_field_t lane_fields [14] = '{
    '{LANE_CTRL,     32'h0,        32'h0000_0001, "CTRL"},
    '{LANE_TRIM_TH,  32'h400,      32'h000F_FFFF, "TRIM_TH"},
    '{LANE_GAIN0,    32'h4000,     32'h0000_FFFF, "GAIN0"},
    '{LANE_OFFSET0,  32'h0,        32'h0000_0FFF, "OFFSET0"},
    '{LANE_CLIP_HI0, 32'h7FF,      32'h0000_0FFF, "CLIP_HI0"},
    '{LANE_CLIP_LO0, 32'h800,      32'h0000_0FFF, "CLIP_LO0"},
    '{8,             32'h4000,     32'h0000_FFFF, "GAIN1"},
    '{9,             32'h0,        32'h0000_0FFF, "OFFSET1"},
    '{10,            32'h7FF,      32'h0000_0FFF, "CLIP_HI1"},
    '{11,            32'h800,      32'h0000_0FFF, "CLIP_LO1"},
    '{LANE_TRIM0,    32'h0,        32'h0000_00FF, "TRIM0"},
    '{LANE_TRIM1,    32'h0,        32'h0000_00FF, "TRIM1"},
    '{LANE_DESKEW,   32'h0,        32'h0000_0007, "DESKEW"},
    '{LANE_STATUS,   32'h0,        32'h0000_0000, "STATUS"}
  };

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] pattern;
    int          resp;
    int          unused [6] = '{18, 19, 31, 32, 47, 63};
    int          rises_before;
    int          pairs_checked;
    int          aligned_count;
    logic [31:0] hclk_pipe [2];

    // Lanes held in reset: no traffic, alignment idle
    random_phases();
    clocks_go = 1'b1;
    stim_mode  = STIM_DC;
    dc_code    = 12'sd2000;
    watch_mode = 0;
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
    join
    check_on = 1'b1;
    repeat (8) @(posedge hclk);

    // Top registers: reset values, zero wait states, read-only and read-write bits
    reg_check(REG_ID, ID_VALUE, "ID");
    if (ahb_waits != 0) fail($sformatf("ID read took %0d wait states", ahb_waits));
    reg_check(REG_CTRL, 32'h3, "CTRL reset value");
    reg_check(REG_SCRATCH, 32'h0, "SCRATCH reset value");
    reg_check(REG_STATUS, 32'h0, "STATUS reset value");
    reg_check(REG_EVENTS, 32'h0, "EVENTS reset value");
    reg_check(REG_ALIGNS, 32'h0, "ALIGNS reset value");
    ahb_xfer(32'h0000_000C, 1'b0, 32'h0, 3'd2, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("0x000C lies in the mapped top range but got response %0d", resp));
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_SCRATCH, 32'hA5C3_0FF1);
    if (ahb_waits != 0) fail($sformatf("SCRATCH write took %0d wait states", ahb_waits));
    reg_check(REG_SCRATCH, 32'hA5C3_0FF1, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h5A3C_F00E);
    reg_check(REG_SCRATCH, 32'h5A3C_F00E, "SCRATCH");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_check(REG_CTRL, 32'h0, "CTRL written 0xFFFFFFFC");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, 32'h3, "CTRL written 0xFFFFFFFF");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    reg_write(REG_ALIGNS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h0, "STATUS after a write");
    reg_check(REG_EVENTS, 32'h0, "EVENTS after a write");
    reg_check(REG_ALIGNS, 32'h0, "ALIGNS after a write");

    // Pipelined transfers on the hclk registers
    ahb_pipelined(32'h0BAD_F00D, hclk_pipe);
    if (hclk_pipe[0] != 32'h0BAD_F00D) fail($sformatf("pipelined read after write of SCRATCH: 0x%08h", hclk_pipe[0]));
    if (hclk_pipe[1] != ID_VALUE) fail($sformatf("pipelined read of ID: 0x%08h", hclk_pipe[1]));

    // Unselected and idle transfers do nothing
    ahb_unselected(REG_SCRATCH, 32'hDEAD_0001);
    reg_check(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after unselected and idle writes");

    // Errors
    expect_error(32'h0000_0010, 1'b0, 3'd2);
    expect_error(32'h0000_00FC, 1'b1, 3'd2);
    expect_error(32'h0000_0110, 1'b0, 3'd2);
    expect_error(32'h0000_0200, 1'b1, 3'd2);
    expect_error(32'h0000_0FFC, 1'b0, 3'd2);
    expect_error(32'h0000_1800, 1'b0, 3'd2);
    expect_error(32'h0000_2000, 1'b1, 3'd2);
    expect_error(32'h0001_0000, 1'b0, 3'd2);
    expect_error(32'h0001_1000, 1'b1, 3'd2);
    expect_error(32'h8000_0008, 1'b0, 3'd2);
    expect_error(32'hFFFF_FFFC, 1'b0, 3'd2);
    expect_error(REG_SCRATCH, 1'b1, 3'd0);
    expect_error(REG_SCRATCH, 1'b1, 3'd1);
    expect_error(REG_SCRATCH, 1'b0, 3'd3);
    expect_error(REG_SCRATCH + 1, 1'b1, 3'd2);
    expect_error(REG_SCRATCH + 2, 1'b0, 3'd2);
    expect_error(REG_STATUS + 2, 1'b0, 3'd2);
    expect_error(lane_reg(3, LANE_TRIM_TH), 1'b1, 3'd1);
    expect_error(lane_reg(3, LANE_TRIM_TH), 1'b1, 3'd0);
    expect_error(lane_reg(3, LANE_TRIM_TH) + 1, 1'b1, 3'd2);
    expect_error(lane_reg(5, LANE_GAIN0) + 3, 1'b0, 3'd2);
    reg_check(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after refused writes");
    reg_check(lane_reg(3, LANE_TRIM_TH), 32'h400, "lane 3 TRIM_TH after refused writes");

    // Lane registers: reset values with the lane in reset
    for (int k = 0; k < 8; k++) begin
      foreach (lane_fields[f]) begin
        reg_check(lane_reg(k, lane_fields[f].register), lane_fields[f].reset_value,
                  $sformatf("lane %0d %s reset value", k, lane_fields[f].name));
      end
      for (int r = LANE_EST0_LO; r <= LANE_EST1_HI; r++) begin
        reg_check(lane_reg(k, r), 32'h0, $sformatf("lane %0d EST register %0d reset value", k, r));
      end
      foreach (unused[i]) begin
        reg_write(lane_reg(k, unused[i]), 32'hFFFF_FFFF);
        reg_check(lane_reg(k, unused[i]), 32'h0, $sformatf("lane %0d unused register %0d", k, unused[i]));
      end
    end

    // Lane registers: writable bits, others read 0
    for (int k = 0; k < 8; k++) begin
      pattern = 32'h9E37_79B9 * (k + 1);
      foreach (lane_fields[f]) begin
        reg_write(lane_reg(k, lane_fields[f].register), 32'hFFFF_FFFF);
        reg_check(lane_reg(k, lane_fields[f].register), lane_fields[f].mask,
                  $sformatf("lane %0d %s written all ones", k, lane_fields[f].name));
        reg_write(lane_reg(k, lane_fields[f].register), pattern);
        reg_check(lane_reg(k, lane_fields[f].register), pattern & lane_fields[f].mask,
                  $sformatf("lane %0d %s written 0x%08h", k, lane_fields[f].name, pattern));
        pattern = {pattern[26:0], pattern[31:27]} ^ 32'h5BD1_E995;
      end
      for (int r = LANE_EST0_LO; r <= LANE_EST1_HI; r++) begin
        reg_write(lane_reg(k, r), 32'hFFFF_FFFF);
      end
      reg_write(lane_reg(k, LANE_TRIM0), 32'h5A);
      reg_write(lane_reg(k, LANE_TRIM1), 32'hC3);
      repeat (4) @(posedge core_clk);
      if (lane_trim[k] != 16'hC35A) fail($sformatf("lane%0d_trim 0x%04h, expected 0xC35A", k, lane_trim[k]));
      reg_check(lane_reg(k, LANE_EST0_LO), 32'h0, $sformatf("lane %0d EST0_LO after writes", k));
      reg_check(lane_reg(k, LANE_EST0_HI), 32'h5A00_0000, $sformatf("lane %0d EST0_HI with TRIM0 0x5A", k));
      reg_check(lane_reg(k, LANE_EST1_LO), 32'h0, $sformatf("lane %0d EST1_LO after writes", k));
      reg_check(lane_reg(k, LANE_EST1_HI), 32'hC300_0000, $sformatf("lane %0d EST1_HI with TRIM1 0xC3", k));

      // Restore reset values before traffic
      foreach (lane_fields[f]) begin
        if (lane_fields[f].mask != '0) begin
          reg_write(lane_reg(k, lane_fields[f].register), lane_fields[f].reset_value);
        end
      end
    end

    // The high half of an estimate is the one latched by the low read
    reg_write(lane_reg(6, LANE_TRIM0), 32'h11);
    reg_read(lane_reg(6, LANE_EST0_LO), data);
    reg_write(lane_reg(6, LANE_TRIM0), 32'h22);
    reg_check(lane_reg(6, LANE_EST0_HI), 32'h1100_0000, "lane 6 EST0_HI latched before the TRIM0 change");
    reg_check(lane_reg(6, LANE_EST0_HI), 32'h1100_0000, "lane 6 EST0_HI read twice");
    reg_check(lane_reg(6, LANE_TRIM0), 32'h22, "lane 6 TRIM0");
    reg_read(lane_reg(6, LANE_EST0_LO), data);
    reg_check(lane_reg(6, LANE_EST0_HI), 32'h2200_0000, "lane 6 EST0_HI after a new low read");
    reg_write(lane_reg(6, LANE_TRIM1), 32'h81);
    reg_read(lane_reg(6, LANE_EST1_LO), data);
    reg_write(lane_reg(6, LANE_TRIM1), 32'h7F);
    reg_check(lane_reg(6, LANE_EST1_HI), 32'h8100_0000, "lane 6 EST1_HI latched before the TRIM1 change");
    repeat (4) @(posedge core_clk);
    if (lane_trim[6] != 16'h7F22) fail($sformatf("lane6_trim 0x%04h, expected 0x7F22", lane_trim[6]));
    reg_write(lane_reg(6, LANE_TRIM0), 32'h0);
    reg_write(lane_reg(6, LANE_TRIM1), 32'h0);

    // Lanes out of reset: register traffic on every lane during alignment
    watch_mode = 0;
    wait (lane_cycle[0] % MARKER_PERIOD == 10);
    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b1;
    expect_first = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
    rises_before = rises;
    pattern = 32'h0001_0000;
    while (rises == rises_before && core_cycles < 100000) begin
      for (int k = 0; k < 8 && rises == rises_before; k++) begin
        reg_write(lane_reg(k, LANE_TRIM_TH), pattern + k);
        reg_check(lane_reg(k, LANE_TRIM_TH), pattern + k, $sformatf("lane %0d TRIM_TH during alignment", k));
      end
      pattern = pattern + 32'h100;
    end
    reg_read(REG_STATUS, data);
    if (data[0] != 1'b1) fail($sformatf("STATUS 0x%08h after alignment, aligned bit not set", data));
    aligned_count = 0;
    for (int k = 0; k < 8; k++) begin
      reg_read(lane_reg(k, LANE_DESKEW), data);
      if (data > 7) fail($sformatf("lane %0d DESKEW 0x%08h", k, data));
      if (data == 0) aligned_count++;
      reg_write(lane_reg(k, LANE_TRIM_TH), 32'h400);
    end
    if (aligned_count == 0) fail("no lane has DESKEW 0 after alignment");
    check_counters(1, "after alignment");

    // Estimate halves belong to one state while the state moves
    pairs_checked = 0;
    for (int pair = 0; pair < 8; pair++) begin
      reg_read(lane_reg(pair % 8, LANE_EST0_LO + 2 * (pair % 2)), low_word);
      repeat (300) @(posedge core_clk);
      reg_read(lane_reg(pair % 8, LANE_EST0_HI + 2 * (pair % 2)), high_word);
      check_dc_state(pair % 8, pair % 2, low_word, high_word);
      pairs_checked++;
    end
    for (int k = 0; k < 8; k++) begin
      reg_read(lane_reg(k, LANE_EST1_LO), low_word);
      reg_read(lane_reg(k, LANE_EST1_HI), high_word);
      check_dc_state(k, 1, low_word, high_word);
    end

    // Snapshot list away from a boundary
    wait (out_index % 1024 == 300);
    aligned_count = out_index / 1024;
    reg_read(REG_STATUS, data);
    if (data[14:8] != 7'(aligned_count) || data[21:16] != 6'(aligned_count) || data[1] != 1'b0) begin
      fail($sformatf("STATUS 0x%08h after %0d aligned cycles: expected %0d valid slots and next slot %0d",
                     data, out_index, aligned_count, aligned_count));
    end
    if (!dc_output_ok) begin
      fail("valid outputs during DC traffic differ from the DC code");
    end
    check_counters(1, "at the end");
    check_dc_restore();
  endtask

  // Rollback to a DC snapshot with zero upper beats: a code below 1,024
  // keeps the power estimate under bit 16, and skew and trim stay 0. Only
  // one stream cycle is clipped. Events in quick succession are the subject
  // of the event_spacing and sustained_clip runs.
  // Rollback is then switched off and a full-scale input freezes the
  // estimators long before their next block update.
  task automatic check_dc_restore();
    logic [31:0] data;
    logic [31:0] words [8][4];
    int          rises_before;

    // Core reset in mid-traffic
    rises_before = rises;
    fork
      core_reset_pulse(16);
      begin
        @(negedge core_rst_n);
        dc_code = 12'sd300;
      end
    join
    wait_rise(rises_before, 400, "realignment after the core reset in DC traffic");

    // Three snapshots, the oldest two intervals back
    wait (out_index == 3 * 1024 + 100);
    reg_read(REG_STATUS, data);
    if (data[14:8] != 7'd3 || data[1:0] != 2'b01) begin
      fail($sformatf("STATUS 0x%08h before the DC rollback: expected 3 valid slots", data));
    end

    // One event, then freeze
    dc_clip = newest_lane_cycle() + 8;
    wait (lane_cycle[0] == dc_clip + 40);
    reg_write(REG_CTRL, 32'h0);
    repeat (8) @(posedge core_clk);
    dc_code = 12'h7FF;
    repeat (40) @(posedge core_clk);
    reg_check(REG_EVENTS, 32'h1, "EVENTS after one clipped DC cycle");

    // Restored states
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 4; r++) begin
        reg_read(lane_reg(k, LANE_EST0_LO + r), words[k][r]);
      end
    end
    if (words[0][0] == '0 || words[0][1] != '0 || words[0][2] != words[0][0] || words[0][3] != '0) begin
      fail($sformatf("lane 0 restored DC state 0x%08h_%08h 0x%08h_%08h: expected equal low words, not 0, and 0 high words",
                     words[0][1], words[0][0], words[0][3], words[0][2]));
    end
    for (int k = 1; k < 8; k++) begin
      for (int r = 0; r < 4; r++) begin
        if (words[k][r] != words[0][r]) begin
          fail($sformatf("lane %0d EST register %0d after the DC rollback: 0x%08h, lane 0 has 0x%08h",
                         k, LANE_EST0_LO + r, words[k][r], words[0][r]));
        end
      end
    end
    $display("DC rollback: lane 0 restored low words 0x%08h", words[0][0]);
    dc_code = 12'sd300;
    check_dc_state(0, 0, words[0][0], words[0][1]);
    reg_write(REG_CTRL, 32'h3);
  endtask

  // Every valid output sample equals the DC code
  logic dc_output_ok = 1'b1;

  always @(posedge core_clk) begin
    #(0.45 * core_period);
    if (check_on && stim_mode == STIM_DC && out_valid) begin
      for (int s = 0; s < 16; s++) begin
        if (out_sample[12 * s +: 12] != dc_code || out_overrange[s]) dc_output_ok = 1'b0;
      end
    end
  end

  // Offset and power estimates of a constant input follow their update rule exactly
  task automatic check_dc_state(input int lane, input int sub, input logic [31:0] low_word, input logic [31:0] high_word);
    longint offset_target;
    longint power_target;
    longint offset_value;
    longint power_value;
    logic   found;
    offset_target = (longint'($signed(dc_code)) * 256) >>> 4;
    power_target  = (longint'($signed(dc_code)) * longint'($signed(dc_code)) * 256) >> 12;
    offset_value  = 0;
    power_value   = 0;
    found = 1'b0;
    for (int n = 0; n < 40; n++) begin
      if (low_word[15:0] == offset_value[15:0] &&
          {high_word[3:0], low_word[31:16]} == power_value[19:0]) begin
        found = 1'b1;
      end
      offset_value = offset_value + ((offset_target - offset_value) >>> 3);
      power_value  = power_value + ((power_target - power_value) >>> 3);
    end
    if (!found) begin
      fail($sformatf("lane %0d EST%0d halves 0x%08h_%08h are not one state of the DC update sequence",
                     lane, sub, high_word, low_word));
    end
    if (high_word[31:4] != '0) begin
      fail($sformatf("lane %0d EST%0d_HI 0x%08h: skew or trim not 0 for equal DC inputs", lane, sub, high_word));
    end
  endtask

  // Write then read SCRATCH, then read ID, each address phase in the data phase of the one before
  task automatic ahb_pipelined(input logic [31:0] value, output logic [31:0] reads [2]);
    ahb_align();
    h_sel = 1'b1; h_trans = 2'b10; h_write = 1'b1; h_addr = REG_SCRATCH; h_size = 3'd2;
    ahb_step();
    h_wdata = value;
    h_write = 1'b0; h_addr = REG_SCRATCH;
    ahb_step();
    h_wdata = '0;
    h_addr  = REG_ID;
    #(0.05);
    reads[0] = hrdata;
    if (!hreadyout || hresp) fail("pipelined SCRATCH read not answered without wait state");
    ahb_step();
    h_sel = 1'b0; h_trans = 2'b00; h_addr = '0;
    #(0.05);
    reads[1] = hrdata;
    if (!hreadyout || hresp) fail("pipelined ID read not answered without wait state");
    ahb_step();
    ahb_idle();
  endtask

  task automatic ahb_unselected(input logic [31:0] address, input logic [31:0] value);
    ahb_align();
    h_sel = 1'b0; h_trans = 2'b10; h_write = 1'b1; h_addr = address; h_size = 3'd2;
    ahb_step();
    h_wdata = value;
    h_sel = 1'b1; h_trans = 2'b00;
    ahb_step();
    h_wdata = value;
    h_sel = 1'b0; h_trans = 2'b00;
    #(0.05);
    if (!hreadyout || hresp) fail("idle transfer not answered OKAY without wait state");
    ahb_step();
    ahb_idle();
  endtask

  // ==========================================================================
  // Runs: event spacing and sustained clip
  // ==========================================================================

  // Events are at least EVENT_GAP stream cycles apart. A clip in the cycles
  // before that belongs to the event in progress.
  localparam int INTERVAL       = 1024;
  localparam int EVENT_GAP      = 10;
  localparam int SPACING_LAST   = 18;
  localparam int SUSTAIN_FIRST  = 4 * INTERVAL - 30;
  localparam int SUSTAIN_LENGTH = 60;
  localparam int SLOT_1_UPDATES = 3;

  int level_aligned = 0;      // stream cycle of aligned cycle 0

  // A run of two clipped samples on lane 0 or lane 7 alone is replaced by
  // these values, those of the model's coefficient table for the level codes
  function automatic logic signed [11:0] level_replaced(input int sub_adc);
    case (sub_adc)
      0:       return 12'sd492;
      1:       return -12'sd247;
      14:      return 12'sd247;
      15:      return -12'sd492;
      default: return level_code(sub_adc);
    endcase
  endfunction

  // Every valid sample is its sub-ADC's code, or full scale and flagged, or
  // on a lane clipped alone its replaced value
  task automatic watch_level();
    logic signed [11:0] sample;
    logic               replaced;
    for (int s = 0; s < 16; s++) begin
      sample   = out_sample[12 * s +: 12];
      replaced = single_lanes != 8'hFF && single_lanes[s / 2] && sample == level_replaced(s);
      if (out_overrange[s] ? sample != 12'sd2047 : (sample != level_code(s) && !replaced)) begin
        fail($sformatf("output sample %0d is %0d with overrange %0d, expected %0d or flagged full scale",
                       s, sample, out_overrange[s], level_code(s)));
      end
    end
  endtask

  // Offset, power and skew estimates after a number of block updates on the
  // constant codes, with the written trim. Slot k holds 4k-1 updates.
  function automatic logic [63:0] level_state(input int sub_adc, input int updates);
    longint code;
    longint difference;
    longint target [3];
    longint value [3];
    code       = longint'(level_code(sub_adc));
    difference = longint'(level_code((sub_adc + 1) % 16)) - longint'(level_code((sub_adc + 15) % 16));
    target[0]  = (256 * code) >>> 4;
    target[1]  = (256 * code * code) >>> 12;
    target[2]  = (256 * code * difference) >>> 13;
    value      = '{0, 0, 0};
    repeat (updates) begin
      for (int f = 0; f < 3; f++) begin
        value[f] = value[f] + ((target[f] - value[f]) >>> 3);
      end
    end
    return {level_trim(sub_adc), value[2][19:0], value[1][19:0], value[0][15:0]};
  endfunction

  // Events that clips in the given stream cycles start, in ascending order
  function automatic int events_of(input int clipped [$]);
    int count;
    int busy_to;
    count   = 0;
    busy_to = -EVENT_GAP;
    foreach (clipped[i]) begin
      if (clipped[i] > busy_to) begin
        count++;
        busy_to = clipped[i] + EVENT_GAP - 1;
      end
    end
    return count;
  endfunction

  // Polled, not waited on, because the bounds are local values
  task automatic wait_stream(input int cycle);
    while (newest_lane_cycle() < cycle) @(posedge core_clk);
  endtask

  task automatic wait_output(input int index);
    while (out_index < index) @(posedge core_clk);
  endtask

  task automatic start_level_traffic();
    if (!clocks_go) random_phases();
    clocks_go  = 1'b1;
    stim_mode  = STIM_LEVEL;
    watch_mode = WATCH_LEVEL;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #(AHB_DRIVE);
        hresetn = 1'b1;
      end
    join
    check_on = 1'b1;
    repeat (8) @(posedge hclk);

    // Trims written with the lanes in reset are part of every snapshot
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_TRIM0), 32'(level_trim(2 * k)));
      reg_write(lane_reg(k, LANE_TRIM1), 32'(level_trim(2 * k + 1)));
    end
    wait (lane_cycle[0] % MARKER_PERIOD == 10);
    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b1;
    level_aligned = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
    wait_rise(0, 400, "alignment of the level traffic");
  endtask

  // Full scale on every lane from a few cycles ahead, so that all lanes
  // change in the same stream cycle
  task automatic level_hold(input logic on);
    if (on) begin
      clip_from = newest_lane_cycle() + 4;
      clip_to   = 32'h7FFF_FFFF;
    end else begin
      clip_to = newest_lane_cycle() + 4;
    end
  endtask

  task automatic check_slots(input int slots, input string when);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[14:8] != 7'(slots) || data[1:0] != 2'b01) begin
      fail($sformatf("STATUS 0x%08h %s: %0d valid slots, expected %0d, aligned and no rollback",
                     data, when, data[14:8], slots));
    end
  endtask

  // EVENTS against the rule's count. The count goes on from the value read,
  // so that one wrong event fails once.
  task automatic check_events(inout int events, input string when);
    logic [31:0] data;
    reg_read(REG_EVENTS, data);
    if (data != 32'(events)) begin
      fail($sformatf("EVENTS %s reads %0d, expected %0d", when, data, events));
      events = int'(data);
    end
  endtask

  // Rollback off and full scale on every lane freeze the estimators well
  // before their next block update after the last load. The states of all
  // 16 sub-ADCs must then equal slot 1. CTRL is left at 0.
  task automatic check_restored(input string when, inout int events, input int slots);
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [63:0] expected;
    reg_write(REG_CTRL, 32'h0);
    repeat (8) @(posedge core_clk);
    level_hold(1'b1);
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < 8; k++) begin
      for (int sub = 0; sub < 2; sub++) begin
        reg_read(lane_reg(k, LANE_EST0_LO + 2 * sub), low_word);
        reg_read(lane_reg(k, LANE_EST0_HI + 2 * sub), high_word);
        expected = level_state(2 * k + sub, SLOT_1_UPDATES);
        if ({high_word, low_word} !== expected) begin
          fail($sformatf("%s: sub-ADC %0d state 0x%016h, slot 1 holds 0x%016h (off %0d/%0d pow %0d/%0d skw %0d/%0d trim %0d/%0d)",
                         when, 2 * k + sub, {high_word, low_word}, expected,
                         $signed(low_word[15:0]), $signed(expected[15:0]),
                         {high_word[3:0], low_word[31:16]}, expected[35:16],
                         $signed(high_word[23:4]), $signed(expected[55:36]),
                         $signed(high_word[31:24]), $signed(expected[63:56])));
        end
      end
      if (lane_trim[k] !== {level_trim(2 * k + 1), level_trim(2 * k)}) begin
        fail($sformatf("%s: lane%0d_trim 0x%04h differs from slot 1", when, k, lane_trim[k]));
      end
    end
    check_events(events, when);
    check_slots(slots, when);
    level_hold(1'b0);
    repeat (16) @(posedge core_clk);
  endtask

  // Every domain back in reset and the monitors cleared, so that a run can
  // start the event or freeze mask tests from reset after its own test. The
  // lane clocks keep their phases, because a phase changed under a running
  // clock would schedule its next edge in the past.
  task automatic restart_from_reset();
    check_on      = 1'b0;
    stim_mode     = STIM_ZERO;
    watch_mode    = 0;
    end_armed     = 1'b0;
    dc_clip       = -1;
    clip_from     = -1;
    clip_to       = -1;
    clip_single   = '{-1, -1};
    single_lanes  = 8'hFF;
    lane_stuck    = '0;
    clip_request  = '0;
    mask_out_mode = MASK_OUT_OFF;
    trim_watch    = 1'b0;
    core_rst_n    = 1'b0;
    hresetn       = 1'b0;
    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b0;
    repeat (32) @(posedge core_clk);
    last_valid = 1'b0;
    rises      = 0;
    falls      = 0;
    out_index  = 0;
  endtask

  // Pairs of clipped stream cycles on every lane at every spacing from one
  // under the minimum to eight over it, and on lane 0 alone and lane 7
  // alone, at the two ends of the strip, one under, at and one over the
  // minimum, all in random order. The restore reaches every lane whichever
  // lane started the event. Snapshots stop after slot 2, so that every
  // event from interval 3 on restores slot 1.
  localparam int SINGLE_LAST = EVENT_GAP + 1;

  typedef struct {
    logic [7:0] lanes;
    int         spacing;
  } clip_pair_t;

  task automatic run_event_spacing();
    clip_pair_t pairs [$];
    clip_pair_t pair;
    int         pick;
    int         first;
    int         events;
    string      when;

    start_level_traffic();
    wait_output(2 * INTERVAL + 100);
    check_slots(2, "after two snapshots");
    reg_write(REG_CTRL, 32'h2);
    wait_stream(level_aligned + 3 * INTERVAL);

    for (int d = EVENT_GAP - 1; d <= SPACING_LAST; d++) begin
      pairs.push_back('{8'hFF, d});
    end
    for (int d = EVENT_GAP - 1; d <= SINGLE_LAST; d++) begin
      pairs.push_back('{8'h01, d});
      pairs.push_back('{8'h80, d});
    end
    events = 0;
    while (pairs.size() > 0) begin
      pick = random_range(0, pairs.size() - 1);
      pair = pairs[pick];
      pairs.delete(pick);
      first        = newest_lane_cycle() + 16;
      single_lanes = pair.lanes;
      clip_single  = '{first, first + pair.spacing};
      events += events_of('{first, first + pair.spacing});
      wait_stream(first + pair.spacing + 40);
      if (pair.lanes == 8'hFF) begin
        when = $sformatf("after clips %0d cycles apart", pair.spacing);
      end else begin
        when = $sformatf("after clips of lane %0d alone %0d cycles apart", pair.lanes == 8'h01 ? 0 : 7, pair.spacing);
      end
      check_restored(when, events, 1);
      single_lanes = 8'hFF;
      reg_write(REG_CTRL, 32'h2);
      repeat (16) @(posedge core_clk);
    end
    $display("event spacing: EVENTS %0d after clip pairs %0d to %0d cycles apart on every lane and %0d to %0d on lane 0 and lane 7 alone",
             events, EVENT_GAP - 1, SPACING_LAST, EVENT_GAP - 1, SINGLE_LAST);
  endtask

  // Full scale on every lane for SUSTAIN_LENGTH cycles across boundary 4,
  // with rollback on. Then one clip 10 cycles before boundary 6, whose take
  // goes ahead, and one 9 cycles before boundary 7, whose take is skipped.
  task automatic run_sustained_clip();
    int clipped [$];
    int events;

    start_level_traffic();
    clip_from = level_aligned + SUSTAIN_FIRST;
    clip_to   = clip_from + SUSTAIN_LENGTH - 1;
    wait_output(3 * INTERVAL + 100);
    check_slots(3, "after three snapshots");
    for (int cycle = clip_from; cycle <= clip_to; cycle++) begin
      clipped.push_back(cycle);
    end
    events = events_of(clipped);
    wait_stream(clip_to + 40);
    check_restored($sformatf("after %0d clipped cycles", SUSTAIN_LENGTH), events, 1);
    $display("sustained clip: EVENTS %0d after %0d clipped cycles", events, SUSTAIN_LENGTH);

    // Snapshots back on once boundary 5 has passed in the hold
    wait_output(5 * INTERVAL + 80);
    reg_write(REG_CTRL, 32'h3);
    clip_single = '{level_aligned + 6 * INTERVAL - EVENT_GAP, level_aligned + 7 * INTERVAL - EVENT_GAP + 1};
    wait_output(6 * INTERVAL + 100);
    events++;
    check_events(events, "after a clip 10 cycles before boundary 6");
    check_slots(2, "after a clip 10 cycles before boundary 6");
    wait_stream(clip_single[1] + 40);
    events++;
    check_restored("after a clip 9 cycles before boundary 7", events, 1);
    reg_write(REG_CTRL, 32'h3);
  endtask

  // ==========================================================================
  // Runs: freeze mask
  // ==========================================================================

  // A stuck lane's two samples form a run of two among the constant inputs.
  // The interpolated values are those of the model's coefficient table.
  localparam logic signed [11:0] REPLACED_EVEN = -12'sd610;
  localparam logic signed [11:0] REPLACED_ODD  = 12'sd1019;

  // Stream cycles of a masked lane's invalid samples that reach the
  // estimates before the freeze (a freeze 5 cycles later than unmasked)
  localparam int  MASKED_GAP        = 4;

  localparam int  BLOCK             = 256;
  localparam int  LANE_WINDOW       = 600;
  localparam int  MASK_ALIGN_LIMIT  = 2000;

  localparam int  MASK_OUT_OFF      = 0;
  localparam int  MASK_OUT_DC       = 1;
  localparam int  MASK_OUT_REPLACED = 2;
  localparam int  MASK_OUT_FLAGGED  = 3;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Full scale on one sample of the next lane word
  task automatic clip_sample(input int sub_adc);
    clip_request[sub_adc] = 1'b1;
    wait (!clip_request[sub_adc]);
  endtask

  // Clocks running and the constant inputs on every lane. Every domain is
  // in reset, from time 0 or from restart_from_reset.
  task automatic start_mask_run();
    if (!clocks_go) random_phases();
    clocks_go        = 1'b1;
    stim_mode        = STIM_MASK;
    watch_mode       = 0;
    check_on         = 1'b1;
    mask_out_checked = 0;
    mask_out_errors  = 0;
    trim_errors      = 0;
  endtask

  // Resets at their minimum lengths, the lanes together once lane 0 has run
  // eight edges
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

  // Output and trim monitors
  int   mask_out_mode    = MASK_OUT_OFF;
  int   mask_out_lane    = 0;
  int   mask_out_checked = 0;
  int   mask_out_errors  = 0;
  logic trim_watch       = 1'b0;
  int   trim_errors      = 0;

  always @(posedge core_clk) begin
    #(0.4 * core_period);
    if (mask_out_mode != MASK_OUT_OFF) begin
      check_mask_output();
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
  task automatic check_mask_output();
    logic signed [11:0] want;
    logic               flag;
    int                 lane;
    if (out_valid !== 1'b1) begin
      mask_out_errors++;
      if (mask_out_errors <= 4) fail("out_valid low while the outputs are checked");
      return;
    end
    for (int s = 0; s < 16; s++) begin
      lane = s / 2;
      want = (s % 2 == 0) ? MASK_EVEN : MASK_ODD;
      flag = 1'b0;
      if (mask_out_mode == MASK_OUT_REPLACED && lane == mask_out_lane && N_INTERP >= 2) begin
        want = (s % 2 == 0) ? REPLACED_EVEN : REPLACED_ODD;
      end else if (mask_out_mode == MASK_OUT_REPLACED && lane == mask_out_lane) begin
        // A stuck lane clips a run of two samples, which a single unit
        // cannot replace, so both pass saturated and flagged
        want = FULL_HIGH;
        flag = 1'b1;
      end else if (mask_out_mode == MASK_OUT_FLAGGED && (lane == mask_out_lane || lane == mask_out_lane + 1)) begin
        want = FULL_HIGH;
        flag = 1'b1;
      end
      if (out_sample[12 * s +: 12] !== want || out_overrange[s] !== flag) begin
        mask_out_errors++;
        if (mask_out_errors <= 4) begin
          fail($sformatf("sample %0d is %0d with overrange %0b, expected %0d with %0b",
                         s, $signed(out_sample[12 * s +: 12]), out_overrange[s], want, flag));
        end
      end
    end
    mask_out_checked++;
  endtask

  task automatic watch_mask_outputs(input int mode, input int lane);
    mask_out_mode = mode;
    mask_out_lane = lane;
  endtask

  // ==========================================================================
  // Freeze mask: estimates
  // ==========================================================================

  logic [63:0] mask_states [16];

  task automatic read_state(input int sub_adc);
    logic [31:0] low_word;
    logic [31:0] high_word;
    reg_read(lane_reg(sub_adc / 2, LANE_EST0_LO + 2 * (sub_adc % 2)), low_word);
    reg_read(lane_reg(sub_adc / 2, LANE_EST0_HI + 2 * (sub_adc % 2)), high_word);
    mask_states[sub_adc] = {high_word, low_word};
  endtask

  task automatic read_states();
    for (int s = 0; s < 16; s++) begin
      read_state(s);
    end
  endtask

  function automatic logic signed [11:0] mask_code(input int sub_adc);
    return (sub_adc % 2 == 0) ? MASK_EVEN : MASK_ODD;
  endfunction

  function automatic int skew_of(input int sub_adc);
    return int'($signed(mask_states[sub_adc][55:36]));
  endfunction

  // Number of block updates after which a constant input leaves the offset
  // and power estimates at the values read, or -1 if no number does
  function automatic int dc_updates(input int sub_adc);
    longint code;
    longint offset_target;
    longint power_target;
    longint offset_value;
    longint power_value;
    code          = longint'(mask_code(sub_adc));
    offset_target = (code * BLOCK) >>> 4;
    power_target  = (code * code * BLOCK) >> 12;
    offset_value  = 0;
    power_value   = 0;
    for (int n = 0; n < 64; n++) begin
      if (mask_states[sub_adc][15:0] == offset_value[15:0] && mask_states[sub_adc][35:16] == power_value[19:0]) begin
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
                     $signed(mask_states[sub_adc][15:0]), mask_states[sub_adc][35:16],
                     updates < 0 ? "not on the sequence of its constant input"
                                 : $sformatf("%0d updates from reset, expected at least %0d", updates, min_updates)));
    end
    if (skew_too && skew_of(sub_adc) != 0) begin
      fail($sformatf("%s: sub-ADC %0d skew estimate %0d, expected 0", when, sub_adc, skew_of(sub_adc)));
    end
    if (mask_states[sub_adc][63:56] != 8'h00) begin
      fail($sformatf("%s: sub-ADC %0d trim %0d, expected 0", when, sub_adc, $signed(mask_states[sub_adc][63:56])));
    end
  endtask

  // Skew estimate after gap cycles in which the earlier (or later)
  // neighbour read 0, and then steps more block updates of zero terms
  function automatic int gap_skew(input int gap, input logic earlier_zero, input int steps);
    longint sum;
    longint value;
    if (earlier_zero) begin
      sum = longint'(gap) * longint'(MASK_EVEN) * longint'(MASK_ODD);
    end else begin
      sum = -longint'(gap) * longint'(MASK_ODD) * longint'(MASK_EVEN);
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

    start_mask_run();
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
    expect_error(32'h0000_0110, 1'b0, 3'd2);
    expect_error(32'h0000_0110, 1'b1, 3'd2);
    expect_error(32'h0000_011C, 1'b0, 3'd2);
    expect_error(32'h0000_01FC, 1'b1, 3'd2);
    reg_check(REG_FRZ_MASK, 32'h80, "FRZ_MASK after refused writes");

    // hresetn alone keeps the mask
    reg_write(REG_FRZ_MASK, 32'h3C);
    hclk_reset_pulse(4);
    recover_core_access("hresetn");
    reg_check(REG_FRZ_MASK, 32'h3C, "FRZ_MASK after hresetn");

    // core_rst_n clears it, with an access in the first cycle after the reset
    reg_write(REG_FRZ_MASK, 32'hC3);
    core_reset_pulse(16);
    ahb_xfer(REG_FRZ_MASK, 1'b0, 32'h0, 3'd2, data, first_resp);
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
          ahb_xfer(REG_FRZ_MASK, 1'b1, 32'hEE, 3'd2, data, resp);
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

    start_mask_run();
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h2);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), 32'h1);
    end
    wait_rise(0, MASK_ALIGN_LIMIT, "alignment");
    trim_watch = 1'b1;
    watch_mask_outputs(MASK_OUT_DC, 0);

    for (int lane = 0; lane < 8; lane++) begin
      below = (lane + 7) % 8;
      above = (lane + 1) % 8;
      other = (lane + 4) % 8;

      // Reset state everywhere: an event with no snapshot slot
      core_wait(64);
      watch_mask_outputs(MASK_OUT_OFF, 0);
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
      watch_mask_outputs(MASK_OUT_REPLACED, lane);
      core_wait(LANE_WINDOW - 64);
      read_states();
      reg_check(REG_EVENTS, events_before, $sformatf("EVENTS with lane %0d stuck and masked", lane));
      watch_mask_outputs(MASK_OUT_OFF, 0);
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
      watch_mask_outputs(MASK_OUT_DC, 0);
    end

    // Two adjacent masked lanes stuck: a run of four passes flagged
    core_wait(64);
    watch_mask_outputs(MASK_OUT_OFF, 0);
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
    watch_mask_outputs(MASK_OUT_FLAGGED, 6);
    core_wait(256);
    watch_mask_outputs(MASK_OUT_OFF, 0);
    reg_check(REG_EVENTS, events_before, "EVENTS with lanes 6 and 7 stuck and masked");
    lane_stuck[6] = 1'b0;
    lane_stuck[7] = 1'b0;
    trim_watch = 1'b0;
    if (falls != 0) begin
      fail($sformatf("out_valid fell %0d times", falls));
    end
    $display("outputs checked in %0d core cycles", mask_out_checked);
    if (mask_out_checked < 8 * (LANE_WINDOW - 100)) begin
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

    start_mask_run();
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRZ_MASK, 32'h08);
    wait_rise(0, MASK_ALIGN_LIMIT, "alignment");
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
    wait_rise(rises_before, MASK_ALIGN_LIMIT, "realignment after the lane 3 reset");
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
    target   = (longint'(mask_code(sub_adc)) * BLOCK) >>> 4;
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
  function automatic int sweep_boundary(input sweep_t seen, input int from, input int earlier, input int later);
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

    start_mask_run();
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h2);
    wait_rise(0, MASK_ALIGN_LIMIT, "alignment");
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
      freeze_first = sweep_boundary(seen, event_first, SEEN_FROZEN, SEEN_ADDED);
    end
    if (event_first < 2 || freeze_first < 0 || freeze_first - event_first != WINDOW_SPLIT) begin
      fail($sformatf("setting the bit: expected events, then %0d frozen clips with no event, then accumulated ones",
                     WINDOW_SPLIT));
    end

    // Clearing it with rollback on: accumulated, then an event from the
    // same offset as above
    window_sweep(1'b0, 1'b1, seen);
    found = sweep_boundary(seen, 0, SEEN_ADDED, SEEN_EVENT);
    if (found != event_first) begin
      fail($sformatf("clearing the bit: events start at offset %0d, expected %0d",
                     found + WINDOW_FIRST, event_first + WINDOW_FIRST));
    end

    // Clearing it with rollback off: accumulated, then frozen from the
    // freeze offset above
    window_sweep(1'b0, 1'b0, seen);
    found = sweep_boundary(seen, 0, SEEN_ADDED, SEEN_FROZEN);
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
    int          start_cycle;

    start_mask_run();
    release_resets(1'b1);
    reg_write(REG_CTRL, 32'h3);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_reg(k, LANE_CTRL), (k == 5) ? 32'h1 : 32'h0);
      reg_write(lane_reg(k, LANE_TRIM_TH), (k >= 2 && k <= 4) ? RULE_TRIM_TH : WRAP_TRIM_TH);
    end
    reg_write(REG_FRZ_MASK, 32'h89);
    start_cycle = core_cycles;
    wait_rise(0, MASK_ALIGN_LIMIT, "alignment");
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
    while (valid_cycle < 0 && core_cycles - start_cycle < RULE_LIMIT) begin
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
  // Model cases
  // ==========================================================================

  // Cases of the bench's own source tree, so that a patched copy of the bench
  // reads the cases that its own model wrote
  function automatic string case_root();
    string source;
    int    slash;
    source = `__FILE__;
    slash  = -1;
    for (int i = 0; i < source.len(); i++) begin
      if (source[i] == "/") slash = i;
    end
    return {source.substr(0, slash), "../tests/cases"};
  endfunction

  task automatic run_case(input string name);
    string       folder;
    int          handle;
    int          n_exp;
    int          n_states;
    int          n_writes;
    int          first_candidate;
    int          last_stream_seen;
    int          line;
    int          timed [$];
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [63:0] state_word;
    logic [1023:0] final_state;
    real         samples_per_cycle;

    if (!$value$plusargs("case_root=%s", folder)) folder = case_root();
    folder = {folder, "/", name, "/"};
    handle = $fopen({folder, "meta.hex"}, "r");
    if (handle == 0) begin
      fail({"model case files not found in ", folder});
      return;
    end
    $fclose(handle);
    foreach (meta[i]) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    n_cycles        = int'(meta[0]);
    aligned_start   = int'(meta[2]);
    n_exp           = int'(meta[3]);
    first_candidate = int'(meta[4]);
    n_states        = int'(meta[5]);
    n_writes        = int'(meta[6]);
    replace_from    = int'(meta[8]);
    replace_length  = int'(meta[9]);
    if (n_cycles > MAX_CYCLES || n_exp > MAX_CYCLES || n_states > MAX_STATES || n_writes > MAX_WRITES ||
        aligned_start != int'(meta[1]) + ALIGN_DELAY) begin
      fail($sformatf("case %s: meta.hex out of range", name));
      return;
    end
    if (int'(meta[10]) != N_INTERP) begin
      fail($sformatf("case %s was written for N_INTERP = %0d, the bench is built for %0d", name, meta[10], N_INTERP));
      return;
    end
    $readmemh({folder, "stim.hex"}, stim, 0, n_cycles - 1);
    $readmemh({folder, "exp.hex"}, expect_words, 0, n_exp - 1);
    $readmemh({folder, "state.hex"}, states, 0, n_states - 1);
    if (n_writes > 0) begin
      $readmemh({folder, "cfg.hex"}, cfg, 0, n_writes - 1);
    end
    for (int s = 0; s < 16; s++) begin
      clip_high[s] = 12'sd2047;
      clip_low[s]  = -12'sd2048;
    end
    $display("case %s: %0d stream cycles, marker %0d, %0d writes, N_INTERP %0d", name, n_cycles, meta[1], n_writes,
             N_INTERP);

    // Reset, initial writes, then the stimulus from lane cycle 0
    random_phases();
    clocks_go  = 1'b1;
    stim_mode  = STIM_ZERO;
    watch_mode = WATCH_CASE;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        check_on = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #(AHB_DRIVE);
        hresetn = 1'b1;
      end
    join
    repeat (4) @(posedge core_clk);
    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b1;
    for (int i = 0; i < n_writes; i++) begin
      if (cfg[i][95:64] == 32'hFFFF_FFFF) begin
        apply_write(cfg[i][63:32], cfg[i][31:0]);
      end else begin
        timed.push_back(i);
      end
    end
    stim_base = newest_lane_cycle() + 4;
    stim_mode = STIM_CASE;
    end_armed = 1'b1;

    // Writes at their output cycles, and the end of the stream
    fork
      begin
        foreach (timed[i]) begin
          wait (rises > 0 && out_index >= int'(cfg[timed[i]][95:64]));
          apply_write(cfg[timed[i]][63:32], cfg[timed[i]][31:0]);
        end
      end
      begin
        wait (lane_cycle[0] >= stim_base + n_cycles);
        wait_fall(0, 200, "end of the model stimulus");
      end
    join
    repeat (20) @(posedge core_clk);

    // Outputs and final state
    if (rises != 1) fail($sformatf("out_valid rose %0d times, expected once", rises));
    last_stream_seen = aligned_start + valid_count - 1;
    $display("case %s: %0d valid outputs, last valid stream cycle %0d, %0d mismatching cycles",
             name, valid_count, last_stream_seen, case_mismatches);
    if (last_valid_cycle - first_valid_cycle + 1 != valid_count) begin
      fail("out_valid was not continuous");
    end
    reg_check(REG_EVENTS, meta[7], "EVENTS at the end of the case");
    line = last_stream_seen - first_candidate;
    if (line < 0 || line >= n_states) begin
      fail($sformatf("last valid stream cycle %0d outside the candidates %0d to %0d",
                     last_stream_seen, first_candidate, first_candidate + n_states - 1));
    end else begin
      final_state = states[line];
      for (int k = 0; k < 8; k++) begin
        for (int sub = 0; sub < 2; sub++) begin
          reg_read(lane_reg(k, LANE_EST0_LO + 2 * sub), low_word);
          reg_read(lane_reg(k, LANE_EST0_HI + 2 * sub), high_word);
          state_word = final_state[64 * (2 * k + sub) +: 64];
          if ({high_word, low_word} !== state_word) begin
            fail($sformatf("sub-ADC %0d state 0x%016h, expected 0x%016h (off %0d/%0d pow %0d/%0d skw %0d/%0d trim %0d/%0d)",
                           2 * k + sub, {high_word, low_word}, state_word,
                           $signed(low_word[15:0]), $signed(state_word[15:0]),
                           {high_word[3:0], low_word[31:16]}, state_word[35:16],
                           $signed(high_word[23:4]), $signed(state_word[55:36]),
                           $signed(high_word[31:24]), $signed(state_word[63:56])));
          end
        end
        if (lane_trim[k] !== {final_state[64 * (2 * k + 1) + 56 +: 8], final_state[64 * (2 * k) + 56 +: 8]}) begin
          fail($sformatf("lane%0d_trim 0x%04h differs from the final state", k, lane_trim[k]));
        end
      end
    end

    // Throughput figures
    if (name == "workload") begin
      samples_per_cycle = 16.0 * real'(valid_count) / real'(last_valid_cycle - first_valid_cycle + 1);
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
      if (replace_length > 0) begin
        $display("FIGURE replacements_per_cycle %0.3f", real'(replaced) / real'(replace_length));
        if (replaced != N_INTERP * replace_length) begin
          fail($sformatf("%0d replacements in the %0d-cycle window, expected %0d per cycle",
                         replaced, replace_length, N_INTERP));
        end
      end else begin
        fail("workload case has no replacement window");
      end
      $display("FIGURE sustained_from_ns %0.1f", first_valid_ns);
      $display("FIGURE sustained_to_ns %0.1f", last_valid_ns);
    end
  endtask

  task automatic apply_write(input logic [31:0] address, input logic [31:0] data);
    int lane;
    int register;
    reg_write(address, data);
    if (address >= 32'h1000 && address < 32'h1800) begin
      lane     = int'((address - 32'h1000) >> 8);
      register = int'(address[7:2]);
      case (register)
        LANE_CLIP_HI0: clip_high[2 * lane]     = data[11:0];
        LANE_CLIP_LO0: clip_low[2 * lane]      = data[11:0];
        10:            clip_high[2 * lane + 1] = data[11:0];
        11:            clip_low[2 * lane + 1]  = data[11:0];
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  string test_name;
  int    seed;
  real   limit_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (random_state == 0) random_state = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    for (int k = 0; k < 8; k++) deskew_read[k] = 0;

    case (test_name)
      "restart":        limit_us = 12.0;
      "reset_all":      limit_us = 30.0;
      "rollback":       limit_us = 100.0;
      "regs":           limit_us = 60.0;
      "long_run":       limit_us = 100.0;
      "event_spacing":  limit_us = 50.0;
      "interp":         limit_us = 40.0;
      "trim_rollback":  limit_us = 40.0;
      "reset_lane":     limit_us = 30.0;
      "skew_zero":      limit_us = 30.0;
      default:          limit_us = 20.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still busy after %0.1f us", test_name, limit_us));
        finish_run();
      end
    join_none

    // The event and freeze mask tests run after a test of the design's run
    // list, from reset, so that they stand within its twelve runs
    case (test_name)
      "restart":        run_restart();
      "reset_core":     run_reset_core();
      "reset_all":      run_reset_all();
      "event_spacing":  run_event_spacing();
      "sustained_clip": run_sustained_clip();
      "mask_regs":      run_mask_regs();
      "mask_lanes":     run_mask_lanes();
      "mask_events":    run_mask_events();
      "mask_window":    run_mask_window();
      "mask_trim":      run_mask_trim();
      "rollback": begin
        run_case("rollback");
        restart_from_reset();
        run_event_spacing();
        restart_from_reset();
        run_sustained_clip();
      end
      "regs": begin
        run_regs();
        restart_from_reset();
        run_mask_regs();
      end
      "interp": begin
        run_case("interp");
        restart_from_reset();
        run_mask_lanes();
      end
      "reset_lane": begin
        run_reset_lane();
        restart_from_reset();
        run_mask_events();
      end
      "trim_rollback": begin
        run_case("trim_rollback");
        restart_from_reset();
        run_mask_trim();
      end
      "skew_zero": begin
        run_case("skew_zero");
        restart_from_reset();
        run_mask_window();
      end
      default:          run_case(test_name);
    endcase
    finish_run();
  end

endmodule
