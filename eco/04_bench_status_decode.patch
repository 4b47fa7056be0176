# ============================================================================
# 04_bench_status_decode.patch    ERROR address after the status registers
# ============================================================================
--- a/tb/orr_tb.sv
+++ b/tb/orr_tb.sv
@@ -1572,7 +1572,7 @@
     // Errors
     expect_error(32'h0000_0010, 1'b0, 3'd2);
     expect_error(32'h0000_00FC, 1'b1, 3'd2);
-    expect_error(32'h0000_010C, 1'b0, 3'd2);
+    expect_error(32'h0000_0110, 1'b0, 3'd2);
     expect_error(32'h0000_0200, 1'b1, 3'd2);
     expect_error(32'h0000_0FFC, 1'b0, 3'd2);
     expect_error(32'h0000_1800, 1'b0, 3'd2);
--- a/tb/top_ahb_tb.sv
+++ b/tb/top_ahb_tb.sv
@@ -418,7 +418,7 @@
     expect_error(32'h1001, 1'b1, 3'd2, "lane misaligned");
     expect_error(32'h0010, 1'b0, 3'd2, "gap");
     expect_error(32'h00FC, 1'b1, 3'd2, "gap");
-    expect_error(32'h010C, 1'b0, 3'd2, "after ALIGNS");
+    expect_error(32'h0110, 1'b0, 3'd2, "after FRZ_MASK");
     expect_error(32'h0200, 1'b0, 3'd2, "gap");
     expect_error(32'h0FFC, 1'b1, 3'd2, "below lanes");
     expect_error(32'h1800, 1'b0, 3'd2, "above lanes");
