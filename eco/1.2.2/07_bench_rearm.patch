# ============================================================================
# 07_bench_rearm.patch    Event spacing and sustained clip runs
# ============================================================================
--- a/tb/orr_tb.sv
+++ b/tb/orr_tb.sv
@@ -44,9 +44,11 @@
   localparam int  STIM_STREAM   = 1;
   localparam int  STIM_DC       = 2;
   localparam int  STIM_CASE     = 3;
+  localparam int  STIM_LEVEL    = 4;
 
   localparam int  WATCH_STREAM  = 1;
   localparam int  WATCH_CASE    = 2;
+  localparam int  WATCH_LEVEL   = 3;
 
   // Register map
   localparam logic [31:0] REG_ID      = 32'h0000_0000;
@@ -231,6 +233,9 @@
   logic [11:0]  dc_code      = '0;
   int           dc_clip      = -1;
   logic         end_armed    = 1'b0;
+  int           clip_from    = -1;
+  int           clip_to      = -1;
+  int           clip_single [2] = '{-1, -1};
 
   logic [31:0]  meta  [16];
   logic [195:0] stim  [MAX_CYCLES];
@@ -246,6 +251,20 @@
     return 12'(code - 2040);
   endfunction
 
+  // Own code and trim of every sub-ADC in the level traffic, so that the four
+  // beats of each lane's snapshot differ and a lost or moved beat shows
+  function automatic logic signed [11:0] level_code(input int sub_adc);
+    return 12'(120 * sub_adc - 900);
+  endfunction
+
+  function automatic logic [7:0] level_trim(input int sub_adc);
+    return 8'(9 * sub_adc - 70);
+  endfunction
+
+  function automatic logic level_clipped(input int cycle);
+    return (cycle >= clip_from && cycle <= clip_to) || cycle == clip_single[0] || cycle == clip_single[1];
+  endfunction
+
   function automatic logic [24:0] make_word(int lane, int cycle);
     int index;
     case (stim_mode)
@@ -258,6 +277,12 @@
         end
         return {cycle % MARKER_PERIOD == 0, dc_code, dc_code};
       end
+      STIM_LEVEL: begin
+        if (level_clipped(cycle)) begin
+          return {cycle % MARKER_PERIOD == 0, 12'h7FF, 12'h7FF};
+        end
+        return {cycle % MARKER_PERIOD == 0, level_code(2 * lane + 1), level_code(2 * lane)};
+      end
       STIM_CASE: begin
         index = cycle - stim_base;
         if (index >= 0 && index < n_cycles) begin
@@ -739,6 +764,7 @@
     case (watch_mode)
       WATCH_STREAM: watch_stream(!last_valid);
       WATCH_CASE:   watch_case(!last_valid);
+      WATCH_LEVEL:  watch_level();
       default: ;
     endcase
     last_valid = 1'b1;
@@ -1717,8 +1743,8 @@
 
   // Rollback to a DC snapshot with zero upper beats: a code below 1,024
   // keeps the power estimate under bit 16, and skew and trim stay 0. Only
-  // one stream cycle is clipped, because an event nine cycles after the last
-  // reaches the lanes while the previous load still holds the restore line.
+  // one stream cycle is clipped. Events in quick succession are the subject
+  // of the event_spacing and sustained_clip runs.
   // Rollback is then switched off and a full-scale input freezes the
   // estimators long before their next block update.
   task automatic check_dc_restore();
@@ -1856,9 +1882,283 @@
   endtask
 
   // ==========================================================================
+  // Runs: event spacing and sustained clip
+  // ==========================================================================
+
+  // Events are at least EVENT_GAP stream cycles apart. A clip in the cycles
+  // before that belongs to the event in progress.
+  localparam int INTERVAL       = 1024;
+  localparam int EVENT_GAP      = 10;
+  localparam int SPACING_LAST   = 18;
+  localparam int SUSTAIN_FIRST  = 4 * INTERVAL - 30;
+  localparam int SUSTAIN_LENGTH = 60;
+  localparam int SLOT_1_UPDATES = 3;
+
+  int level_aligned = 0;      // stream cycle of aligned cycle 0
+
+  // Every valid sample is its sub-ADC's code, or full scale and flagged
+  task automatic watch_level();
+    logic signed [11:0] sample;
+    for (int s = 0; s < 16; s++) begin
+      sample = out_sample[12 * s +: 12];
+      if (out_overrange[s] ? sample != 12'sd2047 : sample != level_code(s)) begin
+        fail($sformatf("output sample %0d is %0d with overrange %0d, expected %0d or flagged full scale",
+                       s, sample, out_overrange[s], level_code(s)));
+      end
+    end
+  endtask
+
+  // Offset, power and skew estimates after a number of block updates on the
+  // constant codes, with the written trim. Slot k holds 4k-1 updates.
+  function automatic logic [63:0] level_state(input int sub_adc, input int updates);
+    longint code;
+    longint difference;
+    longint target [3];
+    longint value [3];
+    code       = longint'(level_code(sub_adc));
+    difference = longint'(level_code((sub_adc + 1) % 16)) - longint'(level_code((sub_adc + 15) % 16));
+    target[0]  = (256 * code) >>> 4;
+    target[1]  = (256 * code * code) >>> 12;
+    target[2]  = (256 * code * difference) >>> 13;
+    value      = '{0, 0, 0};
+    repeat (updates) begin
+      for (int f = 0; f < 3; f++) begin
+        value[f] = value[f] + ((target[f] - value[f]) >>> 3);
+      end
+    end
+    return {level_trim(sub_adc), value[2][19:0], value[1][19:0], value[0][15:0]};
+  endfunction
+
+  // Events that clips in the given stream cycles start, in ascending order
+  function automatic int events_of(input int clipped [$]);
+    int count;
+    int busy_to;
+    count   = 0;
+    busy_to = -EVENT_GAP;
+    foreach (clipped[i]) begin
+      if (clipped[i] > busy_to) begin
+        count++;
+        busy_to = clipped[i] + EVENT_GAP - 1;
+      end
+    end
+    return count;
+  endfunction
+
+  // Polled, not waited on, because the bounds are local values
+  task automatic wait_stream(input int cycle);
+    while (newest_lane_cycle() < cycle) @(posedge core_clk);
+  endtask
+
+  task automatic wait_output(input int index);
+    while (out_index < index) @(posedge core_clk);
+  endtask
+
+  task automatic start_level_traffic();
+    if (!clocks_go) random_phases();
+    clocks_go  = 1'b1;
+    stim_mode  = STIM_LEVEL;
+    watch_mode = WATCH_LEVEL;
+    fork
+      begin
+        repeat (16) @(posedge core_clk);
+        #(0.2);
+        core_rst_n = 1'b1;
+      end
+      begin
+        repeat (4) @(posedge hclk);
+        #(AHB_DRIVE);
+        hresetn = 1'b1;
+      end
+    join
+    check_on = 1'b1;
+    repeat (8) @(posedge hclk);
+
+    // Trims written with the lanes in reset are part of every snapshot
+    for (int k = 0; k < 8; k++) begin
+      reg_write(lane_reg(k, LANE_TRIM0), 32'(level_trim(2 * k)));
+      reg_write(lane_reg(k, LANE_TRIM1), 32'(level_trim(2 * k + 1)));
+    end
+    wait (lane_cycle[0] % MARKER_PERIOD == 10);
+    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b1;
+    level_aligned = next_marker(newest_lane_cycle()) + ALIGN_DELAY;
+    wait_rise(0, 400, "alignment of the level traffic");
+  endtask
+
+  // Full scale on every lane from a few cycles ahead, so that all lanes
+  // change in the same stream cycle
+  task automatic level_hold(input logic on);
+    if (on) begin
+      clip_from = newest_lane_cycle() + 4;
+      clip_to   = 32'h7FFF_FFFF;
+    end else begin
+      clip_to = newest_lane_cycle() + 4;
+    end
+  endtask
+
+  task automatic check_slots(input int slots, input string when);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[14:8] != 7'(slots) || data[1:0] != 2'b01) begin
+      fail($sformatf("STATUS 0x%08h %s: %0d valid slots, expected %0d, aligned and no rollback",
+                     data, when, data[14:8], slots));
+    end
+  endtask
+
+  // EVENTS against the rule's count. The count goes on from the value read,
+  // so that one wrong event fails once.
+  task automatic check_events(inout int events, input string when);
+    logic [31:0] data;
+    reg_read(REG_EVENTS, data);
+    if (data != 32'(events)) begin
+      fail($sformatf("EVENTS %s reads %0d, expected %0d", when, data, events));
+      events = int'(data);
+    end
+  endtask
+
+  // Rollback off and full scale on every lane freeze the estimators well
+  // before their next block update after the last load. The states of all
+  // 16 sub-ADCs must then equal slot 1. CTRL is left at 0.
+  task automatic check_restored(input string when, inout int events, input int slots);
+    logic [31:0] low_word;
+    logic [31:0] high_word;
+    logic [63:0] expected;
+    reg_write(REG_CTRL, 32'h0);
+    repeat (8) @(posedge core_clk);
+    level_hold(1'b1);
+    repeat (40) @(posedge core_clk);
+    for (int k = 0; k < 8; k++) begin
+      for (int sub = 0; sub < 2; sub++) begin
+        reg_read(lane_reg(k, LANE_EST0_LO + 2 * sub), low_word);
+        reg_read(lane_reg(k, LANE_EST0_HI + 2 * sub), high_word);
+        expected = level_state(2 * k + sub, SLOT_1_UPDATES);
+        if ({high_word, low_word} !== expected) begin
+          fail($sformatf("%s: sub-ADC %0d state 0x%016h, slot 1 holds 0x%016h (off %0d/%0d pow %0d/%0d skw %0d/%0d trim %0d/%0d)",
+                         when, 2 * k + sub, {high_word, low_word}, expected,
+                         $signed(low_word[15:0]), $signed(expected[15:0]),
+                         {high_word[3:0], low_word[31:16]}, expected[35:16],
+                         $signed(high_word[23:4]), $signed(expected[55:36]),
+                         $signed(high_word[31:24]), $signed(expected[63:56])));
+        end
+      end
+      if (lane_trim[k] !== {level_trim(2 * k + 1), level_trim(2 * k)}) begin
+        fail($sformatf("%s: lane%0d_trim 0x%04h differs from slot 1", when, k, lane_trim[k]));
+      end
+    end
+    check_events(events, when);
+    check_slots(slots, when);
+    level_hold(1'b0);
+    repeat (16) @(posedge core_clk);
+  endtask
+
+  // Every domain back in reset and the output monitor cleared, so that the
+  // rollback run can start the event tests from reset after its case. The
+  // lane clocks keep their phases, because a phase changed under a running
+  // clock would schedule its next edge in the past.
+  task automatic restart_from_reset();
+    check_on    = 1'b0;
+    stim_mode   = STIM_ZERO;
+    watch_mode  = 0;
+    end_armed   = 1'b0;
+    dc_clip     = -1;
+    clip_from   = -1;
+    clip_to     = -1;
+    clip_single = '{-1, -1};
+    core_rst_n  = 1'b0;
+    hresetn     = 1'b0;
+    for (int k = 0; k < 8; k++) lane_rst_n[k] = 1'b0;
+    repeat (32) @(posedge core_clk);
+    last_valid = 1'b0;
+    rises      = 0;
+    falls      = 0;
+    out_index  = 0;
+  endtask
+
+  // Pairs of clipped stream cycles at every spacing from one under the
+  // minimum to eight over it, in random order. Snapshots stop after slot 2,
+  // so that every event from interval 3 on restores slot 1.
+  task automatic run_event_spacing();
+    int spacings [$];
+    int pick;
+    int spacing;
+    int first;
+    int events;
+
+    start_level_traffic();
+    wait_output(2 * INTERVAL + 100);
+    check_slots(2, "after two snapshots");
+    reg_write(REG_CTRL, 32'h2);
+    wait_stream(level_aligned + 3 * INTERVAL);
+
+    for (int d = EVENT_GAP - 1; d <= SPACING_LAST; d++) begin
+      spacings.push_back(d);
+    end
+    events = 0;
+    while (spacings.size() > 0) begin
+      pick    = random_range(0, spacings.size() - 1);
+      spacing = spacings[pick];
+      spacings.delete(pick);
+      first   = newest_lane_cycle() + 16;
+      clip_single = '{first, first + spacing};
+      events += events_of('{first, first + spacing});
+      wait_stream(first + spacing + 40);
+      check_restored($sformatf("after clips %0d cycles apart", spacing), events, 1);
+      reg_write(REG_CTRL, 32'h2);
+      repeat (16) @(posedge core_clk);
+    end
+    $display("event spacing: EVENTS %0d after clip pairs %0d to %0d cycles apart", events, EVENT_GAP - 1, SPACING_LAST);
+  endtask
+
+  // Full scale on every lane for SUSTAIN_LENGTH cycles across boundary 4,
+  // with rollback on. Then one clip 10 cycles before boundary 6, whose take
+  // goes ahead, and one 9 cycles before boundary 7, whose take is skipped.
+  task automatic run_sustained_clip();
+    int clipped [$];
+    int events;
+
+    start_level_traffic();
+    clip_from = level_aligned + SUSTAIN_FIRST;
+    clip_to   = clip_from + SUSTAIN_LENGTH - 1;
+    wait_output(3 * INTERVAL + 100);
+    check_slots(3, "after three snapshots");
+    for (int cycle = clip_from; cycle <= clip_to; cycle++) begin
+      clipped.push_back(cycle);
+    end
+    events = events_of(clipped);
+    wait_stream(clip_to + 40);
+    check_restored($sformatf("after %0d clipped cycles", SUSTAIN_LENGTH), events, 1);
+    $display("sustained clip: EVENTS %0d after %0d clipped cycles", events, SUSTAIN_LENGTH);
+
+    // Snapshots back on once boundary 5 has passed in the hold
+    wait_output(5 * INTERVAL + 80);
+    reg_write(REG_CTRL, 32'h3);
+    clip_single = '{level_aligned + 6 * INTERVAL - EVENT_GAP, level_aligned + 7 * INTERVAL - EVENT_GAP + 1};
+    wait_output(6 * INTERVAL + 100);
+    events++;
+    check_events(events, "after a clip 10 cycles before boundary 6");
+    check_slots(2, "after a clip 10 cycles before boundary 6");
+    wait_stream(clip_single[1] + 40);
+    events++;
+    check_restored("after a clip 9 cycles before boundary 7", events, 1);
+    reg_write(REG_CTRL, 32'h3);
+  endtask
+
+  // ==========================================================================
   // Model cases
   // ==========================================================================
 
+  // Cases of the bench's own source tree, so that a patched copy of the bench
+  // reads the cases that its own model wrote
+  function automatic string case_root();
+    string source;
+    int    slash;
+    source = `__FILE__;
+    slash  = -1;
+    for (int i = 0; i < source.len(); i++) begin
+      if (source[i] == "/") slash = i;
+    end
+    return {source.substr(0, slash), "../tests/cases"};
+  endfunction
+
   task automatic run_case(input string name);
     string       folder;
     int          handle;
@@ -1877,7 +2177,7 @@
     logic [1023:0] final_state;
     real         samples_per_cycle;
 
-    if (!$value$plusargs("case_root=%s", folder)) folder = "tests/cases";
+    if (!$value$plusargs("case_root=%s", folder)) folder = case_root();
     folder = {folder, "/", name, "/"};
     handle = $fopen({folder, "meta.hex"}, "r");
     if (handle == 0) begin
@@ -2053,12 +2353,13 @@
     for (int k = 0; k < 8; k++) deskew_read[k] = 0;
 
     case (test_name)
-      "restart":    limit_us = 12.0;
-      "reset_all":  limit_us = 30.0;
-      "rollback":   limit_us = 30.0;
-      "regs":       limit_us = 50.0;
-      "long_run":   limit_us = 100.0;
-      default:      limit_us = 20.0;
+      "restart":        limit_us = 12.0;
+      "reset_all":      limit_us = 30.0;
+      "rollback":       limit_us = 80.0;
+      "regs":           limit_us = 50.0;
+      "long_run":       limit_us = 100.0;
+      "event_spacing":  limit_us = 30.0;
+      default:          limit_us = 20.0;
     endcase
     fork
       begin
@@ -2069,12 +2370,21 @@
     join_none
 
     case (test_name)
-      "restart":    run_restart();
-      "reset_lane": run_reset_lane();
-      "reset_core": run_reset_core();
-      "reset_all":  run_reset_all();
-      "regs":       run_regs();
-      default:      run_case(test_name);
+      "restart":        run_restart();
+      "reset_lane":     run_reset_lane();
+      "reset_core":     run_reset_core();
+      "reset_all":      run_reset_all();
+      "regs":           run_regs();
+      "event_spacing":  run_event_spacing();
+      "sustained_clip": run_sustained_clip();
+      "rollback": begin
+        run_case("rollback");
+        restart_from_reset();
+        run_event_spacing();
+        restart_from_reset();
+        run_sustained_clip();
+      end
+      default:          run_case(test_name);
     endcase
     finish_run();
   end
--- a/tb/orr_mask_tb.sv
+++ b/tb/orr_mask_tb.sv
@@ -930,8 +930,8 @@
 
     // Lane 5 sticks unmasked, so rollbacks follow each other, and its mask
     // bit is written while one is in progress. The write cannot miss one:
-    // each rollback lasts eight of every nine cycles, and the ninth starts
-    // the next.
+    // each rollback lasts nine of every ten cycles, and the tenth starts the
+    // next.
     wait_lane_edge(5);
     lane_stuck[5] = 1'b1;
     core_wait(64);
