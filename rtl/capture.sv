// ==========================================================================
// capture.sv  ADC capture front end
// ==========================================================================

module capture
  import frc_pkg::*;
(
  input  logic                  cap_clk,
  input  logic                  reset_n,
  input  logic                  fifo_reset_n,
  input  logic                  scan_en,

  // ADC port
  input  logic [23:0]           adc_pixel0,
  input  logic [23:0]           adc_pixel1,
  input  logic                  adc_hsync,
  input  logic                  adc_vsync,

  // active window, static while capture_enable is set
  input  logic [PIXEL_BITS-1:0] window_h_start,
  input  logic [PIXEL_BITS-1:0] window_h_width,
  input  logic [LINE_BITS-1:0]  window_v_start,
  input  logic [LINE_BITS-1:0]  window_v_height,
  input  logic                  window_hsync_polarity,
  input  logic                  window_vsync_polarity,

  // FIFO write
  output logic                  fifo_write_valid,
  output logic [63:0]           fifo_write_data,
  input  logic                  fifo_full,

  // sampled hsync for the period measurement
  output logic                  hsync_level,

  // frame measurement, qualified by measure_toggle
  output logic                  measure_toggle,
  output logic [LINE_BITS-1:0]  measure_lines,
  output logic [11:0]           measure_hsync_width,
  output logic [LINE_BITS-1:0]  measure_vsync_width,
  output logic                  measure_hsync_polarity,
  output logic                  measure_vsync_polarity,
  output logic [PIXEL_BITS-1:0] measure_active_first,
  output logic [PIXEL_BITS-1:0] measure_active_last,
  output logic [LINE_BITS-1:0]  measure_active_top,
  output logic [LINE_BITS-1:0]  measure_active_bottom,
  output logic [31:0]           measure_sum_red,
  output logic [31:0]           measure_sum_green,
  output logic [31:0]           measure_sum_blue
);

  localparam int PAIR_BITS = PIXEL_BITS - 1;

  localparam logic [PAIR_BITS-1:0]  PAIR_MAX  = '1;
  localparam logic [LINE_BITS-1:0]  LINE_MAX  = '1;
  localparam logic [PIXEL_BITS-1:0] PIXEL_MAX = '1;

  // ------------------------------------------------------------------------
  // ADC port registers
  // ------------------------------------------------------------------------

  logic [23:0] pixel0;
  logic [23:0] pixel1;
  logic        hsync;
  logic        vsync;
  logic        hsync_previous;
  logic        vsync_previous;

  // The port registers have no reset, so the sampled hsync that the core
  // times runs on through a capture reset instead of jumping to zero
  always_ff @(posedge cap_clk) begin
    pixel0         <= adc_pixel0;
    pixel1         <= adc_pixel1;
    hsync          <= adc_hsync;
    vsync          <= adc_vsync;
    hsync_previous <= hsync;
    vsync_previous <= vsync;
  end

  assign hsync_level = hsync;

  // ------------------------------------------------------------------------
  // Sync polarity and widths
  // ------------------------------------------------------------------------

  logic                 hsync_polarity;
  logic                 vsync_polarity;
  logic [11:0]          hsync_width;
  logic [LINE_BITS-1:0] vsync_width;
  logic                 vsync_settled;
  logic                 line_start;
  logic                 vsync_edge;

  capture_sync_duty #(
    .WIDTH     (12),
    .RUN_GATED (1'b0)
  ) u_hsync_duty (
    .cap_clk        (cap_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .level          (hsync),
    .level_previous (hsync_previous),
    .count_enable   (1'b1),
    .polarity       (hsync_polarity),
    .active_width   (hsync_width),
    .settled        ()
  );

  // vsync runs are counted in lines
  capture_sync_duty #(
    .WIDTH (LINE_BITS)
  ) u_vsync_duty (
    .cap_clk        (cap_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .level          (vsync),
    .level_previous (vsync_previous),
    .count_enable   (line_start),
    .polarity       (vsync_polarity),
    .active_width   (vsync_width),
    .settled        (vsync_settled)
  );

  // active edges
  // While capture runs the matched entry's polarities are used. A capture
  // reset clears the measured ones, and an active-high vsync would then
  // move the first frame start after the reset by a whole frame. Otherwise
  // vsync edges count only once both vsync levels have a whole run, so
  // that no frame is measured from an edge of the wrong level.
  logic hsync_active_level;
  logic vsync_active_level;

  assign hsync_active_level = fifo_reset_n ? window_hsync_polarity : hsync_polarity;
  assign vsync_active_level = fifo_reset_n ? window_vsync_polarity : vsync_polarity;
  assign line_start         = hsync == hsync_active_level && hsync_previous != hsync_active_level;
  assign vsync_edge         = vsync == vsync_active_level && vsync_previous != vsync_active_level
                              && (fifo_reset_n || vsync_settled);

  // ------------------------------------------------------------------------
  // Position of the present pair
  // ------------------------------------------------------------------------

  // Line 0 is the first line whose hsync edge is sampled with or after the
  // vsync edge. Pairs between a vsync edge and line 0 belong to no frame.
  logic [PAIR_BITS-1:0] pair_next;
  logic [PAIR_BITS-1:0] pair;
  logic [LINE_BITS-1:0] line;
  logic [LINE_BITS-1:0] line_increment;
  logic [LINE_BITS-1:0] current_line;
  logic                 line_valid;
  logic                 current_line_valid;
  logic                 frame_pending;
  logic                 frame_seen;
  logic                 frame_end;
  logic [LINE_BITS-1:0] frame_lines;

  assign pair           = line_start ? '0 : pair_next;
  assign line_increment = line == LINE_MAX ? LINE_MAX : line + 1'b1;

  always_comb begin
    current_line       = line;
    current_line_valid = line_valid && !vsync_edge;
    if (line_start) begin
      current_line_valid = vsync_edge || frame_pending || line_valid;
      if (vsync_edge || frame_pending) begin
        current_line = '0;
      end else begin
        current_line = line_increment;
      end
    end
  end

  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_next <= '0;
    end else begin
      pair_next <= pair == PAIR_MAX ? PAIR_MAX : pair + 1'b1;
    end
  end

  // line position, moved only by a sync edge
  logic line_clock;

  clock_gate u_line_gate (
    .clock       (cap_clk),
    .enable      (line_start || vsync_edge),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      line          <= '0;
      line_valid    <= 1'b0;
      frame_pending <= 1'b0;
      frame_seen    <= 1'b0;
    end else begin
      line          <= current_line;
      line_valid    <= current_line_valid;
      frame_pending <= (vsync_edge || frame_pending) && !line_start;
      frame_seen    <= frame_seen || vsync_edge;
    end
  end

  // The first vsync edge after reset opens a frame but closes none
  assign frame_end   = vsync_edge && frame_seen;
  assign frame_lines = line_valid ? line_increment : '0;

  // ------------------------------------------------------------------------
  // Active window
  // ------------------------------------------------------------------------

  // Bounds in pairs and lines, registered because the window crosses from
  // the core clock and is static while capture runs. An empty window is
  // closed, since its last pair or line would wrap.
  logic [PIXEL_BITS:0]  h_end;
  logic [PAIR_BITS:0]   h_end_pair;
  logic [PAIR_BITS-1:0] h_first;
  logic [PAIR_BITS:0]   h_last;
  logic [LINE_BITS-1:0] v_first;
  logic [LINE_BITS:0]   v_last;
  logic                 window_open;
  logic                 in_window;
  logic                 line_first_word;
  logic                 line_last_word;
  logic                 frame_first_word;
  logic                 frame_last_word;

  assign h_end      = {1'b0, window_h_start} + {1'b0, window_h_width};
  assign h_end_pair = PIXEL_BITS'(h_end >> 1);

  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      h_first     <= '0;
      h_last      <= '0;
      v_first     <= '0;
      v_last      <= '0;
      window_open <= 1'b0;
    end else begin
      h_first     <= window_h_start[PIXEL_BITS-1:1];
      h_last      <= h_end_pair - 1'b1;
      v_first     <= window_v_start;
      v_last      <= {1'b0, window_v_start} + {1'b0, window_v_height} - 1'b1;
      window_open <= window_h_width[PIXEL_BITS-1:1] != '0 && window_v_height != '0;
    end
  end

  always_comb begin
    in_window        = window_open
                       && current_line_valid
                       && pair >= h_first
                       && {1'b0, pair} <= h_last
                       && current_line >= v_first
                       && {1'b0, current_line} <= v_last;
    line_first_word  = in_window && pair == h_first;
    line_last_word   = in_window && {1'b0, pair} == h_last;
    frame_first_word = line_first_word && current_line == v_first;
    frame_last_word  = line_last_word && {1'b0, current_line} == v_last;
  end

  // ------------------------------------------------------------------------
  // FIFO write
  // ------------------------------------------------------------------------

  capture_writer u_writer (
    .cap_clk              (cap_clk),
    .reset_n              (fifo_reset_n),
    .scan_en              (scan_en),
    .pixel0               (pixel0),
    .pixel1               (pixel1),
    .line_start           (line_start),
    .frame_start          (vsync_edge),
    .in_window            (in_window),
    .line_first_word      (line_first_word),
    .line_last_word       (line_last_word),
    .frame_first_word     (frame_first_word),
    .frame_last_word      (frame_last_word),
    .close_lines          (frame_lines),
    .close_hsync_polarity (hsync_polarity),
    .close_vsync_polarity (vsync_polarity),
    .fifo_write_valid     (fifo_write_valid),
    .fifo_write_data      (fifo_write_data),
    .fifo_full            (fifo_full)
  );

  // ------------------------------------------------------------------------
  // Active edges
  // ------------------------------------------------------------------------

  logic                  bright0;
  logic                  bright1;
  logic                  bright;
  logic [PIXEL_BITS-1:0] first_candidate;
  logic [PIXEL_BITS-1:0] last_candidate;
  logic [PIXEL_BITS-1:0] active_first;
  logic [PIXEL_BITS-1:0] active_last;
  logic [LINE_BITS-1:0]  active_top;
  logic [LINE_BITS-1:0]  active_bottom;
  logic [PIXEL_BITS-1:0] first_base;
  logic [PIXEL_BITS-1:0] last_base;
  logic [LINE_BITS-1:0]  top_base;
  logic [LINE_BITS-1:0]  bottom_base;

  // a sample above 32
  assign bright0 = pixel0[23:16] > 8'd32 || pixel0[15:8] > 8'd32 || pixel0[7:0] > 8'd32;
  assign bright1 = pixel1[23:16] > 8'd32 || pixel1[15:8] > 8'd32 || pixel1[7:0] > 8'd32;
  assign bright  = (bright0 || bright1) && current_line_valid;

  assign first_candidate = {pair, !bright0};
  assign last_candidate  = {pair, bright1};

  // A frame without a bright sample reports all ones as its first pixel
  // and line, and zero as its last
  assign first_base  = frame_end ? PIXEL_MAX : active_first;
  assign last_base   = frame_end ? '0 : active_last;
  assign top_base    = frame_end ? LINE_MAX : active_top;
  assign bottom_base = frame_end ? '0 : active_bottom;

  // The edges move only with a bright sample or a frame end
  logic edge_clock;

  clock_gate u_edge_gate (
    .clock       (cap_clk),
    .enable      (bright || frame_end),
    .test_enable (scan_en),
    .gated_clock (edge_clock)
  );

  always_ff @(posedge edge_clock or negedge reset_n) begin
    if (!reset_n) begin
      active_first  <= PIXEL_MAX;
      active_last   <= '0;
      active_top    <= LINE_MAX;
      active_bottom <= '0;
    end else begin
      active_first  <= bright && first_candidate < first_base ? first_candidate : first_base;
      active_last   <= bright && last_candidate > last_base ? last_candidate : last_base;
      active_top    <= bright && top_base == LINE_MAX ? current_line : top_base;
      active_bottom <= bright ? current_line : bottom_base;
    end
  end

  // ------------------------------------------------------------------------
  // Frame measurement bus
  // ------------------------------------------------------------------------

  logic measure_clock;

  clock_gate u_measure_clock_gate (
    .clock       (cap_clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clock (measure_clock)
  );

  always_ff @(posedge measure_clock or negedge reset_n) begin
    if (!reset_n) begin
      measure_toggle <= 1'b0;
    end else begin
      measure_toggle <= !measure_toggle;
    end
  end

  // The bus has no reset, so a capture reset cannot change it while the
  // core loads it. The core loads it only after a toggle, which follows a
  // whole frame.
  always_ff @(posedge measure_clock) begin
    measure_lines          <= frame_lines;
    measure_hsync_width    <= hsync_width;
    measure_vsync_width    <= vsync_width;
    measure_hsync_polarity <= hsync_polarity;
    measure_vsync_polarity <= vsync_polarity;
    measure_active_first   <= active_first;
    measure_active_last    <= active_last;
    measure_active_top     <= active_top;
    measure_active_bottom  <= active_bottom;
  end

  // ------------------------------------------------------------------------
  // Sums of differences
  // ------------------------------------------------------------------------

  // The cross pair to the previous word counts from the second word of
  // each window line
  logic inner_enable;
  logic cross_enable;

  assign inner_enable = in_window;
  assign cross_enable = in_window && !line_first_word;

  capture_difference u_difference_red (
    .cap_clk       (cap_clk),
    .measure_clock (measure_clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sample0       (pixel0[23:16]),
    .sample1       (pixel1[23:16]),
    .inner_enable  (inner_enable),
    .cross_enable  (cross_enable),
    .frame_end     (frame_end),
    .measure_sum   (measure_sum_red)
  );

  capture_difference u_difference_green (
    .cap_clk       (cap_clk),
    .measure_clock (measure_clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sample0       (pixel0[15:8]),
    .sample1       (pixel1[15:8]),
    .inner_enable  (inner_enable),
    .cross_enable  (cross_enable),
    .frame_end     (frame_end),
    .measure_sum   (measure_sum_green)
  );

  capture_difference u_difference_blue (
    .cap_clk       (cap_clk),
    .measure_clock (measure_clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sample0       (pixel0[7:0]),
    .sample1       (pixel1[7:0]),
    .inner_enable  (inner_enable),
    .cross_enable  (cross_enable),
    .frame_end     (frame_end),
    .measure_sum   (measure_sum_blue)
  );

endmodule
