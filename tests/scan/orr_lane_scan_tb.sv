// ============================================================================
// orr_lane_scan_tb.sv    Scan shift through the lane netlist
// ============================================================================

`timescale 1ns/1ps

module orr_lane_scan_tb;

  // Shift mode: functional clocks stopped, resets inactive
  wire [1:0] scan_in;
  wire [1:0] scan_out;
  wire       scan_clk;

  scan_shift #(
    .CHAINS (2)
  ) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  orr_lane dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .frz_hold    (1'b0),
    .frz_req     (),
    .lane_clk    (1'b0),
    .lane_marker (1'b0),
    .lane_rst_n  (1'b1),
    .reg_sel     (1'b0),
    .reg_wr      (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .smp_marker  (),
    .smp_valid   (),
    .snap_load   (1'b0),
    .snap_take   (1'b0),
    .test_mode   (1'b1),
    .lane_data   (24'd0),
    .nbr_data    (24'd0),
    .reg_addr    (6'd0),
    .reg_rdata   (),
    .reg_wdata   (32'd0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_clip    (),
    .smp_data    (),
    .snap_rdata  (32'd0),
    .snap_wdata  (),
    .trim_code   ()
  );

endmodule
