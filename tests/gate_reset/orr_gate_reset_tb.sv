// ============================================================================
// orr_gate_reset_tb.sv    Reset of each domain behind closed clock gates
// ============================================================================

`timescale 1ns/1ps

module orr_gate_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.909;
  localparam real LANE_PERIOD   = 0.909;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real LANE_SETUP    = 0.2;
  localparam real DRIVE_DELAY   = 0.5;

  // Minimum reset lengths of the specification, in cycles of each clock
  localparam int  CORE_RESET    = 16;
  localparam int  LANE_RESET    = 8;
  localparam int  AHB_RESET     = 4;

  localparam int  MARKER_PERIOD = 128;
  localparam int  SETTLE_CYCLES = 48;
  localparam int  CLOSE_LIMIT   = 4096;
  localparam int  ALIGN_LIMIT   = 2000;
  localparam int  AHB_LIMIT     = 200;
  localparam int  ERROR_RETRIES = 64;

  localparam logic [31:0] REG_ID      = 32'h0000_0000;
  localparam logic [31:0] REG_CTRL    = 32'h0000_0004;
  localparam logic [31:0] REG_SCRATCH = 32'h0000_0008;
  localparam logic [31:0] REG_STATUS  = 32'h0000_0100;
  localparam logic [31:0] REG_EVENTS  = 32'h0000_0104;
  localparam logic [31:0] ID_VALUE    = 32'h4F52_5201;

  localparam int LANE_CTRL     = 0;
  localparam int LANE_TRIM_TH  = 3;
  localparam int LANE_GAIN0    = 4;
  localparam int LANE_OFFSET0  = 5;
  localparam int LANE_CLIP_HI0 = 6;
  localparam int LANE_CLIP_LO0 = 7;
  localparam int LANE_GAIN1    = 8;
  localparam int LANE_OFFSET1  = 9;
  localparam int LANE_CLIP_HI1 = 10;
  localparam int LANE_CLIP_LO1 = 11;
  localparam int LANE_EST0_LO  = 12;
  localparam int LANE_EST0_HI  = 13;
  localparam int LANE_EST1_LO  = 14;
  localparam int LANE_EST1_HI  = 15;
  localparam int LANE_TRIM0    = 16;
  localparam int LANE_TRIM1    = 17;

  function automatic logic [31:0] lane_address(input int lane, input int register);
    return 32'h0000_1000 + 32'h100 * lane + 4 * register;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk   = 1'b0;
  logic       hclk       = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       hresetn    = 1'b0;
  logic [7:0] lane_clk   = '0;
  logic [7:0] lane_rst_n = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Lane clocks at spread phases, asynchronous to core_clk
  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      #(0.1 + 0.097 * k);
      forever #(LANE_PERIOD / 2.0) lane_clk[k] = ~lane_clk[k];
    end
  end

  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Lane data
  // ==========================================================================

  // Every lane counts the same stream cycles. Lane k carries stream cycle
  // c - LANE_DELAY[k] at its count c, so alignment sets unequal deskews.
  localparam int LANE_DELAY [8] = '{0, 1, 2, 3, 1, 2, 0, 3};

  int          lane_count [8];
  logic [24:0] lane_word  [8];
  int          clip_cycle  = -1;
  int          clip_sample = 0;

  function automatic logic [11:0] sample_code(input int cycle, input int sample);
    logic [31:0] hash;
    if (cycle == clip_cycle && sample == clip_sample) begin
      return 12'h7FF;
    end
    hash = 32'(cycle) * 32'h9E37_79B1 ^ 32'(sample) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return 12'(int'(hash % 32'd1601) - 800);
  endfunction

  function automatic logic [24:0] make_word(input int lane, input int cycle);
    return {cycle % MARKER_PERIOD == 0, sample_code(cycle, 2 * lane + 1), sample_code(cycle, 2 * lane)};
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_lane_data
    initial begin
      lane_count[k] = 0;
      lane_word[k]  = '0;
      forever begin
        @(posedge lane_clk[k]);
        #(LANE_SETUP);
        lane_count[k] = lane_count[k] + 1;
        lane_word[k]  = make_word(k, lane_count[k] - LANE_DELAY[k]);
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        hsel   = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] haddr  = '0;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  wire  [191:0]     out_sample;
  wire  [15:0]      out_overrange;
  wire              out_valid;
  wire  [7:0][15:0] lane_trim;
  wire  [22:0]      scan_out;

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
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (hwdata),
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
  // Gated registers
  // ==========================================================================

  // One window a reset test. The probes of the generated list take part in
  // a window when their own reset net is asserted inside it.
  logic         window = 1'b0;
  logic [127:0] domain = '0;

  `include "gated_registers.svh"

  int errors = 0;
  int tests  = 0;

  bit ever_member [REGISTER_COUNT];

  initial begin
    foreach (ever_member[i]) ever_member[i] = 1'b0;
  end

  function automatic void fail(input string text);
    $display("GATE_RESET FAIL %0s", text);
    errors++;
  endfunction

  task automatic open_window(input string name);
    domain = '0;
    for (int i = 0; i < name.len() && i < 16; i++) begin
      domain = {domain[119:0], name[i]};
    end
    #(0.01);
    window = 1'b1;
    #(0.01);
  endtask

  // Counts of one window, and failures of the probes that it did not print
  task automatic close_window(input string name, input bit alone);
    int members;
    int away_count;
    int busy_count;
    members    = 0;
    away_count = 0;
    busy_count = 0;
    window = 1'b0;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (probe_member[i] === 1'b1) begin
        members++;
        if (alone) begin
          ever_member[i] = 1'b1;
        end
        if (probe_away[i] === 1'b1) begin
          away_count++;
        end else if (alone) begin
          $display("gate_reset: %0s held its reset value already before %0s", register_name[i], name);
        end
        if (probe_busy[i] === 1'b1) begin
          busy_count++;
        end
        if (probe_checked[i] !== 1'b1) begin
          fail($sformatf("%0s: reset of %0s did not end inside the window", name, register_name[i]));
        end else if (probe_wrong[i] === 1'b1 || probe_blocked[i] === 1'b1) begin
          errors++;
        end
      end
    end
    $display("GATE_RESET %0s: %0d gated registers reset, %0d of them away from their reset value before it, %0d with a load just before the reset reached them",
             name, members, away_count, busy_count);
    if (alone && members > 0 && away_count == 0) begin
      fail($sformatf("%0s: no gated register held a value other than its reset value, so the test shows nothing", name));
    end
    tests++;
  endtask

  // Wait until every gate in front of a reset register is closed
  task automatic wait_gates_closed(input string name);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (reset_gate_enable !== '0 && waited < CLOSE_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (reset_gate_enable !== '0) begin
      for (int g = 0; g < RESET_GATE_COUNT; g++) begin
        if (reset_gate_enable[g] !== 1'b0) begin
          fail($sformatf("%0s: gate %0s did not close within %0d core cycles", name, reset_gate_name[g], CLOSE_LIMIT));
        end
      end
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_HANG  = 2;

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
  endtask

  // Called DRIVE_DELAY after an hclk edge; returns at the same point
  task automatic ahb_transfer(input logic [31:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output int resp);
    logic ready;
    int   waited;
    read_data = '0;
    resp      = RESP_HANG;
    hsel      = 1'b1;
    htrans    = 2'b10;
    hwrite    = write;
    haddr     = address;

    // Address phase
    waited = 0;
    forever begin
      ready = hreadyout;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > AHB_LIMIT) begin
        ahb_idle();
        return;
      end
    end
    ahb_idle();
    hwdata = write ? data : 32'h0;

    // Data phase
    waited = 0;
    forever begin
      ready     = hreadyout;
      resp      = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
      read_data = hrdata;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > AHB_LIMIT) begin
        resp = RESP_HANG;
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          resp;
    ahb_transfer(address, 1'b1, data, unused, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%08h: response %0d", data, address, resp));
    end
  endtask

  // Repeats a read that the slave answers with ERROR while the core domain
  // leaves reset, and returns the first OKAY data
  task automatic reg_read(input logic [31:0] address, output logic [31:0] data, output int retries);
    int resp;
    retries = 0;
    forever begin
      ahb_transfer(address, 1'b0, 32'h0, data, resp);
      if (resp == RESP_OKAY || resp == RESP_HANG || retries >= ERROR_RETRIES) begin
        break;
      end
      retries++;
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of 0x%08h: response %0d after %0d retries", address, resp, retries));
    end
  endtask

  task automatic reg_check(input string name, input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int          retries;
    reg_read(address, data, retries);
    $display("GATE_RESET read %0s at 0x%08h: 0x%08h after %0d ERROR responses", name, address, data, retries);
    if (data !== expected) begin
      fail($sformatf("%0s at 0x%08h reads 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  task automatic ahb_sync();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_aligned(input string name);
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < ALIGN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      fail($sformatf("%0s: out_valid did not rise within %0d core cycles", name, ALIGN_LIMIT));
    end
  endtask

  // One clipped sample in the stream a little ahead of the lanes
  task automatic clip_once(input int sample);
    clip_sample = sample;
    clip_cycle  = lane_count[0] + 8;
    wait_core(64);
  endtask

  task automatic write_settings(input int lane, input int variant);
    reg_write(lane_address(lane, LANE_CTRL), 32'h1);
    reg_write(lane_address(lane, LANE_TRIM_TH), 32'h0_0300 + variant);
    reg_write(lane_address(lane, LANE_GAIN0), 32'h4040 + variant);
    reg_write(lane_address(lane, LANE_OFFSET0), 32'h005 + variant);
    reg_write(lane_address(lane, LANE_CLIP_HI0), 32'h7FE - variant);
    reg_write(lane_address(lane, LANE_CLIP_LO0), 32'h801 + variant);
    reg_write(lane_address(lane, LANE_GAIN1), 32'h3FC0 - variant);
    reg_write(lane_address(lane, LANE_OFFSET1), 32'hFFB - variant);
    reg_write(lane_address(lane, LANE_CLIP_HI1), 32'h7FD - variant);
    reg_write(lane_address(lane, LANE_CLIP_LO1), 32'h802 + variant);
    reg_write(lane_address(lane, LANE_TRIM0), 32'h07 + variant);
    reg_write(lane_address(lane, LANE_TRIM1), 32'hF9 - variant);
  endtask

  task automatic read_estimates(input int lane);
    logic [31:0] data;
    int          retries;
    reg_read(lane_address(lane, LANE_EST0_LO), data, retries);
    reg_read(lane_address(lane, LANE_EST0_HI), data, retries);
    reg_read(lane_address(lane, LANE_EST1_LO), data, retries);
    reg_read(lane_address(lane, LANE_EST1_HI), data, retries);
  endtask

  // Settings, trims, snapshots, clip events and rollbacks, then reads
  task automatic run_traffic(input string name, input int variant);
    ahb_sync();
    for (int lane = 0; lane < 8; lane++) begin
      write_settings(lane, variant);
    end
    reg_write(REG_SCRATCH, 32'h5A5A_A5A5 ^ variant);
    wait_aligned(name);

    // Three snapshots, so that a rollback has a slot to restore
    wait_core(3 * 1024 + 200);
    clip_once(4 + variant);
    wait_core(600);
    clip_once(11 - variant);
    wait_aligned(name);
    wait_core(1024 + 300);

    ahb_sync();
    for (int lane = 0; lane < 8; lane++) begin
      read_estimates(lane);
    end
    wait_core(SETTLE_CYCLES);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Power-up releases, each after its minimum length
  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(DRIVE_DELAY * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (AHB_RESET) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET) @(posedge lane_clk[k]);
      #(DRIVE_DELAY * LANE_PERIOD);
      lane_rst_n[k] = 1'b1;
    end
  end

  task automatic reset_lane(input int lane);
    string name;
    name = $sformatf("lane%0d_rst_n", lane);
    wait_gates_closed(name);
    open_window(name);
    @(posedge lane_clk[lane]);
    #(DRIVE_DELAY * LANE_PERIOD);
    lane_rst_n[lane] = 1'b0;
    repeat (LANE_RESET) @(posedge lane_clk[lane]);
    #(DRIVE_DELAY * LANE_PERIOD);
    lane_rst_n[lane] = 1'b1;
    wait_core(SETTLE_CYCLES);
    close_window(name, 1'b1);
  endtask

  // The register file is read from the first hclk cycle after the reset
  task automatic reset_ahb();
    string name;
    name = "hresetn";
    reg_write(REG_CTRL, 32'h1);
    wait_gates_closed(name);
    open_window(name);
    ahb_sync();
    hresetn = 1'b0;
    repeat (AHB_RESET) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    reg_check("ID", REG_ID, ID_VALUE);
    reg_check("CTRL", REG_CTRL, 32'h3);
    reg_check("SCRATCH", REG_SCRATCH, 32'h0);
    wait_core(SETTLE_CYCLES);
    close_window(name, 1'b1);

    // The core domain keeps what was written before
    reg_check("lane 0 GAIN0 after hresetn", lane_address(0, LANE_GAIN0), 32'h4040 + 1);
  endtask

  // Lane registers are read from the first hclk cycle after the core reset
  task automatic reset_core();
    string name;
    name = "core_rst_n";
    wait_gates_closed(name);
    open_window(name);
    @(posedge core_clk);
    #(DRIVE_DELAY * CORE_PERIOD);
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    #(DRIVE_DELAY * CORE_PERIOD);
    core_rst_n = 1'b1;
    ahb_sync();
    fork
      begin
        reg_check("lane 3 GAIN0", lane_address(3, LANE_GAIN0), 32'h4000);
        reg_check("lane 3 CLIP_HI1", lane_address(3, LANE_CLIP_HI1), 32'h7FF);
        reg_check("lane 3 TRIM_TH", lane_address(3, LANE_TRIM_TH), 32'h400);
        reg_check("lane 3 TRIM0", lane_address(3, LANE_TRIM0), 32'h0);
        reg_check("lane 3 EST1_LO", lane_address(3, LANE_EST1_LO), 32'h0);
        reg_check("lane 3 EST1_HI", lane_address(3, LANE_EST1_HI), 32'h0);
        reg_check("EVENTS", REG_EVENTS, 32'h0);
      end
      begin
        wait_core(SETTLE_CYCLES);
        close_window(name, 1'b1);
      end
    join
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (REGISTER_COUNT == 0) begin
      $error("GATE_RESET FAIL no gated register with a reset in the list");
      $finish;
    end
    $display("GATE_RESET list: %0d clock gates, %0d gated registers with a reset behind %0d of them, %0d bits without a reset",
             GATE_COUNT, REGISTER_COUNT, RESET_GATE_COUNT, UNRESET_BITS);

    // Power-up with every reset at its minimum length
    open_window("power-up");
    wait (core_rst_n && hresetn && (&lane_rst_n));
    wait_core(SETTLE_CYCLES);
    close_window("power-up", 1'b0);

    // Each lane reset alone in mid-traffic
    run_traffic("traffic", 1);
    for (int lane = 0; lane < 8; lane++) begin
      reset_lane(lane);
    end

    reset_ahb();

    run_traffic("traffic", 2);
    reset_core();

    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (!ever_member[i]) begin
        fail($sformatf("%0s: no reset of one domain reached it", register_name[i]));
      end
    end

    if (errors == 0 && tests > 0) begin
      $display("GATE_RESET PASS %0d gated registers behind %0d clock gates, %0d resets tested", REGISTER_COUNT,
               GATE_COUNT, tests);
    end else begin
      $error("GATE_RESET FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $error("GATE_RESET FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
