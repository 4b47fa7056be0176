# ============================================================================
# 01_rtl_freeze_mask.patch    FRZ_MASK register, freeze and event masks
# ============================================================================
--- a/rtl/top/orr_top.sv
+++ b/rtl/top/orr_top.sv
@@ -416,6 +416,8 @@
   logic [15:0]  asm_clip;
   logic [7:0]   asm_marker;
   logic [7:0]   asm_valid;
+  logic [15:0]  event_clip;
+  logic [7:0]   frz_mask;
 
   top_assemble u_assemble (
     .clk        (core_clock),
@@ -424,8 +426,10 @@
     .smp_clip   (smp_clip),
     .smp_marker (smp_marker),
     .smp_valid  (smp_valid),
+    .frz_mask   (frz_mask),
     .asm_data   (asm_data),
     .asm_clip   (asm_clip),
+    .event_clip (event_clip),
     .asm_marker (asm_marker),
     .asm_valid  (asm_valid),
     .nbr_data   (nbr_data)
@@ -441,6 +445,7 @@
     .clk          (core_clock),
     .rst_n        (core_rst_top_n),
     .frz_req      (frz_req),
+    .frz_mask     (frz_mask),
     .aligned_frz  (aligned_frz),
     .event_now    (event_now),
     .rollback_frz (rollback_frz),
@@ -563,7 +568,7 @@
     .aligned         (aligned),
     .aligned_next    (aligned_next),
     .asm_valid       (asm_valid),
-    .asm_clip        (asm_clip),
+    .event_clip      (event_clip),
     .lane_snap_wdata (snap_wdata),
     .lane_snap_take  (snap_take),
     .lane_snap_load  (snap_load),
@@ -608,7 +613,8 @@
     .reg_wr         (reg_wr),
     .reg_addr       (reg_addr),
     .reg_wdata      (reg_wdata),
-    .reg_rdata      (reg_rdata)
+    .reg_rdata      (reg_rdata),
+    .frz_mask       (frz_mask)
   );
 
 endmodule
--- a/rtl/top/top_ahb.sv
+++ b/rtl/top/top_ahb.sv
@@ -42,7 +42,8 @@
   output logic         reg_wr,
   output logic [5:0]   reg_addr,
   output logic [31:0]  reg_wdata,
-  input  logic [255:0] reg_rdata
+  input  logic [255:0] reg_rdata,
+  output logic [7:0]   frz_mask
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4F52_5201;
@@ -73,7 +74,7 @@
   assign accept     = hsel & hready & htrans[1] & hreadyout;
   assign size_ok    = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
   assign hit_top    = (haddr[31:4] == 28'h0000000);
-  assign hit_status = (haddr[31:4] == 28'h0000010) && (haddr[3:2] != 2'd3);
+  assign hit_status = (haddr[31:4] == 28'h0000010);
   assign hit_lane   = (haddr[31:11] == 21'd2);
   assign hit_core   = hit_status | hit_lane;
 
@@ -293,7 +294,8 @@
     .reg_wr         (reg_wr),
     .reg_addr       (reg_addr),
     .reg_wdata      (reg_wdata),
-    .reg_rdata      (reg_rdata)
+    .reg_rdata      (reg_rdata),
+    .frz_mask       (frz_mask)
   );
 
 endmodule
--- a/rtl/top/top_assemble.sv
+++ b/rtl/top/top_assemble.sv
@@ -11,10 +11,12 @@
   input  logic [15:0]  smp_clip,
   input  logic [7:0]   smp_marker,
   input  logic [7:0]   smp_valid,
+  input  logic [7:0]   frz_mask,
 
   // Assembly registers
   output logic [191:0] asm_data,
   output logic [15:0]  asm_clip,
+  output logic [15:0]  event_clip,
   output logic [7:0]   asm_marker,
   output logic [7:0]   asm_valid,
 
@@ -43,6 +45,26 @@
   end
 
   // ==========================================================================
+  // Event clip register
+  // ==========================================================================
+
+  // The mask is taken here, one stage ahead of the event detection, so that
+  // no gate enters the event OR. Lane k carries samples 2k and 2k+1.
+  logic [15:0] clip_mask;
+
+  for (genvar k = 0; k < 8; k++) begin : g_clip_mask
+    assign clip_mask[2*k +: 2] = {2{frz_mask[k]}};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_clip <= '0;
+    end else begin
+      event_clip <= smp_clip & ~clip_mask;
+    end
+  end
+
+  // ==========================================================================
   // Neighbour transport
   // ==========================================================================
 
--- a/rtl/top/top_freeze.sv
+++ b/rtl/top/top_freeze.sv
@@ -6,6 +6,7 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic [7:0] frz_req,
+  input  logic [7:0] frz_mask,
   input  logic       aligned_frz,
   input  logic       event_now,
   input  logic       rollback_frz,
@@ -18,7 +19,7 @@
     if (!rst_n) begin
       frz_hold <= 1'b1;
     end else begin
-      frz_hold <= (|frz_req) | ~aligned_frz | event_now | rollback_frz;
+      frz_hold <= (|(frz_req & ~frz_mask)) | ~aligned_frz | event_now | rollback_frz;
     end
   end
 
--- a/rtl/top/top_regbus.sv
+++ b/rtl/top/top_regbus.sv
@@ -33,7 +33,8 @@
   output logic         reg_wr,
   output logic [5:0]   reg_addr,
   output logic [31:0]  reg_wdata,
-  input  logic [255:0] reg_rdata
+  input  logic [255:0] reg_rdata,
+  output logic [7:0]   frz_mask
 );
 
   localparam int READ_WAIT = 2 + 2 * LANE_BUS_STAGES;
@@ -154,6 +155,18 @@
   end
 
   // --------------------------------------------------------------------------
+  // Freeze mask
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frz_mask <= 8'd0;
+    end else if (state == IDLE && req_sync && !payload_lane && payload_write && payload_reg[1:0] == 2'd3) begin
+      frz_mask <= payload_wdata[7:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
 
@@ -162,7 +175,7 @@
       2'd0:    status_word = {10'd0, status_next, 1'b0, status_count, 6'd0, status_busy, status_aligned};
       2'd1:    status_word = {16'd0, event_count};
       2'd2:    status_word = {16'd0, align_count};
-      default: status_word = 32'd0;
+      default: status_word = {24'd0, frz_mask};
     endcase
   end
 
--- a/rtl/top/top_snap.sv
+++ b/rtl/top/top_snap.sv
@@ -11,7 +11,7 @@
   input  logic         aligned,
   input  logic         aligned_next,
   input  logic [7:0]   asm_valid,
-  input  logic [15:0]  asm_clip,
+  input  logic [15:0]  event_clip,
   input  logic [255:0] lane_snap_wdata,
   output logic [7:0]   lane_snap_take,
   output logic [7:0]   lane_snap_load,
@@ -35,7 +35,7 @@
   logic clipped;
 
   assign counted   = aligned & (&asm_valid);
-  assign clipped   = |asm_clip;
+  assign clipped   = |event_clip;
   assign event_now = clipped & counted & rollback_en & ~rollback_busy;
 
   // --------------------------------------------------------------------------
