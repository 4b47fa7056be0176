// ============================================================================
// orr_top.sv    ORR top with eight lane partitions
// ============================================================================

module orr_top #(
  parameter int N_INTERP = 3
) (
  // South edge, lanes 0 to 7
  input  logic         lane_clk0,
  input  logic         lane0_rst_n,
  input  logic [23:0]  lane0_data,
  input  logic         lane0_marker,
  output logic [15:0]  lane0_trim,

  input  logic         lane_clk1,
  input  logic         lane1_rst_n,
  input  logic [23:0]  lane1_data,
  input  logic         lane1_marker,
  output logic [15:0]  lane1_trim,

  input  logic         lane_clk2,
  input  logic         lane2_rst_n,
  input  logic [23:0]  lane2_data,
  input  logic         lane2_marker,
  output logic [15:0]  lane2_trim,

  input  logic         lane_clk3,
  input  logic         lane3_rst_n,
  input  logic [23:0]  lane3_data,
  input  logic         lane3_marker,
  output logic [15:0]  lane3_trim,

  input  logic         lane_clk4,
  input  logic         lane4_rst_n,
  input  logic [23:0]  lane4_data,
  input  logic         lane4_marker,
  output logic [15:0]  lane4_trim,

  input  logic         lane_clk5,
  input  logic         lane5_rst_n,
  input  logic [23:0]  lane5_data,
  input  logic         lane5_marker,
  output logic [15:0]  lane5_trim,

  input  logic         lane_clk6,
  input  logic         lane6_rst_n,
  input  logic [23:0]  lane6_data,
  input  logic         lane6_marker,
  output logic [15:0]  lane6_trim,

  input  logic         lane_clk7,
  input  logic         lane7_rst_n,
  input  logic [23:0]  lane7_data,
  input  logic         lane7_marker,
  output logic [15:0]  lane7_trim,

  // North edge, channelizer
  output logic [191:0] out_sample,
  output logic [15:0]  out_overrange,
  output logic         out_valid,

  // West edge, clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // West edge, AHB-Lite
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // West edge, scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // The seven top chains are stitched after placement, so their inputs
  // have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]  scan_out
);

  // ==========================================================================
  // Clocks and core reset
  // ==========================================================================

  // The lanes take the raw core_clk and select scan_clk themselves
  logic core_clock;
  logic ahb_clock;

  orr_clk_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  orr_clk_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clock)
  );

  logic       core_rst_sync_n;
  logic       core_rst_top_n;
  logic [7:0] lane_core_rst_n;

  orr_rst_sync u_core_rst_sync (
    .clk       (core_clock),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // One register per lane and one for the top units, all loaded from the
  // synchronizer in the same cycle, so that every lane leaves reset together.
  // The copies must not be merged in synthesis, because each drives its own
  // branch of the reset tree.
  always_ff @(posedge core_clock) begin
    core_rst_top_n  <= core_rst_sync_n;
    lane_core_rst_n <= {8{core_rst_sync_n}};
  end

  // ==========================================================================
  // Lane signals
  // ==========================================================================

  logic [191:0] smp_data;
  logic [15:0]  smp_clip;
  logic [7:0]   smp_marker;
  logic [7:0]   smp_valid;
  logic [7:0]   frz_req;
  logic         frz_hold;
  logic [191:0] nbr_data;
  logic [7:0]   snap_take;
  logic [7:0]   snap_load;
  logic [255:0] snap_rdata;
  logic [255:0] snap_wdata;
  logic [7:0]   reg_sel;
  logic         reg_wr;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [255:0] reg_rdata;

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  orr_lane u_lane0 (
    .lane_clk    (lane_clk0),
    .lane_rst_n  (lane0_rst_n),
    .lane_data   (lane0_data),
    .lane_marker (lane0_marker),
    .trim_code   (lane0_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[0]),
    .smp_data    (smp_data[23:0]),
    .smp_clip    (smp_clip[1:0]),
    .smp_marker  (smp_marker[0]),
    .smp_valid   (smp_valid[0]),
    .frz_req     (frz_req[0]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[23:0]),
    .snap_take   (snap_take[0]),
    .snap_load   (snap_load[0]),
    .snap_rdata  (snap_rdata[31:0]),
    .snap_wdata  (snap_wdata[31:0]),
    .reg_sel     (reg_sel[0]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[31:0]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  orr_lane u_lane1 (
    .lane_clk    (lane_clk1),
    .lane_rst_n  (lane1_rst_n),
    .lane_data   (lane1_data),
    .lane_marker (lane1_marker),
    .trim_code   (lane1_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[1]),
    .smp_data    (smp_data[47:24]),
    .smp_clip    (smp_clip[3:2]),
    .smp_marker  (smp_marker[1]),
    .smp_valid   (smp_valid[1]),
    .frz_req     (frz_req[1]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[47:24]),
    .snap_take   (snap_take[1]),
    .snap_load   (snap_load[1]),
    .snap_rdata  (snap_rdata[63:32]),
    .snap_wdata  (snap_wdata[63:32]),
    .reg_sel     (reg_sel[1]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[63:32]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  orr_lane u_lane2 (
    .lane_clk    (lane_clk2),
    .lane_rst_n  (lane2_rst_n),
    .lane_data   (lane2_data),
    .lane_marker (lane2_marker),
    .trim_code   (lane2_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[2]),
    .smp_data    (smp_data[71:48]),
    .smp_clip    (smp_clip[5:4]),
    .smp_marker  (smp_marker[2]),
    .smp_valid   (smp_valid[2]),
    .frz_req     (frz_req[2]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[71:48]),
    .snap_take   (snap_take[2]),
    .snap_load   (snap_load[2]),
    .snap_rdata  (snap_rdata[95:64]),
    .snap_wdata  (snap_wdata[95:64]),
    .reg_sel     (reg_sel[2]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[95:64]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  orr_lane u_lane3 (
    .lane_clk    (lane_clk3),
    .lane_rst_n  (lane3_rst_n),
    .lane_data   (lane3_data),
    .lane_marker (lane3_marker),
    .trim_code   (lane3_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[3]),
    .smp_data    (smp_data[95:72]),
    .smp_clip    (smp_clip[7:6]),
    .smp_marker  (smp_marker[3]),
    .smp_valid   (smp_valid[3]),
    .frz_req     (frz_req[3]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[95:72]),
    .snap_take   (snap_take[3]),
    .snap_load   (snap_load[3]),
    .snap_rdata  (snap_rdata[127:96]),
    .snap_wdata  (snap_wdata[127:96]),
    .reg_sel     (reg_sel[3]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[127:96]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  orr_lane u_lane4 (
    .lane_clk    (lane_clk4),
    .lane_rst_n  (lane4_rst_n),
    .lane_data   (lane4_data),
    .lane_marker (lane4_marker),
    .trim_code   (lane4_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[4]),
    .smp_data    (smp_data[119:96]),
    .smp_clip    (smp_clip[9:8]),
    .smp_marker  (smp_marker[4]),
    .smp_valid   (smp_valid[4]),
    .frz_req     (frz_req[4]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[119:96]),
    .snap_take   (snap_take[4]),
    .snap_load   (snap_load[4]),
    .snap_rdata  (snap_rdata[159:128]),
    .snap_wdata  (snap_wdata[159:128]),
    .reg_sel     (reg_sel[4]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[159:128]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  orr_lane u_lane5 (
    .lane_clk    (lane_clk5),
    .lane_rst_n  (lane5_rst_n),
    .lane_data   (lane5_data),
    .lane_marker (lane5_marker),
    .trim_code   (lane5_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[5]),
    .smp_data    (smp_data[143:120]),
    .smp_clip    (smp_clip[11:10]),
    .smp_marker  (smp_marker[5]),
    .smp_valid   (smp_valid[5]),
    .frz_req     (frz_req[5]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[143:120]),
    .snap_take   (snap_take[5]),
    .snap_load   (snap_load[5]),
    .snap_rdata  (snap_rdata[191:160]),
    .snap_wdata  (snap_wdata[191:160]),
    .reg_sel     (reg_sel[5]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[191:160]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  orr_lane u_lane6 (
    .lane_clk    (lane_clk6),
    .lane_rst_n  (lane6_rst_n),
    .lane_data   (lane6_data),
    .lane_marker (lane6_marker),
    .trim_code   (lane6_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[6]),
    .smp_data    (smp_data[167:144]),
    .smp_clip    (smp_clip[13:12]),
    .smp_marker  (smp_marker[6]),
    .smp_valid   (smp_valid[6]),
    .frz_req     (frz_req[6]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[167:144]),
    .snap_take   (snap_take[6]),
    .snap_load   (snap_load[6]),
    .snap_rdata  (snap_rdata[223:192]),
    .snap_wdata  (snap_wdata[223:192]),
    .reg_sel     (reg_sel[6]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[223:192]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  orr_lane u_lane7 (
    .lane_clk    (lane_clk7),
    .lane_rst_n  (lane7_rst_n),
    .lane_data   (lane7_data),
    .lane_marker (lane7_marker),
    .trim_code   (lane7_trim),
    .core_clk    (core_clk),
    .core_rst_n  (lane_core_rst_n[7]),
    .smp_data    (smp_data[191:168]),
    .smp_clip    (smp_clip[15:14]),
    .smp_marker  (smp_marker[7]),
    .smp_valid   (smp_valid[7]),
    .frz_req     (frz_req[7]),
    .frz_hold    (frz_hold),
    .nbr_data    (nbr_data[191:168]),
    .snap_take   (snap_take[7]),
    .snap_load   (snap_load[7]),
    .snap_rdata  (snap_rdata[255:224]),
    .snap_wdata  (snap_wdata[255:224]),
    .reg_sel     (reg_sel[7]),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[255:224]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  assign scan_out[22:16] = 7'd0;

  // ==========================================================================
  // Assembly and freeze
  // ==========================================================================

  logic [191:0] asm_data;
  logic [15:0]  asm_clip;
  logic [7:0]   asm_marker;
  logic [7:0]   asm_valid;
  logic [15:0]  event_clip;
  logic [7:0]   frz_mask;

  top_assemble u_assemble (
    .clk        (core_clock),
    .rst_n      (core_rst_top_n),
    .smp_data   (smp_data),
    .smp_clip   (smp_clip),
    .smp_marker (smp_marker),
    .smp_valid  (smp_valid),
    .frz_mask   (frz_mask),
    .asm_data   (asm_data),
    .asm_clip   (asm_clip),
    .event_clip (event_clip),
    .asm_marker (asm_marker),
    .asm_valid  (asm_valid),
    .nbr_data   (nbr_data)
  );

  logic aligned;
  logic aligned_next;
  logic aligned_frz;
  logic event_now;
  logic rollback_frz;

  top_freeze u_freeze (
    .clk          (core_clock),
    .rst_n        (core_rst_top_n),
    .frz_req      (frz_req),
    .frz_mask     (frz_mask),
    .aligned_frz  (aligned_frz),
    .event_now    (event_now),
    .rollback_frz (rollback_frz),
    .frz_hold     (frz_hold)
  );

  // ==========================================================================
  // Clip replacement datapath
  // ==========================================================================

  logic [191:0]           data_d2;
  logic                   plan_valid;
  logic [15:0]            plan_overrange;
  logic [16*N_INTERP-1:0] unit_pos;
  logic [31:0]            run_len;
  logic [31:0]            run_idx;
  logic [311:0]           window;
  logic [12*N_INTERP-1:0] unit_value;

  top_clipmap #(
    .N_INTERP (N_INTERP)
  ) u_clipmap (
    .clk            (core_clock),
    .rst_n          (core_rst_top_n),
    .test_mode      (test_mode),
    .asm_clip       (asm_clip),
    .asm_valid      (asm_valid),
    .aligned        (aligned),
    .data_d2        (data_d2),
    .plan_valid     (plan_valid),
    .plan_overrange (plan_overrange),
    .unit_pos       (unit_pos),
    .run_len        (run_len),
    .run_idx        (run_idx),
    .window         (window)
  );

  for (genvar u = 0; u < N_INTERP; u++) begin : g_interp
    top_interp #(
      .N_INTERP (N_INTERP)
    ) u_interp (
      .clk       (core_clock),
      .rst_n     (core_rst_top_n),
      .test_mode (test_mode),
      .pos       (unit_pos[16*u +: 16]),
      .run_len   (run_len),
      .run_idx   (run_idx),
      .window    (window),
      .value     (unit_value[12*u +: 12])
    );
  end

  logic [191:0] mrg_data;
  logic [15:0]  mrg_overrange;
  logic         mrg_valid;

  top_merge #(
    .N_INTERP (N_INTERP)
  ) u_merge (
    .clk            (core_clock),
    .rst_n          (core_rst_top_n),
    .test_mode      (test_mode),
    .asm_data       (asm_data),
    .data_d2        (data_d2),
    .plan_valid     (plan_valid),
    .plan_overrange (plan_overrange),
    .unit_pos       (unit_pos),
    .unit_value     (unit_value),
    .mrg_data       (mrg_data),
    .mrg_overrange  (mrg_overrange),
    .mrg_valid      (mrg_valid)
  );

  top_out u_out (
    .clk           (core_clock),
    .rst_n         (core_rst_top_n),
    .mrg_data      (mrg_data),
    .mrg_overrange (mrg_overrange),
    .mrg_valid     (mrg_valid),
    .out_sample    (out_sample),
    .out_overrange (out_overrange),
    .out_valid     (out_valid)
  );

  // ==========================================================================
  // Alignment, snapshots and register access
  // ==========================================================================

  logic [7:0]  align_sel;
  logic [2:0]  align_data;
  logic [15:0] align_count;

  top_align u_align (
    .clk          (core_clock),
    .rst_n        (core_rst_top_n),
    .test_mode    (test_mode),
    .asm_valid    (asm_valid),
    .asm_marker   (asm_marker),
    .aligned      (aligned),
    .aligned_next (aligned_next),
    .aligned_frz  (aligned_frz),
    .align_sel    (align_sel),
    .align_data   (align_data),
    .align_count  (align_count)
  );

  logic        snap_en;
  logic        rollback_en;
  logic        rollback_busy;
  logic [6:0]  slot_count;
  logic [5:0]  slot_next;
  logic [15:0] event_count;

  top_snap u_snap (
    .clk             (core_clock),
    .rst_n           (core_rst_top_n),
    .test_mode       (test_mode),
    .snap_en         (snap_en),
    .rollback_en     (rollback_en),
    .aligned         (aligned),
    .aligned_next    (aligned_next),
    .asm_valid       (asm_valid),
    .event_clip      (event_clip),
    .lane_snap_wdata (snap_wdata),
    .lane_snap_take  (snap_take),
    .lane_snap_load  (snap_load),
    .lane_snap_rdata (snap_rdata),
    .event_now       (event_now),
    .rollback_frz    (rollback_frz),
    .rollback_busy   (rollback_busy),
    .slot_count      (slot_count),
    .slot_next       (slot_next),
    .event_count     (event_count)
  );

  top_ahb u_ahb (
    .hclk           (ahb_clock),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_top_n),
    .snap_en        (snap_en),
    .rollback_en    (rollback_en),
    .status_aligned (aligned),
    .status_busy    (rollback_busy),
    .status_count   (slot_count),
    .status_next    (slot_next),
    .event_count    (event_count),
    .align_count    (align_count),
    .align_sel      (align_sel),
    .align_data     (align_data),
    .reg_sel        (reg_sel),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .frz_mask       (frz_mask)
  );

endmodule
