--- a/rtl/rdv_counters.v
+++ b/rtl/rdv_counters.v
@@ -51,19 +51,27 @@
       reg  [15:0] high;
       wire        low_gclk;
       wire        high_gclk;
+      wire        low_full;
+      wire        high_full;
+      wire        at_top;
+
+      // A count at 0xFFFFFFFF holds until a clear or reset
+      assign low_full  = &low;
+      assign high_full = &high;
+      assign at_top    = low_full & high_full;
 
       // The upper half is clocked only when the lower half wraps, which keeps
       // its carry off the lower half's adder and its flops idle.
       rdv_clock_gate u_low_gate (
         .clk     (clk),
-        .enable  (count_step[counter] | clear | ~rst_n),
+        .enable  ((count_step[counter] & ~at_top) | clear | ~rst_n),
         .scan_en (scan_en),
         .gclk    (low_gclk)
       );
 
       rdv_clock_gate u_high_gate (
         .clk     (clk),
-        .enable  ((count_step[counter] & (&low)) | clear | ~rst_n),
+        .enable  ((count_step[counter] & low_full & ~high_full) | clear | ~rst_n),
         .scan_en (scan_en),
         .gclk    (high_gclk)
       );
