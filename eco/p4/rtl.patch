diff --git a/rtl/frame_buffer.sv b/rtl/frame_buffer.sv
index 6f769f3..2c0e885 100644
--- a/rtl/frame_buffer.sv
+++ b/rtl/frame_buffer.sv
@@ -25,6 +25,8 @@ module frame_buffer
 
   // entry in use, static while capture is enabled
   input  logic [LINE_BITS-1:0]  window_lines,
+  input  logic                  width_held,
+  input  logic                  width_passed,
   input  logic                  window_hsync_polarity,
   input  logic                  window_vsync_polarity,
 
@@ -215,6 +217,8 @@ module frame_buffer
     .word_data             (word_data),
     .fifo_down             (fifo_down),
     .window_lines          (window_lines),
+    .width_held            (width_held),
+    .width_passed          (width_passed),
     .window_hsync_polarity (window_hsync_polarity),
     .window_vsync_polarity (window_vsync_polarity),
     .write_base            (write_base),
diff --git a/rtl/frame_buffer_writer.sv b/rtl/frame_buffer_writer.sv
index fbc6ab2..698534e 100644
--- a/rtl/frame_buffer_writer.sv
+++ b/rtl/frame_buffer_writer.sv
@@ -17,6 +17,8 @@ module frame_buffer_writer
 
   // entry in use, for the close word
   input  logic [LINE_BITS-1:0] window_lines,
+  input  logic                 width_held,
+  input  logic                 width_passed,
   input  logic                 window_hsync_polarity,
   input  logic                 window_vsync_polarity,
 
@@ -93,6 +95,8 @@ module frame_buffer_writer
   logic        head_last;
   logic        head_abort;
   logic        head_close;
+  logic        close_release;
+  logic        width_confirmed;
   logic        in_frame;
   logic        clean;
   logic        closed;
@@ -112,9 +116,26 @@ module frame_buffer_writer
   assign head_line  = word_valid && tag[TAG_LINE_START];
   assign head_last  = word_valid && tag[TAG_FRAME_END];
   assign head_abort = word_valid && tag[TAG_ABORT];
-  assign head_close = word_valid && tag[TAG_CLOSE];
+  assign head_close = word_valid && tag[TAG_CLOSE] && close_release;
 
   assign in_frame = state == WRITER_FRAME || state == WRITER_DRAIN;
+
+  // width confirmation
+  // Where the entry in use checks hsync widths, a close word waits at the
+  // head until a width measured while it waits lies in the window. The
+  // frame's last line may hold a mode change that only the next pulse's
+  // width shows, and that pulse starts at the vsync edge that writes the
+  // close word. A width outside the window clears capture_enable, which
+  // aborts the waiting frame before it is published.
+  assign close_release = !width_held || width_confirmed;
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      width_confirmed <= 1'b0;
+    end else begin
+      width_confirmed <= word_valid && tag[TAG_CLOSE] && (width_confirmed || width_passed);
+    end
+  end
   assign clean    = group_count == 2'd0 && beat_index == 4'd0;
 
   // close word
diff --git a/rtl/frc.sv b/rtl/frc.sv
index 3cbeef4..e124963 100644
--- a/rtl/frc.sv
+++ b/rtl/frc.sv
@@ -199,6 +199,8 @@ module frc
   logic                         window_vsync_polarity;
   logic [STEP_BITS-1:0]         mode_hstep;
   logic [STEP_BITS-1:0]         mode_vstep;
+  logic                         width_held;
+  logic                         width_passed;
 
   // controller status
   logic                         status_pll_locked;
@@ -369,6 +371,8 @@ module frc
     .window_vsync_polarity    (window_vsync_polarity),
     .mode_hstep               (mode_hstep),
     .mode_vstep               (mode_vstep),
+    .width_held               (width_held),
+    .width_passed             (width_passed),
     .status_pll_locked        (status_pll_locked),
     .status_mode_matched      (status_mode_matched),
     .status_matched_entry     (status_matched_entry),
@@ -404,6 +408,8 @@ module frc
     .frame_hstep           (mode_hstep),
     .frame_vstep           (mode_vstep),
     .window_lines          (window_lines),
+    .width_held            (width_held),
+    .width_passed          (width_passed),
     .window_hsync_polarity (window_hsync_polarity),
     .window_vsync_polarity (window_vsync_polarity),
     .slot_base             (slot_base),
diff --git a/rtl/timing_controller.sv b/rtl/timing_controller.sv
index 735f6c4..8f31286 100644
--- a/rtl/timing_controller.sv
+++ b/rtl/timing_controller.sv
@@ -62,6 +62,10 @@ module timing_controller
   output logic [STEP_BITS-1:0]        mode_hstep,
   output logic [STEP_BITS-1:0]        mode_vstep,
 
+  // hsync width of the entry in use, for the frame buffer's publication
+  output logic                        width_held,
+  output logic                        width_passed,
+
   // status
   output logic                        status_pll_locked,
   output logic                        status_mode_matched,
@@ -259,6 +263,27 @@ module timing_controller
     end
   end
 
+  // A frame of an entry that checks widths is published only once a width
+  // measured after its close word lies in the window. width_passed marks a
+  // width in the window in the cycle that outside_window judges it, so a
+  // width outside the window never confirms a frame. An entry without a
+  // width has the whole range as its window, and its frames are not held.
+  // width_held is registered because it crosses to the frame buffer's
+  // writer, and the window changes only while no frame is captured.
+  logic width_checked;
+
+  always_ff @(posedge core_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      width_checked <= 1'b0;
+      width_held    <= 1'b0;
+    end else begin
+      width_checked <= width_update;
+      width_held    <= (width_upper != 12'hFFF);
+    end
+  end
+
+  assign width_passed = width_checked && !outside_window;
+
   // ------------------------------------------------------------------------
   // Mode sequence
   // ------------------------------------------------------------------------
