--- a/rtl/banburyn_core.sv
+++ b/rtl/banburyn_core.sv
@@ -371,9 +371,15 @@
   // video output
   logic [15:0] vid_data_func;
 
+  // Clear the outputs at their own edge while the datapath is held, never
+  // through rst_dp_n, whose assertion is not timed against vid_div
+  logic video_clear;
+  assign video_clear = ~test_mode & (dp_reset | dp_hold);
+
   video_out u_video_out (
     .vid_clk_div (vid_div_clk),
-    .rst_n       (rst_dp_n),
+    .rst_n       (rst_sys_n),
+    .clear       (video_clear),
     .lv          (engine_lv),
     .symbol      (engine_symbol),
     .vid_lv      (vid_lv),
--- a/rtl/video_out.sv
+++ b/rtl/video_out.sv
@@ -3,6 +3,7 @@
 module video_out (
   input  logic            vid_clk_div,
   input  logic            rst_n,
+  input  logic            clear,
   input  logic [3:0]      lv,
   input  logic [3:0][3:0] symbol,
   output logic [3:0]      vid_lv,
@@ -13,6 +14,9 @@
     if (!rst_n) begin
       vid_lv   <= '0;
       vid_data <= '0;
+    end else if (clear) begin
+      vid_lv   <= '0;
+      vid_data <= '0;
     end else begin
       vid_lv   <= lv;
       vid_data <= symbol;
