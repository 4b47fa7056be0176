// ============================================================================
// top_ahb_tb.sv    Unit testbench of the AHB slave and handshake
// ============================================================================

`timescale 1ns / 1ps

// Counters in clocked processes and reset drives on clock edges from
// initial blocks are deliberate here
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module top_ahb_tb;

  localparam int LANES = 8;

  logic         hclk;
  logic         core_clk;
  logic         hresetn;
  logic         core_rst_n;
  logic         test_mode;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         snap_en;
  logic         rollback_en;
  logic [6:0]   status_count;
  logic [5:0]   status_next;
  logic [15:0]  event_count;
  logic [15:0]  align_count;
  logic         status_aligned;
  logic         status_busy;
  logic [7:0]   align_sel;
  logic [2:0]   align_data;
  logic [7:0]   reg_sel;
  logic         reg_wr;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [255:0] reg_rdata;

  // Asynchronous clocks, 400 MHz and 1.1 GHz
  initial begin
    hclk = 1'b0;
    #(real'($urandom() % 2500) / 1000.0);
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    core_clk = 1'b0;
    forever #0.4545 core_clk = ~core_clk;
  end

  top_ahb u_dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (3'd0),
    .hprot          (4'd3),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .snap_en        (snap_en),
    .rollback_en    (rollback_en),
    .status_aligned (status_aligned),
    .status_busy    (status_busy),
    .status_count   (status_count),
    .status_next    (status_next),
    .event_count    (event_count),
    .align_count    (align_count),
    .align_sel      (align_sel),
    .align_data     (align_data),
    .reg_sel        (reg_sel),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  int errors;

  initial begin
    #2000000;
    $fatal(1, "simulation watchdog");
  end

  // ==========================================================================
  // Lane register slices
  // ==========================================================================

  logic [31:0] lane_reg [LANES][64];
  logic [7:0]  lane_sel_in;
  logic        lane_wr_in;
  logic [5:0]  lane_addr_in;
  logic [31:0] lane_wdata_in;
  int          lane_accesses;

  function automatic logic [31:0] lane_reset_value(int lane, int index);
    return 32'hA500_0000 | (lane << 8) | index;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_sel_in <= 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        reg_rdata[32*lane +: 32] <= 32'd0;
        for (int index = 0; index < 64; index++) begin
          lane_reg[lane][index] <= lane_reset_value(lane, index);
        end
      end
    end else begin
      lane_sel_in   <= reg_sel;
      lane_wr_in    <= reg_wr;
      lane_addr_in  <= reg_addr;
      lane_wdata_in <= reg_wdata;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sel_in[lane] && lane_wr_in) begin
          lane_reg[lane][lane_addr_in] <= lane_wdata_in;
        end
        if (lane_sel_in[lane] && !lane_wr_in) begin
          reg_rdata[32*lane +: 32] <= lane_reg[lane][lane_addr_in];
        end
      end
    end
  end

  // ==========================================================================
  // DESKEW writes of the alignment unit
  // ==========================================================================

  bit          align_noise;
  bit          align_hold;
  logic [7:0]  align_sel_last;
  logic [2:0]  align_data_last;

  always @(posedge core_clk) begin
    align_sel_last  <= align_sel;
    align_data_last <= align_data;
    if (align_noise && core_rst_n && ($urandom() % 6 == 0)) begin
      align_sel  <= ($urandom() % 4 == 0) ? 8'hFF : 8'd1 << ($urandom() % 8);
      align_data <= 3'($urandom());
    end else if (align_hold && core_rst_n) begin
      align_sel  <= 8'h80;
      align_data <= 3'($urandom());
    end else begin
      align_sel  <= 8'd0;
      align_data <= 3'd0;
    end
  end

  // The bus must carry a DESKEW write in the cycle after each request, and
  // an AHB access selects exactly one lane
  always @(posedge core_clk) begin
    #0.1;
    if (core_rst_n && align_sel_last != 8'd0) begin
      if (reg_sel != align_sel_last || !reg_wr || reg_addr != 6'd1 || reg_wdata != {29'd0, align_data_last}) begin
        $error("DESKEW write lost or changed: sel %h wr %b addr %0d", reg_sel, reg_wr, reg_addr);
        errors++;
      end
    end else if (reg_sel != 8'd0) begin
      if ($countones(reg_sel) != 1) begin
        $error("AHB lane access selects %h", reg_sel);
        errors++;
      end
      lane_accesses++;
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  task automatic next_cycle();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 32'd0;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // One transfer from the current cycle. Checks the two-cycle ERROR form.
  task automatic access(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit first_error;
    int guard;

    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    guard  = 0;
    while (!hreadyout) begin
      next_cycle();
    end
    next_cycle();
    bus_idle();
    hwdata      = write ? wdata : 32'hDEAD_BEEF;
    first_error = 1'b0;
    while (!hreadyout) begin
      if (first_error) begin
        $error("addr %h: ERROR response longer than two cycles", addr);
        errors++;
      end
      first_error = hresp;
      next_cycle();
      guard++;
      if (guard > 400) begin
        $error("addr %h: transfer does not end", addr);
        errors++;
        break;
      end
    end
    error = hresp;
    rdata = hrdata;
    if (error != first_error) begin
      $error("addr %h: ERROR response not in two cycles", addr);
      errors++;
    end
    next_cycle();
  endtask

  task automatic expect_read(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    bit          error;
    access(addr, 1'b0, 32'd0, 3'd2, rdata, error);
    if (error || rdata !== expected) begin
      $error("%s: read %h gave %h error %b, expected %h", what, addr, rdata, error, expected);
      errors++;
    end
  endtask

  task automatic expect_write(logic [31:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          error;
    access(addr, 1'b1, data, 3'd2, rdata, error);
    if (error) begin
      $error("%s: write %h got ERROR", what, addr);
      errors++;
    end
  endtask

  task automatic expect_error(logic [31:0] addr, bit write, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit          error;
    int          earlier;
    earlier = lane_accesses;
    access(addr, write, 32'h1234_5678, size, rdata, error);
    if (!error) begin
      $error("%s: access %h size %0d answered OKAY", what, addr, size);
      errors++;
    end
    if (lane_accesses != earlier) begin
      $error("%s: refused access %h reached a lane", what, addr);
      errors++;
    end
  endtask

  function automatic logic [31:0] lane_address(int lane, int index);
    return 32'h1000 + 32'h100 * lane + 4 * index;
  endfunction

  // Reads until the core domain answers, returns the number of ERRORs first
  task automatic read_until_okay(logic [31:0] addr, output logic [31:0] rdata, output int refused);
    bit error;
    refused = 0;
    do begin
      access(addr, 1'b0, 32'd0, 3'd2, rdata, error);
      if (error) begin
        refused++;
      end
    end while (error && refused < 50);
    if (error) begin
      $error("core domain still refuses %h", addr);
      errors++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_reset_done;

  task automatic core_reset_after(int delay, int length);
    core_reset_done = 1'b0;
    fork
      begin
        repeat (delay) @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (length) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        core_reset_done = 1'b1;
      end
    join_none
  endtask

  task automatic reset_all();
    bus_idle();
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    #3.3;
    hresetn = 1'b1;
    repeat (4) next_cycle();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] shadow [LANES][64];

  initial begin
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] earlier;
    bit          error;
    int          lane;
    int          index;
    int          refused;
    int          count;
    int          refusals;
    int          completed;

    errors         = 0;
    lane_accesses  = 0;
    align_noise    = 1'b0;
    align_hold     = 1'b0;
    align_sel      = 8'd0;
    align_data     = 3'd0;
    test_mode      = 1'b0;
    hwdata         = 32'd0;
    status_aligned = 1'b1;
    status_busy    = 1'b0;
    status_count   = 7'd37;
    status_next    = 6'd45;
    event_count    = 16'hBEEF;
    align_count    = 16'h0102;
    reset_all();

    // ------------------------------------------------------------------------
    // Top registers
    // ------------------------------------------------------------------------

    expect_read(32'h0000, 32'h4F52_5201, "ID");
    expect_read(32'h0004, 32'h0000_0003, "CTRL reset");
    expect_read(32'h0008, 32'h0000_0000, "SCRATCH reset");
    expect_read(32'h000C, 32'h0000_0000, "reserved");
    if (!snap_en || !rollback_en) begin
      $error("CTRL reset value not in the core domain");
      errors++;
    end
    expect_write(32'h0008, 32'hCAFE_F00D, "SCRATCH");
    expect_read(32'h0008, 32'hCAFE_F00D, "SCRATCH");
    expect_write(32'h0000, 32'h0, "ID write");
    expect_read(32'h0000, 32'h4F52_5201, "ID after write");
    expect_write(32'h0004, 32'h0000_0002, "CTRL");
    repeat (4) next_cycle();
    if (snap_en || !rollback_en) begin
      $error("CTRL 2 not in the core domain: snap_en %b rollback_en %b", snap_en, rollback_en);
      errors++;
    end
    expect_write(32'h0004, 32'hFFFF_FFFD, "CTRL");
    expect_read(32'h0004, 32'h0000_0001, "CTRL");
    repeat (4) next_cycle();
    if (!snap_en || rollback_en) begin
      $error("CTRL 1 not in the core domain");
      errors++;
    end

    // Write then read in the next address phase: the read sees the new value
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 32'h0008;
    hwrite = 1'b1;
    next_cycle();
    hwdata = 32'h5A5A_0001;
    hwrite = 1'b0;
    next_cycle();
    bus_idle();
    if (hrdata !== 32'h5A5A_0001 || hresp || !hreadyout) begin
      $error("back-to-back SCRATCH read gave %h", hrdata);
      errors++;
    end
    next_cycle();

    // ------------------------------------------------------------------------
    // Refused accesses
    // ------------------------------------------------------------------------

    expect_error(32'h0000, 1'b0, 3'd0, "byte");
    expect_error(32'h0004, 1'b1, 3'd1, "halfword");
    expect_error(32'h1004, 1'b0, 3'd0, "lane byte");
    expect_error(32'h0002, 1'b0, 3'd2, "misaligned");
    expect_error(32'h1001, 1'b1, 3'd2, "lane misaligned");
    expect_error(32'h0010, 1'b0, 3'd2, "gap");
    expect_error(32'h00FC, 1'b1, 3'd2, "gap");
    expect_error(32'h0110, 1'b0, 3'd2, "after FRZ_MASK");
    expect_error(32'h0200, 1'b0, 3'd2, "gap");
    expect_error(32'h0FFC, 1'b1, 3'd2, "below lanes");
    expect_error(32'h1800, 1'b0, 3'd2, "above lanes");
    expect_error(32'h0001_1000, 1'b0, 3'd2, "alias");
    expect_error(32'h8000_0000, 1'b1, 3'd2, "high");
    expect_read(32'h0008, 32'h5A5A_0001, "SCRATCH after errors");

    // IDLE transfers with hsel change nothing
    hsel   = 1'b1;
    htrans = 2'b00;
    haddr  = 32'h0008;
    hwrite = 1'b1;
    next_cycle();
    hwdata = 32'h0;
    if (!hreadyout || hresp) begin
      $error("IDLE transfer answered");
      errors++;
    end
    bus_idle();
    next_cycle();
    expect_read(32'h0008, 32'h5A5A_0001, "SCRATCH after IDLE");

    // ------------------------------------------------------------------------
    // Core domain registers with DESKEW writes competing for the lane bus
    // ------------------------------------------------------------------------

    expect_read(32'h0100, {10'd0, 6'd45, 1'b0, 7'd37, 6'd0, 1'b0, 1'b1}, "STATUS");
    expect_read(32'h0104, 32'h0000_BEEF, "EVENTS");
    expect_read(32'h0108, 32'h0000_0102, "ALIGNS");
    expect_write(32'h0100, 32'hFFFF_FFFF, "STATUS write");
    status_busy = 1'b1;
    expect_read(32'h0100, {10'd0, 6'd45, 1'b0, 7'd37, 6'd0, 1'b1, 1'b1}, "STATUS busy");

    for (lane = 0; lane < LANES; lane++) begin
      for (index = 0; index < 64; index++) begin
        shadow[lane][index] = lane_reset_value(lane, index);
      end
    end
    align_noise = 1'b1;
    count = lane_accesses;
    for (int i = 0; i < 300; i++) begin
      lane  = $urandom() % LANES;
      index = $urandom() % 64;
      if (index == 1) begin
        index = 2;
      end
      if ($urandom() % 2 == 0) begin
        data = $urandom();
        expect_write(lane_address(lane, index), data, "lane write");
        shadow[lane][index] = data;
      end else begin
        expect_read(lane_address(lane, index), shadow[lane][index], "lane read");
      end
    end
    if (lane_accesses - count != 300) begin
      $error("%0d lane bus accesses for 300 transfers", lane_accesses - count);
      errors++;
    end
    align_noise = 1'b0;
    $display("basic, refused and lane accesses done, errors %0d", errors);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Core reset alone while idle: refused during and right after it, the
    // hclk registers stay reachable
    core_reset_after(2, 40);
    repeat (3) next_cycle();
    expect_error(lane_address(2, 7), 1'b0, 3'd2, "during core reset");
    expect_read(32'h0008, 32'h5A5A_0001, "SCRATCH during core reset");
    wait (core_reset_done);
    core_reset_after(2, 16);
    @(posedge core_rst_n);
    next_cycle();
    expect_error(lane_address(2, 7), 1'b0, 3'd2, "first cycle after core reset");
    read_until_okay(lane_address(2, 7), rdata, refused);
    if (rdata !== lane_reset_value(2, 7) || refused > 3) begin
      $error("after core reset: %h after %0d refusals", rdata, refused);
      errors++;
    end

    // Core reset of minimum length in each cycle of a transfer
    refusals = 0;
    for (int delay = 0; delay < 36; delay++) begin
      for (int write = 0; write < 2; write++) begin
        lane   = delay % LANES;
        earlier = lane_reset_value(lane, 9);
        data   = $urandom();
        core_reset_after(delay, 16);
        access(lane_address(lane, 9), write[0], data, 3'd2, rdata, error);
        refusals += error;
        if (!error && !write[0] && rdata !== earlier) begin
          $error("core reset at %0d: OKAY read gave %h", delay, rdata);
          errors++;
        end
        wait (core_reset_done);
        read_until_okay(lane_address(lane, 9), rdata, refused);
        if (rdata !== earlier) begin
          $error("core reset at %0d: register holds %h after the reset", delay, rdata);
          errors++;
        end
      end
    end
    $display("core reset cases done, %0d of 72 transfers refused, errors %0d", refusals, errors);

    // ------------------------------------------------------------------------
    // AHB reset
    // ------------------------------------------------------------------------

    // AHB reset of minimum length in each cycle of a lane write. The write
    // either completes in the core domain or never starts.
    completed = 0;
    refusals  = 0;
    for (int delay = 0; delay < 14; delay++) begin
      lane   = delay % 7;
      earlier = $urandom();
      expect_write(lane_address(lane, 20), earlier, "setup");
      expect_write(32'h0008, 32'h1111_2222, "setup");
      expect_write(32'h0004, 32'h0, "setup");
      data   = earlier ^ 32'hFFFF_0000;
      count  = lane_accesses;
      // Odd cases keep the lane bus busy, so the write is still waiting
      // in the core domain when the AHB reset ends
      if (delay % 2 == 1) begin
        fork
          begin
            align_hold = 1'b1;
            repeat (40) next_cycle();
            align_hold = 1'b0;
          end
        join_none
      end
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = lane_address(lane, 20);
      hwrite = 1'b1;
      next_cycle();
      bus_idle();
      hwdata = data;
      repeat (delay) next_cycle();
      hresetn = 1'b0;
      repeat (4) next_cycle();
      hresetn = 1'b1;
      // First cycle after the reset
      read_until_okay(lane_address(lane, 20), rdata, refused);
      if (rdata !== earlier && rdata !== data) begin
        $error("AHB reset at %0d: register holds %h", delay, rdata);
        errors++;
      end
      // From the second data-phase cycle on the write must complete
      if (delay >= 1 && rdata !== data) begin
        $error("AHB reset at %0d: write in progress dropped", delay);
        errors++;
      end
      completed += (rdata === data);
      refusals  += refused;
      if (lane_accesses - count != ((rdata === data) ? 2 : 1)) begin
        $error("AHB reset at %0d: %0d lane accesses", delay, lane_accesses - count);
        errors++;
      end
      expect_read(32'h0008, 32'h0, "SCRATCH after AHB reset");
      expect_read(32'h0004, 32'h3, "CTRL after AHB reset");
      repeat (4) next_cycle();
      if (!snap_en || !rollback_en) begin
        $error("CTRL reset value not in the core domain after AHB reset");
        errors++;
      end
    end

    // Access in the first cycle after the AHB reset, handshake idle
    hresetn = 1'b0;
    repeat (4) next_cycle();
    hresetn = 1'b1;
    expect_read(lane_address(5, 30), lane_reset_value(5, 30), "first cycle after AHB reset");
    hresetn = 1'b0;
    repeat (4) next_cycle();
    hresetn = 1'b1;
    expect_write(32'h0008, 32'h600D_CAFE, "first cycle after AHB reset");
    expect_read(32'h0008, 32'h600D_CAFE, "SCRATCH after AHB reset");
    $display("AHB reset cases done, %0d of 14 writes completed, %0d refusals, errors %0d", completed, refusals, errors);

    // ------------------------------------------------------------------------
    // Both resets together
    // ------------------------------------------------------------------------

    for (int delay = 0; delay < 12; delay++) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = lane_address(1, 40);
      hwrite = 1'b0;
      next_cycle();
      bus_idle();
      repeat (delay) next_cycle();
      hresetn = 1'b0;
      core_reset_after(0, 16);
      repeat (4) next_cycle();
      hresetn = 1'b1;
      wait (core_reset_done);
      next_cycle();
      read_until_okay(lane_address(1, 40), rdata, refused);
      if (rdata !== lane_reset_value(1, 40)) begin
        $error("both resets at %0d: read %h", delay, rdata);
        errors++;
      end
    end
    $display("combined reset cases done, errors %0d", errors);

    if (errors == 0) begin
      $display("PASS top_ahb_tb");
    end else begin
      $display("FAIL top_ahb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on INITIALDLY */
/* verilator lint_on BLKSEQ */
