// ============================================================================
// lane_smoke_tb.sv    Lane data path smoke testbench
// ============================================================================

`timescale 1ps / 1fs

module lane_smoke_tb;

  localparam real CORE_PERIOD = 909.0;
  localparam real LANE_PERIOD = 909.0;
  localparam int  MARKER_MOD  = 64;
  localparam int  MARKER_POS  = 5;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic lane_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  real  lane_drift = 0.0;
  real  drift_step = 0.5;
  real  lane_pause = 0.0;
  int   seed       = 1;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The lane phase moves by up to one period against core_clk and back, so
  // the frequencies agree on average as they do on the chip.
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    lane_pause   = real'(next_random() % 909);
    $display("seed %0d, lane clock starts at %0.1f ps", seed, lane_pause);
    #(lane_pause);
    lane_pause = 0.0;
    forever begin
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2.0);
      lane_clk = 1'b0;
      lane_drift = lane_drift + drift_step;
      if (lane_drift >= LANE_PERIOD || lane_drift <= 0.0) begin
        drift_step = -drift_step;
      end
      #(LANE_PERIOD / 2.0 + drift_step + lane_pause);
      lane_pause = 0.0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        lane_rst_n  = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic [23:0] lane_data   = '0;
  logic        lane_marker = 1'b0;
  logic [15:0] trim_code;
  logic [23:0] smp_data;
  logic [1:0]  smp_clip;
  logic        smp_marker;
  logic        smp_valid;
  logic        frz_req;
  logic [31:0] snap_wdata;
  logic        reg_sel     = 1'b0;
  logic        reg_wr      = 1'b0;
  logic [5:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic [31:0] reg_rdata;
  logic [1:0]  scan_out;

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
    .frz_hold    (1'b0),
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
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Lane stimulus
  // ==========================================================================

  // Sub-ADC 2k+1 carries the word index and keeps unit gain, so every output
  // word names the input word it came from.
  function automatic logic signed [11:0] sample0(input logic [11:0] index);
    return 12'(index * 12'd1237 + 12'd55);
  endfunction

  int unsigned word_index = 0;

  always @(negedge lane_clk) begin
    word_index  <= word_index + 1;
    lane_data   <= {word_index[11:0], sample0(word_index[11:0])};
    lane_marker <= (word_index % MARKER_MOD) == MARKER_POS;
  end

  // ==========================================================================
  // Reference correction
  // ==========================================================================

  int gain0_model   = 16384;
  int offset0_model = 0;
  int clip_hi_model = 2047;
  int clip_lo_model = -2048;

  function automatic int corrected(input int raw, output logic clip);
    longint product;
    int     value;
    logic   high;
    high    = raw == 2047 || raw >= clip_hi_model;
    clip    = high || raw == -2048 || raw <= clip_lo_model;
    product = (longint'(raw) - longint'(offset0_model)) * longint'(gain0_model) + 64'sd8192;
    value   = int'(product >>> 14);
    if (value > 2047) begin
      value = 2047;
    end
    if (value < -2048) begin
      value = -2048;
    end
    if (clip) begin
      value = high ? 2047 : -2048;
    end
    return value;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int   errors        = 0;
  int   valid_words   = 0;
  int   checked_words = 0;
  int   settle        = 0;
  int   jump          = 0;
  int   frz_count     = 0;
  int   fill_min      = 99;
  int   fill_max      = -1;
  logic prev_valid    = 1'b0;
  logic fell          = 1'b0;
  logic [11:0] prev_index;
  logic [2:0]  frz_history;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // No output is unknown once the first core reset has taken effect
  int reset_cycles = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n && reset_cycles < 3) begin
      reset_cycles = reset_cycles + 1;
    end
    if (reset_cycles >= 3 && $isunknown({smp_data, smp_clip, smp_marker, smp_valid, frz_req,
                                         reg_rdata, trim_code, snap_wdata, scan_out})) begin
      fail("unknown value on an output after reset");
    end
  end

  always @(negedge core_clk) begin
    logic [11:0]        index;
    logic signed [11:0] out0;
    logic signed [11:0] out1;
    logic               clip0;
    int                 expect0;

    // Freeze request leads the outputs by three cycles
    if (!core_rst_n) begin
      frz_count = 0;
    end else begin
      if (frz_count >= 3 && frz_history[2] != ((|smp_clip) | ~smp_valid)) begin
        fail("frz_req does not match the outputs three cycles later");
      end
      frz_count = frz_count + 1;
    end
    frz_history = {frz_history[1:0], frz_req};

    if (settle > 0) begin
      settle = settle - 1;
    end

    if (!smp_valid) begin
      if (smp_data != '0 || smp_clip != '0 || smp_marker) begin
        fail("outputs not zero while invalid");
      end
      if (prev_valid) begin
        fell = 1'b1;
      end
      prev_valid = 1'b0;
    end else begin
      index = smp_data[23:12];
      out0  = smp_data[11:0];
      out1  = smp_data[23:12];
      valid_words = valid_words + 1;

      // Word order across the buffer and deskew
      if (prev_valid) begin
        if (jump != 0 && index == 12'(prev_index + 12'd1 + 12'(jump))) begin
          jump = 0;
        end else if (index != 12'(prev_index + 12'd1)) begin
          fail($sformatf("word %0d follows %0d (deskew step %0d)", index, prev_index, jump));
        end
      end

      if (smp_marker != ((int'(index) % MARKER_MOD) == MARKER_POS)) begin
        fail($sformatf("marker %0b on word %0d", smp_marker, index));
      end
      if (smp_clip[1] != (out1 == 12'sh7FF || out1 == 12'sh800)) begin
        fail($sformatf("clip flag of sub-ADC 1 is %0b on %0d", smp_clip[1], out1));
      end

      // Corrected sub-ADC 2k sample
      if (settle == 0) begin
        expect0 = corrected(int'(sample0(index)), clip0);
        if (int'(out0) != expect0 || smp_clip[0] != clip0) begin
          fail($sformatf("word %0d raw %0d gives %0d clip %0b, expected %0d clip %0b",
                         index, sample0(index), out0, smp_clip[0], expect0, clip0));
        end
        checked_words = checked_words + 1;
      end

      prev_valid = 1'b1;
      prev_index = index;
    end
  end

  // Buffer fill at every read edge, counted from both pointers
  int first_fill_min = 99;
  int first_fill_max = -1;

  always @(posedge core_clk) begin
    int fill;
    if (dut.u_ebuf.rd_en) begin
      fill = int'(4'(dut.u_ebuf.wr_ptr - dut.u_ebuf.rd_ptr));
      if (!dut.u_ebuf.reading) begin
        first_fill_min = fill < first_fill_min ? fill : first_fill_min;
        first_fill_max = fill > first_fill_max ? fill : first_fill_max;
      end
      if (dut.u_ebuf.wr_run) begin
        fill_min = fill < fill_min ? fill : fill_min;
        fill_max = fill > fill_max ? fill : fill_max;
        if (fill < 3 || fill > 6) begin
          fail($sformatf("buffer fill %0d at a read", fill));
        end
      end
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    @(negedge core_clk);
    reg_sel   = 1'b1;
    reg_wr    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge core_clk);
    reg_sel   = 1'b0;
    reg_wr    = 1'b0;
  endtask

  // Read data is loaded at the second edge after the pin cycle
  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    @(negedge core_clk);
    reg_sel  = 1'b1;
    reg_wr   = 1'b0;
    reg_addr = address;
    @(negedge core_clk);
    reg_sel  = 1'b0;
    @(negedge core_clk);
    data = reg_rdata;
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %0d reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic program_correction();
    settle = 1000;
    reg_write(6'd4, 32'h0000_4123);
    reg_write(6'd5, 32'h0000_0FF9);
    reg_write(6'd6, 32'h0000_07C6);
    reg_write(6'd7, 32'h0000_0835);
    gain0_model   = 16675;
    offset0_model = -7;
    clip_hi_model = 1990;
    clip_lo_model = -1995;
    settle        = 12;
  endtask

  task automatic reset_models();
    gain0_model   = 16384;
    offset0_model = 0;
    clip_hi_model = 2047;
    clip_lo_model = -2048;
    settle        = 12;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic lane_reset();
    @(negedge lane_clk);
    lane_rst_n = 1'b0;
    lane_pause = real'(next_random() % 909);
    repeat (8) @(negedge lane_clk);
    lane_rst_n = 1'b1;
  endtask

  // A write is placed at the pins in the first cycle after the reset
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_models();
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_sel    = 1'b1;
    reg_wr     = 1'b1;
    reg_addr   = 6'd3;
    reg_wdata  = 32'h0001_2345;
    @(negedge core_clk);
    reg_sel    = 1'b0;
    reg_wr     = 1'b0;
  endtask

  task automatic wait_invalid(input string step);
    int cycles;
    cycles = 0;
    while (smp_valid && cycles < 50) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (smp_valid) begin
      fail($sformatf("smp_valid still high after %s", step));
    end
  endtask

  task automatic wait_valid(input string step);
    int cycles;
    cycles = 0;
    while (!smp_valid && cycles < 200) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (!smp_valid) begin
      fail($sformatf("no valid output after %s", step));
    end
  endtask

  task automatic expect_drop(input string step);
    if (!fell) begin
      fail($sformatf("smp_valid did not fall after %s", step));
    end
    fell = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] state_high;
    logic [31:0] data;


    // Both resets from power-up
    fork
      begin
        repeat (10) @(negedge lane_clk);
        lane_rst_n = 1'b1;
      end
      begin
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_valid("power-up");

    // Gain above unity with the thresholds at full scale saturates unflagged
    settle = 1000;
    reg_write(6'd4, 32'h0000_4800);
    reg_write(6'd5, 32'h0000_0010);
    gain0_model   = 18432;
    offset0_model = 16;
    settle        = 12;
    repeat (600) @(negedge core_clk);

    program_correction();
    repeat (1500) @(negedge core_clk);

    // Deskew steps
    reg_write(6'd1, 32'd3);
    jump = -3;
    repeat (40) @(negedge core_clk);
    reg_write(6'd1, 32'd7);
    jump = -4;
    repeat (40) @(negedge core_clk);
    reg_write(6'd1, 32'd1);
    jump = 6;
    repeat (40) @(negedge core_clk);
    if (jump != 0) begin
      fail("deskew step not seen");
    end
    reg_expect(6'd1, 32'd1);

    // Register map
    reg_expect(6'd4, 32'h0000_4123);
    reg_expect(6'd5, 32'h0000_0FF9);
    reg_expect(6'd3, 32'h0000_0400);
    reg_expect(6'd8, 32'h0000_4000);
    reg_expect(6'd11, 32'h0000_0800);
    reg_expect(6'd2, 32'h0000_0003);
    reg_write(6'd2, 32'h0000_0000);
    reg_write(6'd40, 32'hFFFF_FFFF);
    reg_expect(6'd40, 32'h0000_0000);
    reg_write(6'd0, 32'hFFFF_FFFF);
    reg_expect(6'd0, 32'h0000_0001);
    reg_write(6'd0, 32'h0000_0000);

    // Write timing at the register
    @(negedge core_clk);
    reg_sel   = 1'b1;
    reg_wr    = 1'b1;
    reg_addr  = 6'd3;
    reg_wdata = 32'h0000_0500;
    @(negedge core_clk);
    reg_sel   = 1'b0;
    reg_wr    = 1'b0;
    if (dut.u_regs.trim_th != 20'h00400) begin
      fail("TRIM_TH written one cycle early");
    end
    @(negedge core_clk);
    if (dut.u_regs.trim_th != 20'h00500) begin
      fail("TRIM_TH not written two cycles after the pin cycle");
    end

    // Trim writes and trim_code
    reg_write(6'd16, 32'h0000_00A5);
    reg_write(6'd17, 32'h0000_003C);
    repeat (4) @(negedge core_clk);
    reg_expect(6'd16, 32'h0000_00A5);
    reg_expect(6'd17, 32'h0000_003C);
    if (trim_code != 16'h3CA5) begin
      fail($sformatf("trim_code %h", trim_code));
    end

    // Estimate read as LO then HI
    @(negedge core_clk);
    reg_sel  = 1'b1;
    reg_wr   = 1'b0;
    reg_addr = 6'd12;
    @(negedge core_clk);
    reg_sel    = 1'b0;
    state_high = dut.state0[63:32];
    @(negedge core_clk);
    low_word = reg_rdata;
    repeat (20) @(negedge core_clk);
    reg_read(6'd13, high_word);
    if (high_word != state_high) begin
      fail($sformatf("EST0_HI %h, state was %h at the EST0_LO read", high_word, state_high));
    end
    $display("EST0 read %h_%h", high_word, low_word);

    // Restarts at new lane phases
    for (int restart = 0; restart < 10; restart++) begin
      case (restart % 3)
        0: begin
          lane_reset();
        end
        1: begin
          core_reset();
        end
        default: begin
          fork
            lane_reset();
            core_reset();
          join
        end
      endcase

      if (restart % 3 != 0) begin
        reg_expect(6'd3, 32'h0001_2345);
      end

      wait_invalid($sformatf("restart %0d", restart));
      wait_valid($sformatf("restart %0d", restart));
      expect_drop($sformatf("restart %0d", restart));
      if (restart % 3 != 0) begin
        program_correction();
      end
      repeat (600) @(negedge core_clk);
      if (!smp_valid || fell) begin
        fail($sformatf("stream lost after restart %0d", restart));
      end
    end

    $display("valid words %0d, checked %0d, fill at reads %0d to %0d, at first reads %0d to %0d",
             valid_words, checked_words, fill_min, fill_max, first_fill_min, first_fill_max);
    if (errors == 0 && checked_words > 5000) begin
      $display("PASS lane_smoke_tb");
    end else begin
      $display("FAIL lane_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
