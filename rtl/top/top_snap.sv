// ============================================================================
// top_snap.sv    Snapshot slots, event detection and rollback
// ============================================================================

module top_snap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         snap_en,
  input  logic         rollback_en,
  input  logic         aligned,
  input  logic         aligned_next,
  input  logic [7:0]   asm_valid,
  input  logic [15:0]  event_clip,
  input  logic [255:0] lane_snap_wdata,
  output logic [7:0]   lane_snap_take,
  output logic [7:0]   lane_snap_load,
  output logic [255:0] lane_snap_rdata,
  output logic         event_now,
  output logic         rollback_frz,
  output logic         rollback_busy,
  output logic [6:0]   slot_count,
  output logic [5:0]   slot_next,
  output logic [15:0]  event_count
);

  localparam int LANES = 8;
  localparam int RAMS  = 4;

  // --------------------------------------------------------------------------
  // Stream in the assembly register
  // --------------------------------------------------------------------------

  logic counted;
  logic clipped;

  assign counted   = aligned & (&asm_valid);
  assign clipped   = |event_clip;
  assign event_now = clipped & counted & rollback_en & ~rollback_busy;

  // --------------------------------------------------------------------------
  // Aligned cycle counter
  // --------------------------------------------------------------------------

  // The counter holds the aligned index of the stream in assembly modulo 1024.
  // started is set once index 1024 has been reached, so index 0 is never a
  // boundary.
  logic [9:0] aligned_index;
  logic       started;
  logic       index_zero;
  logic       index_last;
  logic       boundary_now;
  logic       boundary_next;

  assign index_zero    = (aligned_index == 10'd0);
  assign index_last    = (aligned_index == 10'd1023);
  assign boundary_now  = counted & started & index_zero;
  assign boundary_next = counted ? index_last : (started & index_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_index <= 10'd0;
      started       <= 1'b0;
    end else if (counted) begin
      aligned_index <= aligned_index + 10'd1;
      if (index_last) begin
        started <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rollback sequence
  // --------------------------------------------------------------------------

  // roll_phase is j in cycle t0+j (1 to 9), 0 when idle. The rollback ends
  // in phase 9, so that the next event's first beat reaches each lane after
  // the load of this restore has released its restore line.
  logic [3:0] roll_phase;
  logic       roll_last;
  logic       busy_next;
  logic       restore_zero;

  assign roll_last = (roll_phase == 4'd9);
  assign busy_next = event_now | (rollback_busy & ~roll_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roll_phase    <= 4'd0;
      rollback_busy <= 1'b0;
      rollback_frz  <= 1'b0;
    end else begin
      rollback_busy <= busy_next;
      rollback_frz  <= event_now | (rollback_busy & (roll_phase < 4'd4));
      if (event_now) begin
        roll_phase <= 4'd1;
      end else if (roll_last) begin
        roll_phase <= 4'd0;
      end else if (rollback_busy) begin
        roll_phase <= roll_phase + 4'd1;
      end
    end
  end

  // Event counter
  logic event_clk_en;
  logic event_clk;

  assign event_clk_en = !rst_n | event_now;

  orr_clk_gate u_event_gate (
    .clk       (clk),
    .enable    (event_clk_en),
    .test_mode (test_mode),
    .gclk      (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      event_count <= 16'd0;
    end else if (event_now && (event_count != 16'hFFFF)) begin
      event_count <= event_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot take and write sequence
  // --------------------------------------------------------------------------

  // The take for stream X is decided while X-1 is in assembly. If X then
  // turns out not to be counted, the write is dropped and the same boundary
  // is taken again at the next counted stream.
  logic       take_next;
  logic       write_active;
  logic [3:0] write_phase;
  logic       write_cancel;
  logic       write_now;

  assign take_next    = boundary_next & aligned_next & snap_en & ~busy_next;
  assign write_cancel = event_now | ((write_phase == 4'd0) & ~counted);
  assign write_now    = write_active & (write_phase == 4'd15) & ~write_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_phase  <= 4'd0;
    end else if (take_next) begin
      write_active <= 1'b1;
      write_phase  <= 4'd0;
    end else if (write_active) begin
      if (write_cancel || (write_phase == 4'd15)) begin
        write_active <= 1'b0;
      end
      write_phase <= write_phase + 4'd1;
    end
  end

  // Beat collection, beat b registered in write phase 11+b. Each lane has
  // its own gated clock, so the registers are a packed array: an unpacked
  // one written on several clocks would not map to flops.
  logic [LANES-1:0][127:0] collect;
  logic                    beat_window;

  assign beat_window = write_active & (write_phase >= 4'd11) & (write_phase <= 4'd14);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_collect
    logic collect_clk_en;
    logic collect_clk;

    assign collect_clk_en = !rst_n | beat_window;

    orr_clk_gate u_collect_gate (
      .clk       (clk),
      .enable    (collect_clk_en),
      .test_mode (test_mode),
      .gclk      (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      if (!rst_n) begin
        collect[lane] <= '0;
      end else if (write_active) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (write_phase == 4'(11 + beat)) begin
            collect[lane][32*beat +: 32] <= lane_snap_wdata[32*lane +: 32];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot list
  // --------------------------------------------------------------------------

  // Ages count the interval boundaries passed since a slot was taken,
  // saturating at 2. Only the two newest slots can be young enough to be
  // discarded, so only their ages are kept.
  logic [5:0] write_pointer;
  logic [1:0] age_newest;
  logic [1:0] age_second;
  logic       boundary_here;
  logic [1:0] aged_newest;
  logic [1:0] aged_second;
  logic       discard_newest;
  logic       discard_second;
  logic [1:0] discard_count;
  logic       restore_exists;
  logic [5:0] restore_address;

  // An event implies a counted stream, so the event path uses the boundary
  // flags alone and stays off the assembly inputs.
  assign boundary_here  = started & index_zero;
  assign aged_newest    = (boundary_here && age_newest != 2'd2) ? age_newest + 2'd1 : age_newest;
  assign aged_second    = (boundary_here && age_second != 2'd2) ? age_second + 2'd1 : age_second;
  assign discard_newest = (slot_count != 7'd0) & (aged_newest != 2'd2);
  assign discard_second = discard_newest & (slot_count > 7'd1) & (aged_second != 2'd2);
  assign discard_count  = {1'b0, discard_newest} + {1'b0, discard_second};
  assign restore_exists = (slot_count > {5'd0, discard_count});
  assign restore_address = write_pointer - 6'd1 - {4'd0, discard_count};

  logic slot_clk_en;
  logic slot_clk;

  assign slot_clk_en = !rst_n | event_now | write_now | boundary_now;

  orr_clk_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_clk_en),
    .test_mode (test_mode),
    .gclk      (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      slot_count    <= 7'd0;
      age_newest    <= 2'd0;
      age_second    <= 2'd0;
      restore_zero  <= 1'b0;
    end else if (event_now) begin
      write_pointer <= write_pointer - {4'd0, discard_count};
      slot_count    <= slot_count - {5'd0, discard_count};
      age_newest    <= discard_newest ? 2'd2 : aged_newest;
      age_second    <= discard_newest ? 2'd2 : aged_second;
      restore_zero  <= ~restore_exists;
    end else if (write_now) begin
      write_pointer <= write_pointer + 6'd1;
      if (slot_count != 7'd64) begin
        slot_count <= slot_count + 7'd1;
      end
      age_newest <= 2'd0;
      age_second <= aged_newest;
    end else if (boundary_now) begin
      age_newest <= aged_newest;
      age_second <= aged_second;
    end
  end

  assign slot_next = write_pointer;

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  // Control registers are kept per SRAM so that each copy sits at its macro
  logic [RAMS-1:0] ram_ce;
  logic [RAMS-1:0] ram_we;
  logic [5:0]      ram_addr  [RAMS];
  logic [255:0]    ram_rdata [RAMS];

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[ram]   <= 1'b0;
        ram_we[ram]   <= 1'b0;
        ram_addr[ram] <= 6'd0;
      end else begin
        ram_ce[ram] <= event_now | write_now;
        ram_we[ram] <= write_now;
        if (event_now) begin
          ram_addr[ram] <= restore_address;
        end else if (write_now) begin
          ram_addr[ram] <= write_pointer;
        end
      end
    end

    orr_snap_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce[ram]),
      .we    (ram_we[ram]),
      .addr  (ram_addr[ram]),
      .wdata ({collect[2*ram+1], collect[2*ram]}),
      .rdata (ram_rdata[ram])
    );
  end

  // --------------------------------------------------------------------------
  // Lane strobes through stage A, T1 and T2
  // --------------------------------------------------------------------------

  // Beat b enters stage A at t0+3+b, taken from rd_out, which holds the read
  // of edge t0+2. The load pulse follows at t0+7.
  logic [3:0] beat_select;
  logic       load_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= 4'd0;
    end else begin
      beat_select[0] <= rollback_busy & (roll_phase == 4'd1);
      beat_select[3:1] <= beat_select[2:0];
    end
  end

  assign load_next = rollback_busy & (roll_phase == 4'd6);

  // Packed, because each lane's line has its own gated clock
  logic [7:0]             take_a;
  logic [7:0]             take_t1;
  logic [7:0]             load_a;
  logic [7:0]             load_t1;
  logic [LANES-1:0][31:0] rdata_a;
  logic [LANES-1:0][31:0] rdata_t1;
  logic [LANES-1:0][31:0] rdata_t2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] lane_word;
    logic [31:0]  beat_word;
    logic         line_busy;
    logic         line_clk_en;
    logic         line_clk;

    if (lane % 2 == 0) begin : g_low
      assign lane_word = ram_rdata[lane/2][127:0];
    end else begin : g_high
      assign lane_word = ram_rdata[lane/2][255:128];
    end

    always_comb begin
      beat_word = 32'd0;
      for (int beat = 0; beat < 4; beat++) begin
        if (beat_select[beat] && !restore_zero) begin
          beat_word = lane_word[32*beat +: 32];
        end
      end
    end

    // Outside a take or a restore every stage and its input are zero, and a
    // shift of zeros changes nothing. The clock runs only while a stage or
    // its input is nonzero.
    assign line_busy = take_next | load_next | (|beat_select)
                     | take_a[lane] | take_t1[lane] | lane_snap_take[lane]
                     | load_a[lane] | load_t1[lane] | lane_snap_load[lane]
                     | (|rdata_a[lane]) | (|rdata_t1[lane]) | (|rdata_t2[lane]);
    assign line_clk_en = !rst_n | line_busy;

    orr_clk_gate u_line_gate (
      .clk       (clk),
      .enable    (line_clk_en),
      .test_mode (test_mode),
      .gclk      (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        take_a[lane]         <= 1'b0;
        take_t1[lane]        <= 1'b0;
        lane_snap_take[lane] <= 1'b0;
        load_a[lane]         <= 1'b0;
        load_t1[lane]        <= 1'b0;
        lane_snap_load[lane] <= 1'b0;
        rdata_a[lane]        <= 32'd0;
        rdata_t1[lane]       <= 32'd0;
        rdata_t2[lane]       <= 32'd0;
      end else begin
        take_a[lane]         <= take_next;
        take_t1[lane]        <= take_a[lane];
        lane_snap_take[lane] <= take_t1[lane];
        load_a[lane]         <= load_next;
        load_t1[lane]        <= load_a[lane];
        lane_snap_load[lane] <= load_t1[lane];
        rdata_a[lane]        <= beat_word;
        rdata_t1[lane]       <= rdata_a[lane];
        rdata_t2[lane]       <= rdata_t1[lane];
      end
    end

    assign lane_snap_rdata[32*lane +: 32] = rdata_t2[lane];
  end

endmodule
