// ============================================================================
// lane_ports_tb.sv    Lane north ports around core resets
// ============================================================================

`timescale 1ns/1ps

module lane_ports_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LANE_SETUP    = 0.2;       // data change after lane_clk, within the 60-340 ps input delay
  localparam int  MARKER_PERIOD = 128;
  localparam int  ADDR_DESKEW   = 1;
  localparam int  CORE_RESETS   = 40;
  localparam int  RISE_LIMIT    = 64;        // core cycles from reset end to the first valid sample

  // Core edges from the first one that samples core_rst_n high at which
  // smp_valid must still be 0. Two lane edges for the synchronized run state
  // and two writes for a fill of 2 take at least 3 core cycles at equal
  // periods and any phase. The write pointer then takes at least 2 cycles to
  // cross, and the first read word passes the deskew output register and the
  // 4 correction cycles after it (5).
  localparam int  QUIET_CYCLES  = 3 + 2 + 5;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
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
  // Clocks
  // ==========================================================================

  real  core_period = 0.909;
  real  lane_period = 0.909;
  real  lane_phase  = 0.0;
  logic clocks_go   = 1'b0;
  logic core_clk    = 1'b0;
  logic lane_clk    = 1'b0;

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

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        lane_rst_n  = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic [23:0] lane_data   = '0;
  logic        lane_marker = 1'b0;
  logic        reg_sel     = 1'b0;
  logic        reg_wr      = 1'b0;
  logic [5:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  wire  [15:0] trim_code;
  wire  [23:0] smp_data;
  wire  [1:0]  smp_clip;
  wire         smp_marker;
  wire         smp_valid;
  wire         frz_req;
  wire  [31:0] snap_wdata;
  wire  [31:0] reg_rdata;
  wire  [1:0]  scan_out;

  orr_lane dut (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .lane_marker (lane_marker),
    .trim_code   (trim_code),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_data    (smp_data),
    .smp_clip    (smp_clip),
    .smp_marker  (smp_marker),
    .smp_valid   (smp_valid),
    .frz_req     (frz_req),
    .frz_hold    (1'b1),
    .nbr_data    (24'd0),
    .snap_take   (1'b0),
    .snap_load   (1'b0),
    .snap_rdata  (32'd0),
    .snap_wdata  (snap_wdata),
    .reg_sel     (reg_sel),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Lane clock and data
  // ==========================================================================

  // Random words, the marker on every MARKER_PERIOD-th lane cycle
  initial begin
    int  cycle;
    real t_edge;
    wait (clocks_go);
    cycle = 0;
    forever begin
      t_edge = lane_phase + real'(cycle) * lane_period;
      #(t_edge - $realtime);
      lane_clk = 1'b1;
      #(LANE_SETUP);
      lane_data   = 24'(random_word());
      lane_marker = (cycle + 1) % MARKER_PERIOD == 0;
      #(t_edge + lane_period / 2.0 - $realtime);
      lane_clk = 1'b0;
      cycle++;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A DESKEW write goes with the first cycle after the reset ends, so that
  // a long tap looks at the delay line while the reset is still leaving it.
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    reg_sel    = 1'b1;
    reg_wr     = 1'b1;
    reg_addr   = 6'(ADDR_DESKEW);
    reg_wdata  = 32'(random_range(0, 7));
    @(posedge core_clk);
    #(0.2);
    reg_sel    = 1'b0;
    reg_wr     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // core_rst_n changes 0.2 ns after a core edge, so it is stable at the edge
  int   reset_edges = 0;
  int   run_edges   = 0;
  logic armed       = 1'b0;
  int   first_valid = 1000;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      run_edges = 0;
    end else begin
      run_edges++;
      reset_edges = 0;
    end
  end

  // The north outputs are registered and reset synchronously, so they hold
  // their reset state from the second edge of a core reset on.
  always @(negedge core_clk) begin
    if (reset_edges >= 2) begin
      armed = 1'b1;
    end
    if (armed) begin
      if (!smp_valid && {smp_data, smp_clip, smp_marker} != '0) begin
        fail($sformatf("smp_valid 0 with smp_data 0x%06h, smp_clip %b, smp_marker %b",
                       smp_data, smp_clip, smp_marker));
      end
      if (smp_valid && reset_edges >= 2) begin
        fail($sformatf("smp_valid 1 in core reset edge %0d", reset_edges));
      end
      if (smp_valid && run_edges >= 1 && run_edges <= QUIET_CYCLES) begin
        fail($sformatf("smp_valid 1 at core edge %0d after the core reset, expected 0 for %0d edges",
                       run_edges, QUIET_CYCLES));
      end
      if (smp_valid && run_edges >= 1 && run_edges < first_valid) begin
        first_valid = run_edges;
      end
    end
  end

  task automatic wait_valid();
    int waited;
    waited = 0;
    while (!smp_valid && waited < RISE_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!smp_valid) begin
      fail($sformatf("smp_valid still 0 %0d core cycles after the core reset", RISE_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run and watchdog
  // ==========================================================================

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;

    // Lane clock within 0.03% of core_clk, at a random phase
    lane_period = core_period * (1.0 + real'(random_range(-300, 300)) * 1.0e-6);
    lane_phase  = real'(random_range(1, 999)) * core_period / 1000.0;
    $display("seed %0d, core_clk %0.3f ns, lane_clk %0.5f ns at phase %0.3f ns",
             seed, core_period, lane_period, lane_phase);

    fork
      begin
        #(10000.0);
        fail("watchdog: run still busy after 10 us");
        finish_run();
      end
    join_none

    // Both domains from the start
    clocks_go = 1'b1;
    fork
      begin
        #(real'(random_range(10, 20)) * core_period);
        lane_rst_n = 1'b1;
      end
      core_reset_pulse(random_range(20, 28));
    join
    wait_valid();

    // Core resets alone, in the fill and in traffic
    for (int i = 0; i < CORE_RESETS; i++) begin
      if (i % 2 == 0) begin
        repeat (random_range(1, 80)) @(posedge core_clk);
      end else begin
        repeat (random_range(0, 20)) @(posedge core_clk);
      end
      core_reset_pulse(random_range(16, 24));
      if (i % 2 == 1) begin
        wait_valid();
      end
    end
    wait_valid();
    repeat (40) @(posedge core_clk);

    $display("%0d core resets, first valid sample at core edge %0d after a reset", CORE_RESETS + 1, first_valid);
    finish_run();
  end

endmodule
