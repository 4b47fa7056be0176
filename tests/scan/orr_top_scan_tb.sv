// ============================================================================
// orr_top_scan_tb.sv    Scan shift through the top and lane netlists
// ============================================================================

`timescale 1ns/1ps

module orr_top_scan_tb;

  // Shift mode: functional clocks stopped, resets inactive
  wire [22:0] scan_in;
  wire [22:0] scan_out;
  wire        scan_clk;

  scan_shift #(
    .CHAINS (23)
  ) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  orr_top dut (
    .lane_clk0     (1'b0),
    .lane0_rst_n   (1'b1),
    .lane0_data    (24'd0),
    .lane0_marker  (1'b0),
    .lane0_trim    (),
    .lane_clk1     (1'b0),
    .lane1_rst_n   (1'b1),
    .lane1_data    (24'd0),
    .lane1_marker  (1'b0),
    .lane1_trim    (),
    .lane_clk2     (1'b0),
    .lane2_rst_n   (1'b1),
    .lane2_data    (24'd0),
    .lane2_marker  (1'b0),
    .lane2_trim    (),
    .lane_clk3     (1'b0),
    .lane3_rst_n   (1'b1),
    .lane3_data    (24'd0),
    .lane3_marker  (1'b0),
    .lane3_trim    (),
    .lane_clk4     (1'b0),
    .lane4_rst_n   (1'b1),
    .lane4_data    (24'd0),
    .lane4_marker  (1'b0),
    .lane4_trim    (),
    .lane_clk5     (1'b0),
    .lane5_rst_n   (1'b1),
    .lane5_data    (24'd0),
    .lane5_marker  (1'b0),
    .lane5_trim    (),
    .lane_clk6     (1'b0),
    .lane6_rst_n   (1'b1),
    .lane6_data    (24'd0),
    .lane6_marker  (1'b0),
    .lane6_trim    (),
    .lane_clk7     (1'b0),
    .lane7_rst_n   (1'b1),
    .lane7_data    (24'd0),
    .lane7_marker  (1'b0),
    .lane7_trim    (),
    .out_sample    (),
    .out_overrange (),
    .out_valid     (),
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (32'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
