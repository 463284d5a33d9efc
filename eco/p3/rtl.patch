diff --git a/rtl/config_port.sv b/rtl/config_port.sv
index 60efb27..30d4ff5 100644
--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -45,6 +45,7 @@ module config_port
   output logic [7:0]                  mode_hsync_polarity,
   output logic [7:0]                  mode_vsync_polarity,
   output logic [7:0][15:0]            mode_hsync_period,
+  output logic [7:0][11:0]            mode_hsync_width,
   output logic [7:0][11:0]            mode_divider,
   output logic [7:0][PIXEL_BITS-1:0]  mode_h_start,
   output logic [7:0][PIXEL_BITS-1:0]  mode_h_width,
@@ -580,6 +581,17 @@ module config_port
       .value    (mode_hsync_period[entry])
     );
 
+    config_port_register #(
+      .WIDTH (12)
+    ) u_hsync_width (
+      .core_clk (core_clk),
+      .reset_n  (reset_n),
+      .scan_en  (scan_en),
+      .write    (entry_write && (mode_word == MODE_HPERIOD)),
+      .data_in  (cfg_req_data[27:16]),
+      .value    (mode_hsync_width[entry])
+    );
+
     config_port_register #(
       .WIDTH (12)
     ) u_divider (
@@ -658,7 +670,8 @@ module config_port
         MODE_LINES:    read_value = {16'd0, mode_lines_word[mode_entry][13], 1'b0,
                                      mode_lines_word[mode_entry][12:11], 1'b0,
                                      mode_lines_word[mode_entry][10:0]};
-        MODE_HPERIOD:  read_value = {16'd0, mode_hsync_period[mode_entry]};
+        MODE_HPERIOD:  read_value = {4'd0, mode_hsync_width[mode_entry],
+                                     mode_hsync_period[mode_entry]};
         MODE_DIVIDER:  read_value = {20'd0, mode_divider[mode_entry]};
         MODE_H_WINDOW: read_value = {4'd0, mode_h_window_word[mode_entry][23:12],
                                      4'd0, mode_h_window_word[mode_entry][11:0]};
diff --git a/rtl/frc.sv b/rtl/frc.sv
index df94f4b..3cbeef4 100644
--- a/rtl/frc.sv
+++ b/rtl/frc.sv
@@ -146,6 +146,7 @@ module frc
   logic [7:0]                   mode_hsync_polarity;
   logic [7:0]                   mode_vsync_polarity;
   logic [7:0][15:0]             mode_hsync_period;
+  logic [7:0][11:0]             mode_hsync_width;
   logic [7:0][11:0]             mode_divider;
   logic [7:0][PIXEL_BITS-1:0]   mode_h_start;
   logic [7:0][PIXEL_BITS-1:0]   mode_h_width;
@@ -352,6 +353,7 @@ module frc
     .mode_hsync_polarity      (mode_hsync_polarity),
     .mode_vsync_polarity      (mode_vsync_polarity),
     .mode_hsync_period        (mode_hsync_period),
+    .mode_hsync_width         (mode_hsync_width),
     .mode_divider             (mode_divider),
     .mode_h_start             (mode_h_start),
     .mode_h_width             (mode_h_width),
@@ -567,6 +569,7 @@ module frc
     .mode_hsync_polarity      (mode_hsync_polarity),
     .mode_vsync_polarity      (mode_vsync_polarity),
     .mode_hsync_period        (mode_hsync_period),
+    .mode_hsync_width         (mode_hsync_width),
     .mode_divider             (mode_divider),
     .mode_h_start             (mode_h_start),
     .mode_h_width             (mode_h_width),
diff --git a/rtl/timing_controller.sv b/rtl/timing_controller.sv
index 464db4a..735f6c4 100644
--- a/rtl/timing_controller.sv
+++ b/rtl/timing_controller.sv
@@ -43,6 +43,7 @@ module timing_controller
   input  logic [7:0]                  mode_hsync_polarity,
   input  logic [7:0]                  mode_vsync_polarity,
   input  logic [7:0][15:0]            mode_hsync_period,
+  input  logic [7:0][11:0]            mode_hsync_width,
   input  logic [7:0][11:0]            mode_divider,
   input  logic [7:0][PIXEL_BITS-1:0]  mode_h_start,
   input  logic [7:0][PIXEL_BITS-1:0]  mode_h_width,
@@ -92,6 +93,8 @@ module timing_controller
 
   logic        lock;
   logic        period_update;
+  logic [11:0] sync_width;
+  logic        width_update;
   logic        measure_loaded;
 
   logic        frame_event;
@@ -100,6 +103,8 @@ module timing_controller
   logic        target_match;
   logic [15:0] window_lower;
   logic [16:0] window_upper;
+  logic [11:0] width_lower;
+  logic [11:0] width_upper;
   logic        outside_window;
 
   logic        accept;
@@ -168,7 +173,9 @@ module timing_controller
     .hsync_level    (hsync_level),
     .hsync_polarity (status_hsync_polarity),
     .period         (status_hsync_period),
-    .period_update  (period_update)
+    .period_update  (period_update),
+    .width          (sync_width),
+    .width_update   (width_update)
   );
 
   timing_controller_measure u_measure (
@@ -217,29 +224,38 @@ module timing_controller
     .hsync_polarity      (status_hsync_polarity),
     .vsync_polarity      (status_vsync_polarity),
     .period              (status_hsync_period),
+    .width               (sync_width),
     .mode_entry_valid    (mode_entry_valid),
     .mode_lines          (mode_lines),
     .mode_hsync_polarity (mode_hsync_polarity),
     .mode_vsync_polarity (mode_vsync_polarity),
     .mode_hsync_period   (mode_hsync_period),
+    .mode_hsync_width    (mode_hsync_width),
     .target_entry        (status_matched_entry),
     .hold_window         (state != WAIT_MATCH),
     .window_lower        (window_lower),
     .window_upper        (window_upper),
+    .width_lower         (width_lower),
+    .width_upper         (width_upper),
     .done                (frame_event),
     .found               (found),
     .found_entry         (found_entry),
     .target_match        (target_match)
   );
 
-  // period check of the entry in use
+  // period and width checks of the entry in use
+  // A width outside its window takes the path of a period outside its
+  // window, so both are trusted alike and clear the matched status alike.
   always_ff @(posedge core_clk or negedge reset_n) begin
     if (!reset_n) begin
       outside_window <= 1'b0;
     end else begin
-      outside_window <= period_update
-                        && ((status_hsync_period < window_lower)
-                            || ({1'b0, status_hsync_period} > window_upper));
+      outside_window <= (period_update
+                         && ((status_hsync_period < window_lower)
+                             || ({1'b0, status_hsync_period} > window_upper)))
+                        || (width_update
+                            && ((sync_width < width_lower)
+                                || (sync_width > width_upper)));
     end
   end
 
diff --git a/rtl/timing_controller_matcher.sv b/rtl/timing_controller_matcher.sv
index bb7de7f..d0c397b 100644
--- a/rtl/timing_controller_matcher.sv
+++ b/rtl/timing_controller_matcher.sv
@@ -15,6 +15,7 @@ module timing_controller_matcher
   input  logic                       hsync_polarity,
   input  logic                       vsync_polarity,
   input  logic [15:0]                period,
+  input  logic [11:0]                width,
 
   // mode table
   input  logic [7:0]                 mode_entry_valid,
@@ -22,12 +23,15 @@ module timing_controller_matcher
   input  logic [7:0]                 mode_hsync_polarity,
   input  logic [7:0]                 mode_vsync_polarity,
   input  logic [7:0][15:0]           mode_hsync_period,
+  input  logic [7:0][11:0]           mode_hsync_width,
 
-  // entry in use and its period window
+  // entry in use and its period and width windows
   input  logic [2:0]                 target_entry,
   input  logic                       hold_window,
   output logic [15:0]                window_lower,
   output logic [16:0]                window_upper,
+  output logic [11:0]                width_lower,
+  output logic [11:0]                width_upper,
 
   // result, valid with done
   output logic                       done,
@@ -43,12 +47,15 @@ module timing_controller_matcher
   logic [2:0]           select_entry;
   logic                 select_fields_match;
   logic [15:0]          select_nominal;
+  logic [11:0]          select_width;
 
   logic                 tolerance_valid;
   logic [2:0]           tolerance_entry;
   logic                 tolerance_fields_match;
   logic [15:0]          tolerance_nominal;
   logic [8:0]           tolerance;
+  logic [11:0]          tolerance_width;
+  logic [9:0]           width_tolerance;
 
   logic                 bounds_valid;
   logic [2:0]           bounds_entry;
@@ -57,6 +64,10 @@ module timing_controller_matcher
   logic [16:0]          bounds_upper;
   logic [16:1]          bounds_upper_high;
   logic [16:1]          window_upper_high;
+  logic [12:0]          width_sum;
+  logic [12:0]          width_difference;
+  logic [11:0]          bounds_width_lower;
+  logic [11:0]          bounds_width_upper;
 
   logic                 entry_match;
 
@@ -114,6 +125,7 @@ module timing_controller_matcher
       select_entry        <= '0;
       select_fields_match <= 1'b0;
       select_nominal      <= '0;
+      select_width        <= '0;
     end else begin
       select_entry        <= scan_entry;
       select_fields_match <= mode_entry_valid[scan_entry]
@@ -121,10 +133,11 @@ module timing_controller_matcher
                              && (mode_hsync_polarity[scan_entry] == hsync_polarity)
                              && (mode_vsync_polarity[scan_entry] == vsync_polarity);
       select_nominal      <= mode_hsync_period[scan_entry];
+      select_width        <= mode_hsync_width[scan_entry];
     end
   end
 
-  // tolerance, about 0.49% of the nominal period
+  // tolerances, about 0.49% and 0.78% of the nominal period
   clock_gate u_tolerance_gate (
     .clock       (core_clk),
     .enable      (select_valid),
@@ -138,11 +151,15 @@ module timing_controller_matcher
       tolerance_fields_match <= 1'b0;
       tolerance_nominal      <= '0;
       tolerance              <= '0;
+      tolerance_width        <= '0;
+      width_tolerance        <= '0;
     end else begin
       tolerance_entry        <= select_entry;
       tolerance_fields_match <= select_fields_match;
       tolerance_nominal      <= select_nominal;
       tolerance              <= {1'b0, select_nominal[15:8]} + {3'b000, select_nominal[15:10]};
+      tolerance_width        <= select_width;
+      width_tolerance        <= {1'b0, select_nominal[15:7]} + 10'd2;
     end
   end
 
@@ -151,6 +168,12 @@ module timing_controller_matcher
   assign bounds_upper = {bounds_upper_high, bounds_lower[0]};
   assign window_upper = {window_upper_high, window_lower[0]};
 
+  // Width bounds stop at 0 and 4095, where the measured width saturates.
+  // An entry without a width gets the whole range, so its width always
+  // matches.
+  assign width_sum        = {1'b0, tolerance_width} + {3'b000, width_tolerance};
+  assign width_difference = {1'b0, tolerance_width} - {3'b000, width_tolerance};
+
   clock_gate u_bounds_gate (
     .clock       (core_clk),
     .enable      (tolerance_valid),
@@ -164,17 +187,23 @@ module timing_controller_matcher
       bounds_fields_match <= 1'b0;
       bounds_lower        <= '0;
       bounds_upper_high   <= '0;
+      bounds_width_lower  <= '0;
+      bounds_width_upper  <= 12'hFFF;
     end else begin
       bounds_entry        <= tolerance_entry;
       bounds_fields_match <= tolerance_fields_match;
       bounds_lower        <= tolerance_nominal - {7'd0, tolerance};
       bounds_upper_high   <= 16'(({1'b0, tolerance_nominal} + {8'd0, tolerance}) >> 1);
+      bounds_width_lower  <= width_difference[12] ? 12'd0 : width_difference[11:0];
+      bounds_width_upper  <= (width_sum[12] || (tolerance_width == 12'd0)) ? 12'hFFF : width_sum[11:0];
     end
   end
 
   assign entry_match = bounds_fields_match
                        && (period >= bounds_lower)
-                       && ({1'b0, period} <= bounds_upper);
+                       && ({1'b0, period} <= bounds_upper)
+                       && (width >= bounds_width_lower)
+                       && (width <= bounds_width_upper);
 
   // first match and the entry in use
   always_ff @(posedge core_clk or negedge reset_n) begin
@@ -199,6 +228,8 @@ module timing_controller_matcher
       target_match      <= 1'b0;
       window_lower      <= '0;
       window_upper_high <= '0;
+      width_lower       <= '0;
+      width_upper       <= 12'hFFF;
     end else if (start) begin
       found        <= 1'b0;
       found_entry  <= '0;
@@ -210,6 +241,8 @@ module timing_controller_matcher
         if (!hold_window) begin
           window_lower      <= bounds_lower;
           window_upper_high <= bounds_upper_high;
+          width_lower       <= bounds_width_lower;
+          width_upper       <= bounds_width_upper;
         end
       end
       if (bounds_entry == target_entry) begin
diff --git a/rtl/timing_controller_period.sv b/rtl/timing_controller_period.sv
index f9574bb..28dac5c 100644
--- a/rtl/timing_controller_period.sv
+++ b/rtl/timing_controller_period.sv
@@ -12,7 +12,9 @@ module timing_controller_period (
   input  logic        hsync_polarity,
 
   output logic [15:0] period,
-  output logic        period_update
+  output logic        period_update,
+  output logic [11:0] width,
+  output logic        width_update
 );
 
   logic        hsync_sync;
@@ -102,4 +104,48 @@ module timing_controller_period (
     end
   end
 
+  // hsync width
+  // The count restarted at the active edge is the width at the inactive
+  // edge. Only a pulse that starts at an edge that loads a period is
+  // measured, so the edges that the period skips start no width.
+  logic inactive_edge;
+  logic width_open;
+  logic width_load;
+  logic width_clock;
+
+  assign inactive_edge = (hsync_sync != hsync_last) && (hsync_sync != hsync_polarity);
+  assign width_load    = capture_steady && (hsync_polarity == polarity_last)
+                         && inactive_edge && width_open;
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      width_open   <= 1'b0;
+      width_update <= 1'b0;
+    end else begin
+      width_update <= width_load;
+      if (!capture_steady || (hsync_polarity != polarity_last)) begin
+        width_open <= 1'b0;
+      end else if (active_edge) begin
+        width_open <= counting && !settling;
+      end else if (inactive_edge) begin
+        width_open <= 1'b0;
+      end
+    end
+  end
+
+  clock_gate u_width_gate (
+    .clock       (core_clk),
+    .enable      (width_load),
+    .test_enable (scan_en),
+    .gated_clock (width_clock)
+  );
+
+  always_ff @(posedge width_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      width <= '0;
+    end else begin
+      width <= (count > 16'd4095) ? 12'hFFF : count[11:0];
+    end
+  end
+
 endmodule
