# eco2: STATUS bit 1 (SATURATED), the OR of the five word counters at 0xFFFFFFFF,
# selected by the STATUS address alone.  Applied with patch -p1 to a copy of rtl/.
--- a/rtl/rdv_axi_slave.v
+++ b/rtl/rdv_axi_slave.v
@@ -45,7 +45,8 @@
   input  wire [31:0] reg_resends,
   input  wire [31:0] reg_aborts,
   input  wire [15:0] reg_sweep_last,
-  input  wire [15:0] reg_sweep_max
+  input  wire [15:0] reg_sweep_max,
+  input  wire        reg_saturated
 );
 
   localparam [31:0] BLOCK_ID = 32'h4E524456;
@@ -187,7 +188,7 @@
     case (axi_araddr[11:2])
       10'h000: read_value = BLOCK_ID;
       10'h001: read_value = {31'd0, reg_scan_enable};
-      10'h002: read_value = {31'd0, reg_memories_cleared};
+      10'h002: read_value = {30'd0, reg_saturated, reg_memories_cleared};
       10'h003: read_value = {16'd0, reg_timeout};
       10'h004: read_value = {24'd0, reg_path_mask};
       10'h005: read_value = {29'd0, reg_retry_limit};
--- a/rtl/rdv_counters.v
+++ b/rtl/rdv_counters.v
@@ -24,7 +24,8 @@
   output wire [31:0] resends,
   output wire [31:0] aborts,
   output reg  [15:0] sweep_last,
-  output reg  [15:0] sweep_max
+  output reg  [15:0] sweep_max,
+  output wire        saturated
 );
 
   localparam [3:0] CODE_COMPLETE = 4'd2;
@@ -36,6 +37,7 @@
 
   wire [4:0]   count_step;
   wire [159:0] count_value;
+  wire [4:0]   count_top;
 
   assign count_step[0] = sts_valid;
   assign count_step[1] = sts_valid & (sts_code == CODE_COMPLETE);
@@ -94,9 +96,13 @@
       end
 
       assign count_value[counter*32 +: 32] = {high, low};
+      assign count_top[counter] = at_top;
     end
   endgenerate
 
+  // STATUS.SATURATED: some word counter holds 0xFFFFFFFF
+  assign saturated = |count_top;
+
   assign events      = count_value[31:0];
   assign completions = count_value[63:32];
   assign drops       = count_value[95:64];
--- a/rtl/rdv_top.v
+++ b/rtl/rdv_top.v
@@ -389,6 +389,7 @@
   wire [31:0] count_aborts;
   wire [15:0] sweep_last;
   wire [15:0] sweep_max;
+  wire        counters_saturated;
 
   rdv_counters u_counters (
     .clk              (clk),
@@ -407,7 +408,8 @@
     .resends          (count_resends),
     .aborts           (count_aborts),
     .sweep_last       (sweep_last),
-    .sweep_max        (sweep_max)
+    .sweep_max        (sweep_max),
+    .saturated        (counters_saturated)
   );
 
   // ==========================================================================
@@ -485,7 +487,8 @@
     .reg_resends          (count_resends),
     .reg_aborts           (count_aborts),
     .reg_sweep_last       (sweep_last),
-    .reg_sweep_max        (sweep_max)
+    .reg_sweep_max        (sweep_max),
+    .reg_saturated        (counters_saturated)
   );
 
   // ==========================================================================
