// ============================================================================
// lane_estim_tb.sv    Unit testbench of the lane estimators
// ============================================================================

module lane_estim_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Stream cycle m is in the deskew output register at edge START + m. The
  // state is compared LATENCY edges later, when the design shows cycle m.
  localparam int STREAM      = 60000;
  localparam int START       = 8;
  localparam int LATENCY     = 15;
  localparam int RESET_EDGES = 4;
  localparam int EDGES       = START + STREAM + 64;
  localparam int SEGMENT     = 1500;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] smp_data = '0;
  logic        frz_hold_q = 1'b1;
  logic [23:0] nbr_q = '0;
  logic        snap_take_q = 1'b0;
  logic        snap_load_q = 1'b0;
  logic [31:0] snap_rdata_q = '0;
  logic [31:0] snap_wdata;
  logic        auto_trim = 1'b0;
  logic [19:0] trim_th = '0;
  logic        trim_wr0 = 1'b0;
  logic        trim_wr1 = 1'b0;
  logic [7:0]  trim_wdata = '0;
  logic [63:0] state0;
  logic [63:0] state1;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  lane_estim dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .smp_data     (smp_data),
    .frz_hold_q   (frz_hold_q),
    .nbr_q        (nbr_q),
    .snap_take_q  (snap_take_q),
    .snap_load_q  (snap_load_q),
    .snap_rdata_q (snap_rdata_q),
    .snap_wdata   (snap_wdata),
    .auto_trim    (auto_trim),
    .trim_th      (trim_th),
    .trim_wr0     (trim_wr0),
    .trim_wr1     (trim_wr1),
    .trim_wdata   (trim_wdata),
    .state0       (state0),
    .state1       (state1)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned seed = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Per stream cycle: own samples, neighbours, freeze and strobes
  int          sample0     [STREAM];
  int          sample1     [STREAM];
  int          earlier0    [STREAM];
  int          later1      [STREAM];
  bit          freeze      [STREAM];
  bit          take        [STREAM];
  bit          load        [STREAM];
  bit          block_last  [STREAM];
  logic [127:0] restore_word [STREAM];

  // Per edge: register controls as driven after the edge
  bit          write0_at   [EDGES];
  bit          write1_at   [EDGES];
  logic [7:0]  wdata_at    [EDGES];
  bit          auto_at     [EDGES];
  logic [19:0] threshold_at[EDGES];

  logic [31:0] beat_expected [EDGES + 8];

  function automatic bit freeze_of(int m);
    if (m < 0 || m >= STREAM) return 1'b1;
    return freeze[m];
  endfunction

  function automatic bit enabled(int m);
    return !(freeze_of(m - 1) | freeze_of(m) | freeze_of(m + 1));
  endfunction

  // Marks the stream cycles that end a block of 256 enabled cycles
  function automatic void find_block_ends();
    int count;
    count = 0;
    for (int m = 0; m < STREAM; m++) begin
      block_last[m] = 1'b0;
      if (load[m]) count = 0;
      if (enabled(m)) begin
        count++;
        if (count == 256) begin
          block_last[m] = 1'b1;
          count = 0;
        end
      end
    end
  endfunction

  function automatic int next_block_end(int from);
    for (int m = from; m < STREAM; m++) begin
      if (block_last[m]) return m;
    end
    return -1;
  endfunction

  function automatic logic [7:0] random_trim();
    case (random_range(0, 5))
      0:       return 8'd127;
      1:       return 8'h80;
      2:       return 8'd126;
      3:       return 8'h81;
      default: return 8'(random32());
    endcase
  endfunction

  function automatic logic [63:0] random_state();
    logic [63:0] value;
    value = {random32(), random32()};
    case (random_range(0, 3))
      0: value[55:0] = {20'h7FFFF, 20'hFFFFF, 16'h7FFF};
      1: value[55:0] = {20'h80000, 20'h00000, 16'h8000};
      default: ;
    endcase
    return value;
  endfunction

  function automatic void make_samples();
    int mode;
    int x0;
    int x1;
    int p;
    int q;
    for (int m = 0; m < STREAM; m++) begin
      if (m % SEGMENT == 0) mode = random_range(0, 6);
      case (mode)
        1: begin
          x0 = random_range(-2048, 2047);
          x1 = saturate12(x0 + random_range(-64, 63));
          q  = saturate12(x1 + random_range(-64, 63));
          p  = random_range(-2048, 2047);
        end
        2: begin
          x0 = random_range(-2048, 2047);
          p  = saturate12(x0 + random_range(-64, 63));
          x1 = random_range(-2048, 2047);
          q  = random_range(-2048, 2047);
        end
        3: begin
          x0 = -2048;
          p  = 2047;
          x1 = -2048;
          q  = 2047;
        end
        4: begin
          x0 = 2047;
          p  = 2047;
          x1 = -2048;
          q  = -2048;
        end
        5: begin
          x0 = 100 + random_range(-8, 8);
          x1 = -37 + random_range(-8, 8);
          p  = random_range(-300, 300);
          q  = random_range(-300, 300);
        end
        default: begin
          x0 = random_range(-2048, 2047);
          x1 = random_range(-2048, 2047);
          p  = random_range(-2048, 2047);
          q  = random_range(-2048, 2047);
        end
      endcase
      sample0[m]  = x0;
      sample1[m]  = x1;
      earlier0[m] = p;
      later1[m]   = q;
    end
  endfunction

  function automatic void make_freeze();
    int length;
    for (int m = 0; m < STREAM; m++) begin
      freeze[m] = (m < 4) || (random_range(0, 255) == 0);
    end
    for (int m = 0; m < STREAM; m++) begin
      if (random_range(0, 3999) == 0) begin
        length = random_range(1, 30);
        for (int i = m; i < m + length && i < STREAM; i++) begin
          freeze[i] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void add_load(int m, bit with_freeze);
    load[m]         = 1'b1;
    restore_word[m] = {random_state(), random_state()};
    if (with_freeze) begin
      for (int i = m - 5; i < m; i++) begin
        freeze[i] = 1'b1;
      end
    end
  endfunction

  function automatic void clear_takes(int m);
    for (int i = m - 12; i <= m + 12; i++) begin
      if (i >= 0 && i < STREAM) take[i] = 1'b0;
    end
  endfunction

  function automatic void make_strobes();
    int m;
    int last;
    for (int i = 0; i < STREAM; i++) begin
      take[i] = 1'b0;
      load[i] = 1'b0;
    end

    // Restores, half of them inside a rollback freeze
    m = random_range(3000, 6000);
    while (m < STREAM - 100) begin
      add_load(m, random_range(0, 1) == 1);
      m = m + random_range(2000, 7000);
    end

    // Restores right after a block end, without a freeze
    find_block_ends();
    last = next_block_end(20000);
    if (last >= 0) add_load(last + 1, 1'b0);
    find_block_ends();
    last = next_block_end(45000);
    if (last >= 0) add_load(last + 2, 1'b0);
    find_block_ends();

    // Snapshots
    m = random_range(200, 900);
    while (m < STREAM - 100) begin
      if (!load[m]) take[m] = 1'b1;
      m = m + random_range(300, 2500);
    end

    // Snapshots next to block ends
    for (int i = 0; i < 3; i++) begin
      last = next_block_end(8000 + 9000 * i);
      if (last >= 0) begin
        m = last + 1 - i;
        clear_takes(m);
        if (!load[m]) take[m] = 1'b1;
      end
    end
  endfunction

  function automatic void make_controls();
    bit          auto_value;
    logic [19:0] threshold_value;
    int          t_state;
    int          last;
    auto_value      = 1'b1;
    threshold_value = 20'h400;
    for (int t = 0; t < EDGES; t++) begin
      if (t % 3000 == 2999) begin
        auto_value = random_range(0, 2) != 0;
        case (random_range(0, 4))
          0:       threshold_value = 20'd0;
          1:       threshold_value = 20'hFFFFF;
          2:       threshold_value = 20'(random32());
          3:       threshold_value = 20'(random_range(0, 8191));
          default: threshold_value = 20'h400;
        endcase
      end
      auto_at[t]      = auto_value;
      threshold_at[t] = threshold_value;
      write0_at[t]    = (t > 20) && (random_range(0, 399) == 0);
      write1_at[t]    = (t > 20) && (random_range(0, 399) == 0);
      wdata_at[t]     = random_trim();
    end

    // Register writes in the edge of an automatic step and of a restore
    for (int i = 0; i < 12; i++) begin
      last = next_block_end(2000 + 4700 * i);
      if (last >= 0) begin
        t_state = START + last + LATENCY;
        write0_at[t_state - 1] = (i % 3) != 1;
        write1_at[t_state - 1] = (i % 3) != 0;
        auto_at[t_state - 1]   = 1'b1;
      end
    end
    for (int m = 0; m < STREAM; m++) begin
      if (load[m] && (m % 2 == 0)) begin
        write1_at[START + m + LATENCY - 1] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  longint off_ref  [2];
  longint pow_ref  [2];
  longint skw_ref  [2];
  longint trim_ref [2];
  longint acc_off  [2];
  longint acc_pow  [2];
  longint acc_skw  [2];
  int     blk;

  // Events seen by the reference
  int blocks;
  int steps_down;
  int steps_up;
  int steps_held;
  int write_meets_step;
  int write_meets_load;
  int restores;
  int snapshots;
  int snapshots_at_block_end;
  int steps_off;
  int probes_low;
  int probes_high;

  function automatic logic [63:0] pack(int adc);
    return {8'(trim_ref[adc]), 20'(skw_ref[adc]), 20'(pow_ref[adc]), 16'(off_ref[adc])};
  endfunction

  function automatic void unpack(int adc, logic [63:0] value);
    off_ref[adc]  = longint'($signed(value[15:0]));
    pow_ref[adc]  = longint'(value[35:16]);
    skw_ref[adc]  = longint'($signed(value[55:36]));
    trim_ref[adc] = longint'($signed(value[63:56]));
  endfunction

  function automatic void clear_block();
    for (int adc = 0; adc < 2; adc++) begin
      acc_off[adc] = 0;
      acc_pow[adc] = 0;
      acc_skw[adc] = 0;
    end
    blk = 0;
  endfunction

  // Skew estimate that the block ending at stream cycle m will give
  function automatic longint next_skew(int m);
    longint total;
    longint x;
    x     = longint'(sample0[m]);
    total = acc_skw[0] + x * (longint'(sample1[m]) - longint'(earlier0[m]));
    return skw_ref[0] + (((total >>> 13) - skw_ref[0]) >>> 3);
  endfunction

  function automatic void reference_edge(int t);
    int     m;
    longint x;
    longint p;
    longint q;
    bit     stepped;
    longint probe;
    logic [127:0] snapshot;
    m = t - START - LATENCY;
    stepped = 1'b0;

    if (m >= 0 && m < STREAM) begin
      if (take[m]) begin
        snapshot = {pack(1), pack(0)};
        for (int b = 0; b < 4; b++) begin
          beat_expected[t + 1 + b] = snapshot[32*b +: 32];
        end
        snapshots++;
        if (m > 0 && block_last[m - 1]) snapshots_at_block_end++;
      end

      if (load[m]) begin
        unpack(0, restore_word[m][63:0]);
        unpack(1, restore_word[m][127:64]);
        clear_block();
        restores++;
        if (write0_at[t - 1] || write1_at[t - 1]) write_meets_load++;
      end

      if (enabled(m)) begin
        for (int adc = 0; adc < 2; adc++) begin
          if (adc == 0) begin
            x = longint'(sample0[m]);
            p = longint'(earlier0[m]);
            q = longint'(sample1[m]);
          end else begin
            x = longint'(sample1[m]);
            p = longint'(sample0[m]);
            q = longint'(later1[m]);
          end
          acc_off[adc] += x;
          acc_pow[adc] += x * x;
          acc_skw[adc] += x * (q - p);
        end
        blk++;
        if (blk == 256) begin
          blocks++;
          for (int adc = 0; adc < 2; adc++) begin
            off_ref[adc] += ((acc_off[adc] >>> 4) - off_ref[adc]) >>> 3;
            pow_ref[adc] += ((acc_pow[adc] >> 12) - pow_ref[adc]) >>> 3;
            skw_ref[adc] += ((acc_skw[adc] >>> 13) - skw_ref[adc]) >>> 3;
            if (!auto_at[t - 1] && (skw_ref[adc] > longint'(threshold_at[t - 1]) ||
                                    skw_ref[adc] < -longint'(threshold_at[t - 1]))) begin
              steps_off++;
            end
            if (auto_at[t - 1]) begin
              if (skw_ref[adc] > longint'(threshold_at[t - 1])) begin
                stepped = 1'b1;
                if (trim_ref[adc] > -128) begin
                  trim_ref[adc]--;
                  steps_down++;
                end else begin
                  steps_held++;
                end
              end else if (skw_ref[adc] < -longint'(threshold_at[t - 1])) begin
                stepped = 1'b1;
                if (trim_ref[adc] < 127) begin
                  trim_ref[adc]++;
                  steps_up++;
                end else begin
                  steps_held++;
                end
              end
            end
          end
          clear_block();
        end
      end
    end

    // On every fourth block the threshold equals the coming estimate
    if (m + 1 >= 0 && m + 1 < STREAM && block_last[m + 1] && !load[m + 1] && blocks % 4 == 1) begin
      probe = next_skew(m + 1);
      threshold_at[t] = 20'(probe < 0 ? -probe : probe);
      auto_at[t]      = 1'b1;
      if (probe < 0) probes_low++;
      else probes_high++;
    end

    if (stepped && (write0_at[t - 1] || write1_at[t - 1])) write_meets_step++;
    if (write0_at[t - 1]) trim_ref[0] = longint'($signed(wdata_at[t - 1]));
    if (write1_at[t - 1]) trim_ref[1] = longint'($signed(wdata_at[t - 1]));
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  function automatic logic [127:0] restore_of(int m);
    if (m < 0 || m >= STREAM || !load[m]) return '0;
    return restore_word[m];
  endfunction

  task automatic drive(int t);
    int          m_sample;
    int          m_freeze;
    int          m_neighbour;
    logic [31:0]  beat;
    logic [127:0] word;

    m_sample    = t - START - 4;
    m_freeze    = t - START - 3;
    m_neighbour = t - START - 8;

    rst_n = t >= RESET_EDGES - 1;

    if (m_sample >= 0 && m_sample < STREAM) begin
      smp_data = {12'(sample1[m_sample]), 12'(sample0[m_sample])};
    end else begin
      smp_data = 24'(random32());
    end

    frz_hold_q = freeze_of(m_freeze);

    if (m_neighbour >= 0 && m_neighbour < STREAM) begin
      nbr_q       = {12'(later1[m_neighbour]), 12'(earlier0[m_neighbour])};
      snap_take_q = take[m_neighbour];
      snap_load_q = load[m_neighbour];
    end else begin
      nbr_q       = 24'(random32());
      snap_take_q = 1'b0;
      snap_load_q = 1'b0;
    end

    // Restore beats b = 0..3 four to one edges before the load strobe
    beat = random32();
    for (int b = 0; b < 4; b++) begin
      word = restore_of(m_sample - b);
      if (m_sample - b >= 0 && m_sample - b < STREAM && load[m_sample - b]) begin
        beat = word[32*b +: 32];
      end
    end
    snap_rdata_q = beat;

    auto_trim  = auto_at[t];
    trim_th    = threshold_at[t];
    trim_wr0   = write0_at[t];
    trim_wr1   = write1_at[t];
    trim_wdata = wdata_at[t];
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  int edge_now;
  int errors;
  int checks;
  int beat_checks;

  task automatic check();
    checks++;
    if (beat_expected[edge_now] != '0) beat_checks++;
    if (state0 !== pack(0) || state1 !== pack(1)) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR edge %0d (stream %0d): state1 %h state0 %h, expected %h %h",
                 edge_now, edge_now - START - LATENCY, state1, state0, pack(1), pack(0));
      end
    end
    if (snap_wdata !== beat_expected[edge_now]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR edge %0d: snap_wdata %h, expected %h",
                 edge_now, snap_wdata, beat_expected[edge_now]);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint unsigned seed_arg;
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed ^ (seed_arg * 64'h2545F4914F6CDD1D);
    end

    errors      = 0;
    checks      = 0;
    beat_checks = 0;
    make_samples();
    make_freeze();
    make_strobes();
    find_block_ends();
    make_controls();
    for (int t = 0; t < EDGES + 8; t++) begin
      beat_expected[t] = '0;
    end
    for (int adc = 0; adc < 2; adc++) begin
      off_ref[adc]  = 0;
      pow_ref[adc]  = 0;
      skw_ref[adc]  = 0;
      trim_ref[adc] = 0;
    end
    clear_block();

    for (int t = 0; t < EDGES; t++) begin
      @(posedge clk);
      edge_now = t;
      if (t >= RESET_EDGES) reference_edge(t);
      #0.1;
      drive(t);
      @(negedge clk);
      check();
    end

    // Reset returns every state, shadow and beat to zero
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (state0 !== '0 || state1 !== '0 || snap_wdata !== '0) begin
      errors++;
      $display("ERROR state not cleared by reset");
    end

    $display("blocks %0d, steps down %0d up %0d held %0d, write at step %0d, write at restore %0d",
             blocks, steps_down, steps_up, steps_held, write_meets_step, write_meets_load);
    $display("steps suppressed with auto_trim off %0d", steps_off);
    $display("threshold equal to estimate %0d (negative %0d)", probes_low + probes_high, probes_low);
    $display("restores %0d, snapshots %0d (after a block end %0d), checks %0d, beats %0d",
             restores, snapshots, snapshots_at_block_end, checks, beat_checks);
    if (blocks < 100 || steps_down == 0 || steps_up == 0 || steps_held == 0 ||
        write_meets_step == 0 || write_meets_load == 0 || restores < 5 ||
        snapshots < 20 || snapshots_at_block_end == 0 || probes_low == 0 || probes_high == 0 ||
        steps_off == 0) begin
      errors++;
      $display("ERROR stimulus missed a case");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
