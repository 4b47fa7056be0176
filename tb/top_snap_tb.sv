// ============================================================================
// top_snap_tb.sv    Unit testbench of the snapshot slots and rollback
// ============================================================================

`timescale 1ns / 1ps

// Bench helpers take int arguments and use only their low bits
/* verilator lint_off UNUSEDSIGNAL */

module top_snap_tb;

  localparam int MAX_CYCLES = 90000;
  localparam int LANES      = 8;

  // Core cycles of rollback_busy per event, so events are at least one more apart
  localparam int ROLLBACK_CYCLES = 9;

  logic         clk;
  logic         rst_n;
  logic         snap_en;
  logic         rollback_en;
  logic         aligned;
  logic         aligned_next;
  logic [7:0]   asm_valid;
  logic [15:0]  event_clip;
  logic [255:0] lane_snap_wdata;
  logic [7:0]   lane_snap_take;
  logic [7:0]   lane_snap_load;
  logic [255:0] lane_snap_rdata;
  logic         event_now;
  logic         rollback_frz;
  logic         rollback_busy;
  logic [6:0]   slot_count;
  logic [5:0]   slot_next;
  logic [15:0]  event_count;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  top_snap u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .snap_en         (snap_en),
    .rollback_en     (rollback_en),
    .aligned         (aligned),
    .aligned_next    (aligned_next),
    .asm_valid       (asm_valid),
    .event_clip      (event_clip),
    .lane_snap_wdata (lane_snap_wdata),
    .lane_snap_take  (lane_snap_take),
    .lane_snap_load  (lane_snap_load),
    .lane_snap_rdata (lane_snap_rdata),
    .event_now       (event_now),
    .rollback_frz    (rollback_frz),
    .rollback_busy   (rollback_busy),
    .slot_count      (slot_count),
    .slot_next       (slot_next),
    .event_count     (event_count)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors;
  int run_errors;

  // At most five lines for each scenario, so that every failing one shows
  function automatic void fail(string text);
    if (run_errors < 5) begin
      $display("ERROR %s", text);
    end
    errors++;
    run_errors++;
  endfunction

  // ==========================================================================
  // Stimulus schedule, one entry per assembly cycle
  // ==========================================================================

  bit al_sched [MAX_CYCLES + 2];
  bit va_sched [MAX_CYCLES + 2];
  bit cl_sched [MAX_CYCLES + 2];
  bit se_sched [MAX_CYCLES + 2];
  bit re_sched [MAX_CYCLES + 2];
  int index_of [MAX_CYCLES + 2];
  int cycles;

  function automatic bit counted_at(int t);
    return al_sched[t] && va_sched[t];
  endfunction

  function automatic void reindex();
    int index;
    index = 0;
    for (int t = 0; t < MAX_CYCLES + 2; t++) begin
      index_of[t] = counted_at(t) ? index : -1;
      if (counted_at(t)) begin
        index++;
      end
    end
  endfunction

  function automatic int cycle_of(int index);
    for (int t = 0; t < MAX_CYCLES; t++) begin
      if (index_of[t] == index) begin
        return t;
      end
    end
    fail($sformatf("aligned index %0d not in schedule", index));
    return -1;
  endfunction

  // Aligned from first_aligned on, every lane valid, no clips
  function automatic void plan(int first_aligned, int last_index);
    for (int t = 0; t < MAX_CYCLES + 2; t++) begin
      al_sched[t] = (t >= first_aligned);
      va_sched[t] = 1'b1;
      cl_sched[t] = 1'b0;
      se_sched[t] = 1'b1;
      re_sched[t] = 1'b1;
    end
    // Clips before alignment must not start an event
    for (int t = 5; t < first_aligned; t += 7) begin
      cl_sched[t] = 1'b1;
    end
    reindex();
    cycles = first_aligned + last_index + 40;
  endfunction

  // Lanes invalid for invalid_cycles from the stream of aligned index
  // `index`, realigned gap cycles after they are valid again
  function automatic void lose_alignment(int index, int invalid_cycles, int gap);
    int start;
    start = cycle_of(index);
    for (int t = start; t < start + invalid_cycles; t++) begin
      va_sched[t] = 1'b0;
    end
    for (int t = start + 1; t < start + invalid_cycles + gap; t++) begin
      al_sched[t] = 1'b0;
    end
    reindex();
    cycles += invalid_cycles + gap;
  endfunction

  function automatic void clip_at(int index, int length);
    int start;
    start = cycle_of(index);
    for (int t = start; t < start + length; t++) begin
      cl_sched[t] = 1'b1;
    end
  endfunction

  function automatic void snap_enable(int from_index, int to_index, bit value);
    for (int t = cycle_of(from_index); t < cycle_of(to_index); t++) begin
      se_sched[t] = value;
    end
  endfunction

  function automatic void rollback_enable(int from_index, int to_index, bit value);
    for (int t = cycle_of(from_index); t < cycle_of(to_index); t++) begin
      re_sched[t] = value;
    end
  endfunction

  // ==========================================================================
  // Reference model of the slot list
  // ==========================================================================

  typedef struct {
    int interval;
    int stream;
  } slot_t;

  typedef struct {
    int load_edge;
    int stream;
    int event_cycle;
  } restore_t;

  slot_t    slots [$];
  restore_t restores [$];
  int       restored_streams [$];
  bit       take_at [MAX_CYCLES + 16];
  int       model_pointer;
  int       model_count;
  int       model_events;
  int       last_event;
  bit       pending;
  int       pending_stream;
  int       pending_interval;
  int       extra_takes;
  int       zero_restores;

  function automatic void model_reset();
    slots.delete();
    restores.delete();
    restored_streams.delete();
    for (int t = 0; t < MAX_CYCLES + 16; t++) begin
      take_at[t] = 1'b0;
    end
    model_pointer = 0;
    model_count   = 0;
    model_events  = 0;
    last_event    = -100;
    pending       = 1'b0;
    extra_takes   = 0;
    zero_restores = 0;
  endfunction

  function automatic bit model_busy(int t);
    return (t >= last_event + 1) && (t <= last_event + ROLLBACK_CYCLES);
  endfunction

  function automatic bit model_event(int t);
    return cl_sched[t] && counted_at(t) && re_sched[t] && !model_busy(t);
  endfunction

  // Register updates at the edge that ends cycle t
  function automatic void model_step(int t);
    bit boundary;
    int interval;
    int discarded;
    restore_t restore;

    boundary = counted_at(t) && index_of[t] >= 1024 && (index_of[t] % 1024) == 0;
    if (boundary && t > 0 && se_sched[t - 1] && !model_busy(t)) begin
      take_at[t]       = 1'b1;
      pending          = 1'b1;
      pending_stream   = t;
      pending_interval = index_of[t] / 1024;
    end

    if (model_event(t)) begin
      if (pending && t >= pending_stream && t <= pending_stream + 15) begin
        pending = 1'b0;
      end
      interval  = index_of[t] / 1024;
      discarded = 0;
      while (slots.size() > 0 && slots[$].interval >= interval - 1) begin
        void'(slots.pop_back());
        discarded++;
        model_pointer = (model_pointer + 63) % 64;
        model_count--;
      end
      if (discarded > 2) begin
        fail($sformatf("model discarded %0d slots at cycle %0d", discarded, t));
      end
      restore.load_edge   = t + 10;
      restore.event_cycle = t;
      restore.stream      = (slots.size() > 0) ? slots[$].stream : -1;
      restores.push_back(restore);
      last_event = t;
      if (model_events < 65535) begin
        model_events++;
      end
    end

    if (pending && t == pending_stream + 15) begin
      pending = 1'b0;
      if (slots.size() == 64) begin
        void'(slots.pop_front());
      end
      slots.push_back('{interval: pending_interval, stream: pending_stream});
      model_pointer = (model_pointer + 1) % 64;
      if (model_count < 64) begin
        model_count++;
      end
    end
  endfunction

  // ==========================================================================
  // Lane model
  // ==========================================================================

  function automatic logic [31:0] beat_value(int lane, int beat, int stream);
    return {3'(lane), 2'(beat), 27'(stream)};
  endfunction

  int          take_edge;
  logic [31:0] beat_history [LANES][4];

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_equal(string what, int actual, int expected, int t);
    if (actual != expected) begin
      fail($sformatf("cycle %0d: %s is %0d, expected %0d", t, what, actual, expected));
    end
  endtask

  // Events of a whole scenario, printed whatever the scenario's count of errors
  task automatic check_events(string what, int expected);
    if (int'(event_count) != expected) begin
      $display("ERROR event_count after %s is %0d, expected %0d", what, event_count, expected);
      errors++;
    end
  endtask

  task automatic check_restore(int t);
    restore_t    restore;
    logic [31:0] expected;
    if (restores.size() == 0) begin
      fail($sformatf("cycle %0d: snap_load without an event", t));
      return;
    end
    restore = restores.pop_front();
    expect_equal("load edge", t + 1, restore.load_edge, t);
    restored_streams.push_back(restore.stream);
    if (restore.stream < 0) begin
      zero_restores++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat = 0; beat < 4; beat++) begin
        expected = (restore.stream < 0) ? 32'd0 : beat_value(lane, beat, restore.stream);
        if (beat_history[lane][beat] !== expected) begin
          fail($sformatf("cycle %0d: lane %0d beat %0d restored %h, expected %h (event at %0d)",
                         t, lane, beat, beat_history[lane][beat], expected, restore.event_cycle));
        end
      end
    end
  endtask

  task automatic run(string name);
    bit expected_take;
    bit expected_load;
    bit busy_last;
    int busy_from;
    int busy_pulses;

    model_reset();
    rst_n           = 1'b0;
    snap_en         = 1'b1;
    rollback_en     = 1'b1;
    aligned         = 1'b0;
    aligned_next    = 1'b0;
    asm_valid       = 8'h00;
    event_clip      = 16'h0000;
    lane_snap_wdata = '0;
    take_edge       = -100;
    busy_last       = 1'b0;
    busy_from       = 0;
    busy_pulses     = 0;
    run_errors      = 0;
    repeat (4) @(posedge clk);

    for (int t = 0; t < cycles; t++) begin
      // Inputs change after the edge, never with it
      #0.2;

      // Lane outputs loaded at edge t
      for (int lane = 0; lane < LANES; lane++) begin
        if (t - take_edge >= 8 && t - take_edge <= 11) begin
          lane_snap_wdata[32*lane +: 32] = beat_value(lane, t - take_edge - 8, take_edge - 3);
        end else begin
          lane_snap_wdata[32*lane +: 32] = $urandom();
        end
      end

      // Assembly register of cycle t
      rst_n        = 1'b1;
      aligned      = al_sched[t];
      aligned_next = al_sched[t + 1];
      asm_valid    = va_sched[t] ? 8'hFF : 8'hFF & ~(8'd1 << ($urandom() % 8));
      event_clip   = cl_sched[t] ? 16'd1 << ($urandom() % 16) : 16'd0;
      snap_en      = se_sched[t];
      rollback_en  = re_sched[t];
      #0.4;

      // Outputs of cycle t against the model state
      expect_equal("event_now", int'(event_now), int'(model_event(t)), t);
      expect_equal("rollback_busy", int'(rollback_busy), int'(model_busy(t)), t);
      expect_equal("rollback_frz", int'(rollback_frz), int'((t >= last_event + 1) && (t <= last_event + 4)), t);
      expect_equal("slot_count", int'(slot_count), model_count, t);
      expect_equal("slot_next", int'(slot_next), model_pointer, t);
      expect_equal("event_count", int'(event_count), model_events, t);

      // Length of every rollback, measured on the port
      if (rollback_busy && !busy_last) begin
        busy_from = t;
      end
      if (!rollback_busy && busy_last) begin
        busy_pulses++;
        if (t - busy_from != ROLLBACK_CYCLES) begin
          fail($sformatf("cycle %0d: rollback_busy high for %0d cycles from cycle %0d, expected %0d",
                         t, t - busy_from, busy_from, ROLLBACK_CYCLES));
        end
      end
      busy_last = rollback_busy;

      expected_take = (t >= 2) && take_at[t - 2];
      if (lane_snap_take != 8'h00 && lane_snap_take != 8'hFF) begin
        fail($sformatf("cycle %0d: snap_take differs between lanes", t));
      end
      if (lane_snap_take[0] && !expected_take) begin
        if (counted_at(t - 2)) begin
          fail($sformatf("cycle %0d: snap_take for counted stream %0d without boundary", t, t - 2));
        end else begin
          extra_takes++;
        end
      end
      if (!lane_snap_take[0] && expected_take) begin
        fail($sformatf("cycle %0d: snap_take missing for stream %0d", t, t - 2));
      end

      expected_load = (t >= 9) && (last_event == t - 9);
      if (lane_snap_load != {8{expected_load}}) begin
        fail($sformatf("cycle %0d: snap_load is %b, expected %b", t, lane_snap_load, expected_load));
      end

      model_step(t);

      // Lane input registers at edge t+1
      if (lane_snap_take[0]) begin
        take_edge = t + 1;
      end
      if (lane_snap_load[0]) begin
        check_restore(t);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int beat = 0; beat < 3; beat++) begin
          beat_history[lane][beat] = beat_history[lane][beat + 1];
        end
        beat_history[lane][3] = lane_snap_rdata[32*lane +: 32];
      end

      @(posedge clk);
    end

    if (restores.size() != 0) begin
      fail($sformatf("%s: %0d restores not loaded", name, restores.size()));
    end
    if (busy_pulses != int'(event_count)) begin
      fail($sformatf("%s: %0d rollback_busy pulses for %0d events", name, busy_pulses, event_count));
    end
    $display("%-28s cycles %6d  events %3d  model %3d  busy pulses %3d  slots %2d  zero restores %2d  extra takes %0d  errors %0d",
             name, cycles, event_count, model_events, busy_pulses, model_count, zero_restores, extra_takes, run_errors);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    int first;

    errors = 0;

    // Repeated events restore the same slot. The first one is a burst of
    // three clips, which is one event.
    plan(60, 11400);
    clip_at(10200, 3);
    clip_at(10300, 1);
    clip_at(11300, 1);
    run("repeated events");
    expect_equal("restores", restored_streams.size(), 3, 0);
    for (int i = 0; i < restored_streams.size(); i++) begin
      expect_equal("restored stream", restored_streams[i], cycle_of(7 * 1024), 0);
    end

    // A clip in every cycle around the snapshot write sequence of boundary 5,
    // then a second event that shows what the list kept
    for (int offset = -10; offset <= 20; offset++) begin
      plan(37, 7 * 1024 + 600);
      clip_at(5 * 1024 + offset, 1);
      clip_at(7 * 1024 + 500, 1);
      run($sformatf("write sequence %0d", offset));
      first = (offset < 0) ? 2 : 3;
      expect_equal("first restore", restored_streams[0], cycle_of(first * 1024), offset);
    end

    // An event 9 cycles after the previous one is not started, one 10 cycles
    // after it is. The counts are written out, not taken from the model.
    for (int spacing = ROLLBACK_CYCLES - 1; spacing <= ROLLBACK_CYCLES + 2; spacing++) begin
      plan(40, 3 * 1024);
      clip_at(2500, 1);
      clip_at(2500 + spacing, 1);
      run($sformatf("events %0d cycles apart", spacing));
      check_events($sformatf("clips %0d cycles apart", spacing), (spacing > ROLLBACK_CYCLES) ? 2 : 1);
    end

    // A clip held for 40 cycles starts an event in every tenth
    plan(40, 3 * 1024);
    clip_at(2500, 40);
    run("clip held 40 cycles");
    check_events("a clip held 40 cycles", 4);

    // Events before two slots exist restore zeros
    plan(45, 4300);
    clip_at(500, 1);
    clip_at(1500, 1);
    clip_at(2100, 1);
    clip_at(4200, 1);
    run("early events");
    expect_equal("zero restores", zero_restores, 4, 0);

    // One clip every 2,000 cycles over 70 intervals
    plan(51, 70 * 1024);
    for (int index = 2000; index < 70 * 1024; index += 2000) begin
      clip_at(index, 1);
    end
    run("clip every 2000");

    // One clip every 3,000 cycles over 70 intervals
    plan(51, 70 * 1024);
    for (int index = 3000; index < 70 * 1024; index += 3000) begin
      clip_at(index, 1);
    end
    run("clip every 3000");

    // Full list, wrapped pointer, then repeated events
    plan(33, 74 * 1024);
    clip_at(70 * 1024 + 100, 1);
    clip_at(71 * 1024 + 300, 1);
    clip_at(73 * 1024 + 10, 1);
    run("full list");
    for (int i = 0; i < restored_streams.size(); i++) begin
      expect_equal("restored stream", restored_streams[i], cycle_of(68 * 1024), i);
    end

    // Lanes invalid at the boundary stream: the snapshot moves to the first
    // counted stream after realignment
    plan(40, 4 * 1024 + 100);
    lose_alignment(2048, 12, 45);
    clip_at(4 * 1024 + 10, 1);
    run("alignment lost at boundary");
    expect_equal("restored stream", restored_streams[0], cycle_of(2048), 0);

    // Lanes invalid inside the write sequence
    plan(40, 4 * 1024 + 100);
    lose_alignment(2048 + 5, 9, 40);
    clip_at(4 * 1024 + 10, 1);
    run("alignment lost in write");
    expect_equal("restored stream", restored_streams[0], cycle_of(2048), 0);

    // snap_en low over boundary 2, rollback_en low for one clip
    plan(40, 4 * 1024 + 200);
    snap_enable(2000, 2100, 1'b0);
    rollback_enable(2400, 2600, 1'b0);
    clip_at(2500, 1);
    clip_at(4 * 1024 + 100, 1);
    run("enables");
    expect_equal("events", model_events, 1, 0);
    expect_equal("restored stream", restored_streams[0], cycle_of(1024), 0);

    if (errors == 0) begin
      $display("PASS top_snap_tb");
    end else begin
      $display("FAIL top_snap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */
