// ============================================================================
// lane_ebuf.sv    Elastic buffer with Gray pointers
// ============================================================================

module lane_ebuf (
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [24:0] wr_word,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [24:0] rd_word,
  output logic        rd_valid,
  output logic        wr_running,
  output logic        overrun,
  output logic        underrun,

  // Scan
  input  logic        test_mode
);

  localparam int DEPTH = 8;

  // Packed, so that the entries behind their own gates read as registers and
  // not as one memory with eight write clocks
  logic [DEPTH-1:0][24:0] mem;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic       core_run_lane;
  logic       wr_run;
  logic [3:0] wr_ptr;
  logic [3:0] wr_ptr_next;
  logic [3:0] wr_gray;

  orr_sync2 #(.WIDTH(1)) u_sync_core_run (
    .clk (lane_clk),
    .d   (core_rst_n),
    .q   (core_run_lane)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      wr_run <= 1'b0;
    end else begin
      wr_run <= core_run_lane;
    end
  end

  assign wr_ptr_next = wr_run ? wr_ptr + 4'd1 : 4'd0;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Storage, one clock gate per entry
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = wr_run & (wr_ptr[2:0] == 3'(entry));

    orr_clk_gate u_entry_gate (
      .clk       (lane_clk),
      .enable    (entry_write[entry]),
      .test_mode (test_mode),
      .gclk      (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        mem[entry] <= wr_word;
      end
    end
  end

  // Overrun check on the write side
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_lane;
  logic [3:0] rd_ptr_lane;
  logic [3:0] wr_fill;
  logic       overrun_lane;

  orr_sync2 #(.WIDTH(4)) u_sync_rd_gray (
    .clk (lane_clk),
    .d   (rd_gray),
    .q   (rd_gray_lane)
  );

  assign rd_ptr_lane[3] = rd_gray_lane[3];
  assign rd_ptr_lane[2] = rd_ptr_lane[3] ^ rd_gray_lane[2];
  assign rd_ptr_lane[1] = rd_ptr_lane[2] ^ rd_gray_lane[1];
  assign rd_ptr_lane[0] = rd_ptr_lane[1] ^ rd_gray_lane[0];
  assign wr_fill        = wr_ptr - rd_ptr_lane;

  // The synchronized read pointer lags by at most 3 reads, so a fill of 11
  // or more seen here means the writer has reached an unread entry.
  always_ff @(posedge lane_clk) begin
    if (!wr_run) begin
      overrun_lane <= 1'b0;
    end else if (wr_fill >= 4'd11) begin
      overrun_lane <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic       wr_run_core;
  logic       rd_run;
  logic       reading;
  logic       start;
  logic       rd_en;
  logic [3:0] wr_gray_core;
  logic [3:0] wr_ptr_core;
  logic [3:0] fill;
  logic [3:0] rd_ptr;

  orr_sync2 #(.WIDTH(1)) u_sync_wr_run (
    .clk (core_clk),
    .d   (wr_run),
    .q   (wr_run_core)
  );

  orr_sync2 #(.WIDTH(4)) u_sync_wr_gray (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign wr_ptr_core[3] = wr_gray_core[3];
  assign wr_ptr_core[2] = wr_ptr_core[3] ^ wr_gray_core[2];
  assign wr_ptr_core[1] = wr_ptr_core[2] ^ wr_gray_core[1];
  assign wr_ptr_core[0] = wr_ptr_core[1] ^ wr_gray_core[0];

  // The synchronized run state is used without a further register, so that
  // a stopped writer ends the reads before they pass the 3 to 6 words held.
  assign rd_run = core_rst_n & wr_run_core;
  assign fill   = wr_ptr_core - rd_ptr;
  // A phase step can make the synchronized pointer skip from 1 to 3
  assign start  = fill >= 4'd2;
  assign rd_en  = rd_run & (reading | start);

  always_ff @(posedge core_clk) begin
    if (!rd_run) begin
      reading <= 1'b0;
      rd_ptr  <= '0;
    end else if (rd_en) begin
      reading <= 1'b1;
      rd_ptr  <= rd_ptr + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_en;
    end
  end

  // Read pointer, Gray coded, for the write side
  logic [3:0] rd_ptr_next;

  assign rd_ptr_next = !rd_run ? 4'd0 : rd_en ? rd_ptr + 4'd1 : rd_ptr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // The synchronized write pointer lags by at most 3 writes, so a fill of
  // -3 or less seen here means the reader has passed the last written entry.
  always_ff @(posedge core_clk) begin
    if (!rd_run) begin
      underrun <= 1'b0;
    end else if (reading && fill >= 4'd13) begin
      underrun <= 1'b1;
    end
  end

  orr_sync2 #(.WIDTH(1)) u_sync_overrun (
    .clk (core_clk),
    .d   (overrun_lane),
    .q   (overrun)
  );

  // Read data crosses from lane-domain entries that the pointers hold stable
  always_ff @(posedge core_clk) begin
    if (rd_en) begin
      rd_word <= mem[rd_ptr[2:0]];
    end
  end

  assign wr_running = wr_run_core;

endmodule
