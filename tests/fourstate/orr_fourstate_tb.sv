// ============================================================================
// orr_fourstate_tb.sv    Known control outputs after minimum resets
// ============================================================================

`timescale 1ns/1ps

module orr_fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.909;
  localparam real LANE_PERIOD  = 0.909;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real DRIVE_DELAY  = 0.5;

  localparam int  CORE_RESET   = 16;
  localparam int  LANE_RESET   = 8;
  localparam int  AHB_RESET    = 4;

  // Core cycles, counted from the start of reset. The window opens when the
  // shortest core reset ends, because every reset must clear its outputs
  // within its minimum length.
  localparam int  SETTLE       = CORE_RESET;
  localparam int  RUN_CYCLES   = 400;
  localparam int  READ_CYCLE   = 100;
  localparam int  AHB_LIMIT    = 100;

  localparam logic [31:0] READ_ADDRESS = 32'h0000_0100;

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

  // Lane clocks at spread phases, asynchronous to core_clk
  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      #(0.1 + 0.097 * k);
      forever #(LANE_PERIOD / 2.0) lane_clk[k] = ~lane_clk[k];
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        hsel   = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] haddr  = '0;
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
    .lane0_data    (24'd0),
    .lane1_data    (24'd0),
    .lane2_data    (24'd0),
    .lane3_data    (24'd0),
    .lane4_data    (24'd0),
    .lane5_data    (24'd0),
    .lane6_data    (24'd0),
    .lane7_data    (24'd0),
    .lane0_marker  (1'b0),
    .lane1_marker  (1'b0),
    .lane2_marker  (1'b0),
    .lane3_marker  (1'b0),
    .lane4_marker  (1'b0),
    .lane5_marker  (1'b0),
    .lane6_marker  (1'b0),
    .lane7_marker  (1'b0),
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
  // Control outputs
  // ==========================================================================

  localparam int GROUPS = 6;

  wire [GROUPS-1:0] unknown = {
    $isunknown(scan_out),
    $isunknown(lane_trim),
    $isunknown(hresp),
    $isunknown(hreadyout),
    $isunknown(out_overrange),
    $isunknown(out_valid)
  };

  string group_name [GROUPS] = '{"out_valid", "out_overrange", "hreadyout", "hresp",
                                 "laneK_trim", "scan_out"};

  int  core_cycle = 0;
  bit  checking   = 1'b0;
  int  errors     = 0;
  int  checked    = 0;
  int  known_from [GROUPS];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Last core cycle in which each group was still unknown
  initial begin
    foreach (known_from[g]) known_from[g] = 0;
  end

  always @(negedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (unknown[g]) begin
        known_from[g] = core_cycle + 1;
      end
    end
    if (checking) begin
      checked++;
    end
  end

  // Every change inside the window is checked, not only clock edges
  always @(unknown or checking) begin
    if (checking && unknown != '0) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (unknown[g] && errors < 20) begin
          $display("FOURSTATE FAIL %0.3f ns core cycle %0d: %s is X or Z", $realtime, core_cycle,
                   group_name[g]);
        end
      end
      errors++;
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(DRIVE_DELAY * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET) @(posedge lane_clk[k]);
      #(DRIVE_DELAY * LANE_PERIOD);
      lane_rst_n[k] = 1'b1;
    end
  end

  // hresetn is released just after an hclk edge, as AHB requires
  initial begin
    repeat (AHB_RESET) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  end

  // ==========================================================================
  // One AHB read
  // ==========================================================================

  logic [31:0] read_data;
  logic        read_error;
  bit          read_done = 1'b0;

  initial begin
    int waited;

    wait (core_cycle >= READ_CYCLE);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = READ_ADDRESS;

    // Address phase
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < AHB_LIMIT) begin
      waited++;
      @(posedge hclk);
    end
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;

    // Data phase
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < AHB_LIMIT) begin
      waited++;
      @(posedge hclk);
    end
    read_data  = hrdata;
    read_error = hresp;
    read_done  = waited < AHB_LIMIT;
    $display("FOURSTATE read 0x%08h: data 0x%08h resp %b after %0d wait states", READ_ADDRESS,
             read_data, read_error, waited);
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    wait (core_cycle >= SETTLE);
    @(negedge core_clk);
    checking = 1'b1;
    wait (core_cycle >= RUN_CYCLES);
    @(negedge core_clk);
    checking = 1'b0;

    for (int g = 0; g < GROUPS; g++) begin
      $display("FOURSTATE known %s from core cycle %0d", group_name[g], known_from[g]);
    end
    if (!read_done) begin
      $display("FOURSTATE FAIL AHB read of 0x%08h did not complete", READ_ADDRESS);
      errors++;
    end
    $display("FOURSTATE window core cycles %0d to %0d, %0d cycles checked", SETTLE, RUN_CYCLES, checked);
    if (errors == 0 && checked > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
