// ============================================================================
// top_clipmap_tb.sv    Clip replacement datapath against reference model
// ============================================================================

module top_clipmap_tb;

  parameter int N_INTERP = 3;

  localparam int CYCLES  = 6000;
  localparam int LATENCY = 11;
  localparam int MAX_RUN = 12;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic clk;
  logic rst_n;

  initial begin
    clk   = 1'b0;
    rst_n = 1'b0;
    forever #5 clk = ~clk;
  end

  logic signed [11:0] sample [CYCLES][16];
  bit                 clip   [CYCLES][16];
  bit [7:0]           lane_valid [CYCLES];
  bit                 aligned_in [CYCLES];
  bit                 tie_cycle  [CYCLES];

  logic [191:0] asm_data;
  logic [15:0]  asm_clip;
  logic [7:0]   asm_valid;
  logic         aligned;
  int           stim_index;

  // ==========================================================================
  // Datapath under test
  // ==========================================================================

  logic [191:0]           data_d2;
  logic                   plan_valid;
  logic [15:0]            plan_overrange;
  logic [16*N_INTERP-1:0] unit_pos;
  logic [31:0]            run_len;
  logic [31:0]            run_idx;
  logic [311:0]           window;
  logic [12*N_INTERP-1:0] unit_value;
  logic [191:0]           mrg_data;
  logic [15:0]            mrg_overrange;
  logic                   mrg_valid;
  logic [191:0]           out_sample;
  logic [15:0]            out_overrange;
  logic                   out_valid;

  top_clipmap #(
    .N_INTERP (N_INTERP)
  ) u_clipmap (
    .clk            (clk),
    .rst_n          (rst_n),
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
      .clk     (clk),
      .pos     (unit_pos[16*u +: 16]),
      .run_len (run_len),
      .run_idx (run_idx),
      .window  (window),
      .value   (unit_value[12*u +: 12])
    );
  end

  top_merge #(
    .N_INTERP (N_INTERP)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .clk           (clk),
    .rst_n         (rst_n),
    .mrg_data      (mrg_data),
    .mrg_overrange (mrg_overrange),
    .mrg_valid     (mrg_valid),
    .out_sample    (out_sample),
    .out_overrange (out_overrange),
    .out_valid     (out_valid)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic bit cycle_ok(input int m);
    if (m < 0 || m >= CYCLES) begin
      return 1'b0;
    end
    return aligned_in[m] && (lane_valid[m] == 8'hFF);
  endfunction

  // Clip flag of a stream position, with bad cycles counting as clipped
  function automatic bit flag_at(input int p);
    int m;
    m = (p >= 0) ? p / 16 : -1;
    if (!cycle_ok(m)) begin
      return 1'b1;
    end
    return clip[m][p % 16];
  endfunction

  function automatic int value_at(input int p);
    return int'(sample[p / 16][p % 16]);
  endfunction

  function automatic bit replaceable(input int p, output int first, output int len);
    int last;
    first = p;
    last  = p;
    while (flag_at(first - 1) && p - first < MAX_RUN) begin
      first--;
    end
    while (flag_at(last + 1) && last - p < MAX_RUN) begin
      last++;
    end
    len = last - first + 1;
    if (len > N_INTERP) begin
      return 1'b0;
    end
    for (int d = 1; d <= 3; d++) begin
      if (flag_at(first - d) || flag_at(last + d)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int interpolate(input int first, input int len, input logic [1:0] idx);
    int acc;
    int taps [6];
    taps[0] = value_at(first - 3);
    taps[1] = value_at(first - 2);
    taps[2] = value_at(first - 1);
    taps[3] = value_at(first + len);
    taps[4] = value_at(first + len + 1);
    taps[5] = value_at(first + len + 2);
    acc = 0;
    for (int i = 0; i < 6; i++) begin
      acc += int'(orr_coef_pkg::coef(2'(len), idx, 3'(i))) * taps[i];
    end
    acc = (acc + 8192) >>> 14;
    if (acc > 2047) begin
      acc = 2047;
    end else if (acc < -2048) begin
      acc = -2048;
    end
    return acc;
  endfunction

  // Statistics
  int replaced_total;
  int full_cycles;
  int boundary_replaced;
  int units_exhausted;
  int saturated;
  int guard_rejected;
  int long_rejected;
  int valid_outputs;
  int ties;
  int bad_rejected;
  int per_place [4][3];
  int errors;

  task automatic expect_cycle(input int m,
                              output bit valid,
                              output logic [191:0] data,
                              output logic [15:0] overrange);
    int used;
    valid     = cycle_ok(m);
    data      = '0;
    overrange = '0;
    if (!valid) begin
      return;
    end
    used = 0;
    for (int s = 0; s < 16; s++) begin
      int p;
      int first;
      int len;
      p = 16 * m + s;
      data[12*s +: 12] = sample[m][s];
      if (clip[m][s]) begin
        if (replaceable(p, first, len)) begin
          if (used < N_INTERP) begin
            int v;
            v = interpolate(first, len, 2'(p - first));
            data[12*s +: 12] = 12'(v);
            used++;
            replaced_total++;
            per_place[len][p - first]++;
            if (first / 16 != (first + len - 1) / 16) begin
              boundary_replaced++;
            end
            if (v == 2047 || v == -2048) begin
              saturated++;
            end
          end else begin
            overrange[s] = 1'b1;
            units_exhausted++;
          end
        end else begin
          overrange[s] = 1'b1;
          for (int q = first - 3; q < first + len + 3; q++) begin
            if (!cycle_ok((q >= 0) ? q / 16 : -1)) begin
              bad_rejected++;
              break;
            end
          end
          if (len > N_INTERP) begin
            long_rejected++;
          end else begin
            guard_rejected++;
          end
        end
      end
    end
    if (used == N_INTERP) begin
      full_cycles++;
    end
  endtask

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  function automatic void set_clip(input int p);
    if (p >= 0 && p < 16 * CYCLES) begin
      clip[p / 16][p % 16] = 1'b1;
    end
  endfunction

  task automatic build_stream();
    int mode;
    int bad_left;
    bad_left = 0;
    for (int m = 0; m < CYCLES; m++) begin
      for (int s = 0; s < 16; s++) begin
        clip[m][s] = 1'b0;
      end
      lane_valid[m] = 8'hFF;
      aligned_in[m] = 1'b1;
      tie_cycle[m]  = 1'b0;
    end

    for (int m = 0; m < CYCLES; m++) begin
      int base;
      base = 16 * m;
      mode = $urandom_range(99);
      if (mode < 30) begin
        // clean cycle
      end else if (mode < 65) begin
        // runs up to the unit count at random places
        for (int r = 0; r < N_INTERP; r++) begin
          int start;
          int len;
          start = base + $urandom_range(15);
          len   = $urandom_range(N_INTERP, 1);
          for (int i = 0; i < len; i++) begin
            set_clip(start + i);
          end
        end
      end else if (mode < 80) begin
        // more isolated short runs than units
        int start;
        start = base + $urandom_range(2);
        for (int r = 0; r < N_INTERP + 2; r++) begin
          int len;
          len = $urandom_range(N_INTERP, 1);
          for (int i = 0; i < len; i++) begin
            set_clip(start + i);
          end
          start = start + len + 3 + $urandom_range(1);
        end
      end else if (mode < 88) begin
        // run placed across the next cycle boundary
        int len;
        int start;
        len   = $urandom_range(N_INTERP, 1);
        start = base + 16 - ((len > 1) ? $urandom_range(len - 1, 1) : 0);
        for (int i = 0; i < len; i++) begin
          set_clip(start + i);
        end
      end else if (mode < 94) begin
        // dense clipping
        for (int s = 0; s < 16; s++) begin
          if ($urandom_range(99) < 30) begin
            set_clip(base + s);
          end
        end
      end else if (mode < 96) begin
        // single sample whose sum sits exactly half way before rounding
        tie_cycle[m] = 1'b1;
        set_clip(base + 8);
      end else begin
        // long run
        int start;
        int len;
        start = base + $urandom_range(15);
        len   = $urandom_range(10, N_INTERP + 1);
        for (int i = 0; i < len; i++) begin
          set_clip(start + i);
        end
      end

      // Bad cycles: not aligned, or one lane invalid
      if (bad_left > 0) begin
        aligned_in[m] = 1'b0;
        bad_left--;
      end else if ($urandom_range(99) < 2) begin
        bad_left = $urandom_range(3);
        aligned_in[m] = 1'b0;
      end else if ($urandom_range(99) < 2) begin
        lane_valid[m][$urandom_range(7)] = 1'b0;
      end
    end

    // Sample values, full scale where clipped, zero on an invalid lane
    for (int m = 0; m < CYCLES; m++) begin
      bit wide;
      wide = ($urandom_range(1) == 1);
      for (int s = 0; s < 16; s++) begin
        if (!lane_valid[m][s / 2]) begin
          sample[m][s] = '0;
          clip[m][s]   = 1'b0;
        end else if (clip[m][s]) begin
          sample[m][s] = ($urandom_range(1) == 1) ? 12'sh7FF : 12'sh800;
        end else if (wide) begin
          sample[m][s] = 12'($urandom_range(4095));
        end else begin
          sample[m][s] = 12'(int'($urandom_range(1000)) - 500);
        end
      end
    end

    // Taps of a tie cycle are searched so that the rounding constant decides
    // the result, as long as position 8 is still a run of one
    for (int m = 0; m < CYCLES; m++) begin
      int first;
      int len;
      if (tie_cycle[m] && replaceable(16 * m + 8, first, len) && first == 16 * m + 8 && len == 1) begin
        for (int attempt = 0; attempt < 200000; attempt++) begin
          int taps [6];
          int acc;
          acc = 0;
          for (int i = 0; i < 6; i++) begin
            taps[i] = int'($urandom_range(4094)) - 2047;
            acc += int'(orr_coef_pkg::coef(2'd1, 2'd0, 3'(i))) * taps[i];
          end
          if ((acc & 16383) == 8192) begin
            for (int i = 0; i < 3; i++) begin
              sample[m][5 + i] = 12'(taps[i]);
              sample[m][9 + i] = 12'(taps[3 + i]);
            end
            ties++;
            break;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || stim_index >= CYCLES) begin
      asm_data  <= '0;
      asm_clip  <= '0;
      asm_valid <= '0;
      aligned   <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        asm_data[12*s +: 12] <= sample[stim_index][s];
        asm_clip[s]          <= clip[stim_index][s];
      end
      asm_valid <= lane_valid[stim_index];
      aligned   <= aligned_in[stim_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stim_index <= 0;
    end else begin
      stim_index <= stim_index + 1;
    end
  end

  // stim_index is the stream cycle that the assembly inputs hold after the
  // edge, so the output registers hold stream stim_index - LATENCY
  task automatic check_output();
    bit           valid;
    logic [191:0] data;
    logic [15:0]  overrange;
    int           m;
    m = stim_index - 1 - LATENCY;
    expect_cycle(m, valid, data, overrange);
    if (valid) begin
      valid_outputs++;
    end
    if (out_valid !== valid || out_sample !== data || out_overrange !== overrange) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH stream %0d: valid %b/%b", m, out_valid, valid);
        for (int s = 0; s < 16; s++) begin
          if (out_sample[12*s +: 12] !== data[12*s +: 12] || out_overrange[s] !== overrange[s]) begin
            $display("  sample %2d: got %4d ovr %b, expected %4d ovr %b (clip %b)", s,
                     $signed(out_sample[12*s +: 12]), out_overrange[s],
                     $signed(data[12*s +: 12]), overrange[s], (m >= 0) ? clip[m][s] : 1'b0);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && stim_index >= 1 && stim_index < CYCLES + LATENCY) begin
      check_output();
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_stream();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait (stim_index == CYCLES + LATENCY + 2);
    @(negedge clk);

    $display("N_INTERP %0d: %0d valid cycles, %0d replaced, %0d cycles with all units used",
             N_INTERP, valid_outputs, replaced_total, full_cycles);
    $display("  replaced across a boundary %0d, saturated %0d", boundary_replaced, saturated);
    $display("  not replaced: no free unit %0d, clipped guard %0d, run too long %0d",
             units_exhausted, guard_rejected, long_rejected);
    $display("  rounding ties %0d, next to a bad cycle %0d", ties, bad_rejected);
    for (int len = 1; len <= N_INTERP; len++) begin
      for (int idx = 0; idx < len; idx++) begin
        $display("  run length %0d place %0d: %0d replaced", len, idx, per_place[len][idx]);
        if (per_place[len][idx] == 0) begin
          $error("no replacement at run length %0d place %0d", len, idx);
        end
      end
    end

    // Every rule must have been exercised
    if (replaced_total == 0 || full_cycles == 0 || units_exhausted == 0 ||
        guard_rejected == 0 || long_rejected == 0 || saturated == 0 || ties == 0 || bad_rejected == 0 ||
        (N_INTERP > 1 && boundary_replaced == 0) || valid_outputs < CYCLES / 2) begin
      $error("stimulus did not cover every replacement rule");
    end
    if (errors != 0) begin
      $error("%0d output cycles differ from the reference", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
