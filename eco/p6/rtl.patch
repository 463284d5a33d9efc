diff --git a/rtl/capture.sv b/rtl/capture.sv
index ebaafc6..8ac1544 100644
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -86,6 +86,7 @@ module capture
   logic                 vsync_polarity;
   logic [11:0]          hsync_width;
   logic [LINE_BITS-1:0] vsync_width;
+  logic                 vsync_settled;
   logic                 line_start;
   logic                 vsync_edge;
 
@@ -100,7 +101,8 @@ module capture
     .level_previous (hsync_previous),
     .count_enable   (1'b1),
     .polarity       (hsync_polarity),
-    .active_width   (hsync_width)
+    .active_width   (hsync_width),
+    .settled        ()
   );
 
   // vsync runs are counted in lines
@@ -114,20 +116,24 @@ module capture
     .level_previous (vsync_previous),
     .count_enable   (line_start),
     .polarity       (vsync_polarity),
-    .active_width   (vsync_width)
+    .active_width   (vsync_width),
+    .settled        (vsync_settled)
   );
 
   // active edges
   // While capture runs the matched entry's polarities are used. A capture
   // reset clears the measured ones, and an active-high vsync would then
-  // move the first frame start after the reset by a whole frame.
+  // move the first frame start after the reset by a whole frame. Otherwise
+  // vsync edges count only once both vsync levels have a whole run, so
+  // that no frame is measured from an edge of the wrong level.
   logic hsync_active_level;
   logic vsync_active_level;
 
   assign hsync_active_level = fifo_reset_n ? window_hsync_polarity : hsync_polarity;
   assign vsync_active_level = fifo_reset_n ? window_vsync_polarity : vsync_polarity;
   assign line_start         = hsync == hsync_active_level && hsync_previous != hsync_active_level;
-  assign vsync_edge         = vsync == vsync_active_level && vsync_previous != vsync_active_level;
+  assign vsync_edge         = vsync == vsync_active_level && vsync_previous != vsync_active_level
+                              && (fifo_reset_n || vsync_settled);
 
   // ------------------------------------------------------------------------
   // Position of the present pair
diff --git a/rtl/capture_sync_duty.sv b/rtl/capture_sync_duty.sv
index bf49795..559bd20 100644
--- a/rtl/capture_sync_duty.sv
+++ b/rtl/capture_sync_duty.sv
@@ -15,7 +15,8 @@ module capture_sync_duty #(
   input  logic             count_enable,
 
   output logic             polarity,
-  output logic [WIDTH-1:0] active_width
+  output logic [WIDTH-1:0] active_width,
+  output logic             settled
 );
 
   localparam logic [WIDTH-1:0] RUN_MAX = '1;
@@ -24,6 +25,11 @@ module capture_sync_duty #(
   logic [WIDTH-1:0] run_length;
   logic [WIDTH-1:0] high_length;
   logic [WIDTH-1:0] low_length;
+  logic             run_whole;
+  logic             high_whole;
+  logic             low_whole;
+  logic [WIDTH-1:0] high_compared;
+  logic [WIDTH-1:0] low_compared;
 
   logic             run_clock;
   logic             high_clock;
@@ -55,6 +61,16 @@ module capture_sync_duty #(
     end
   end
 
+  // A reset cuts the run in progress, so the run counts as whole only
+  // from the first transition after the reset
+  always_ff @(posedge run_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      run_whole <= 1'b0;
+    end else if (transition) begin
+      run_whole <= 1'b1;
+    end
+  end
+
   // last complete run of each level
   clock_gate u_high_gate (
     .clock       (cap_clk),
@@ -73,25 +89,36 @@ module capture_sync_duty #(
   always_ff @(posedge high_clock or negedge reset_n) begin
     if (!reset_n) begin
       high_length <= '0;
+      high_whole  <= 1'b0;
     end else begin
       high_length <= run_length;
+      high_whole  <= run_whole;
     end
   end
 
   always_ff @(posedge low_clock or negedge reset_n) begin
     if (!reset_n) begin
       low_length <= '0;
+      low_whole  <= 1'b0;
     end else begin
       low_length <= run_length;
+      low_whole  <= run_whole;
     end
   end
 
-  // The shorter level is the active one, and a tie reads as active low
+  // The shorter level is the active one, and a tie reads as active low.
+  // A level with no whole run since reset counts as saturated, so that a
+  // run cut by a capture reset is never taken for the active one.
+  assign high_compared = high_whole ? high_length : RUN_MAX;
+  assign low_compared  = low_whole ? low_length : RUN_MAX;
+
   always_ff @(posedge cap_clk or negedge reset_n) begin
     if (!reset_n) begin
       polarity <= 1'b0;
+      settled  <= 1'b0;
     end else begin
-      polarity <= high_length < low_length;
+      polarity <= high_compared < low_compared;
+      settled  <= high_whole && low_whole;
     end
   end
 
diff --git a/rtl/timing_controller_period.sv b/rtl/timing_controller_period.sv
index 28dac5c..fad00e3 100644
--- a/rtl/timing_controller_period.sv
+++ b/rtl/timing_controller_period.sv
@@ -73,8 +73,13 @@ module timing_controller_period (
         settling <= 1'b1;
         count    <= '0;
       end else if (hsync_polarity != polarity_last) begin
+        // The count runs on from the last edge, so that the period still
+        // saturates 65,535 cycles after it. A saturation load that this
+        // cycle skips is made in the next one.
         counting <= 1'b0;
-        count    <= '0;
+        if (!count_end && count != 16'hFFFF) begin
+          count <= count + 16'd1;
+        end
       end else if (active_edge && settling) begin
         settling <= 1'b0;
       end else if (active_edge) begin
