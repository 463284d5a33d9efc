// ==========================================================================
// timing_controller.sv  Sync measurement, mode match and PLL control
// ==========================================================================

module timing_controller
  import frc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        capture_reset_n,

  // pixel PLL
  input  logic                        pll_lock,
  output logic [11:0]                 pll_div,
  output logic [4:0]                  pll_phase,

  // capture domain
  input  logic                        hsync_level,
  input  logic                        measure_toggle,
  input  logic [LINE_BITS-1:0]        measure_lines,
  input  logic [11:0]                 measure_hsync_width,
  input  logic [LINE_BITS-1:0]        measure_vsync_width,
  input  logic                        measure_hsync_polarity,
  input  logic                        measure_vsync_polarity,
  input  logic [PIXEL_BITS-1:0]       measure_active_first,
  input  logic [PIXEL_BITS-1:0]       measure_active_last,
  input  logic [LINE_BITS-1:0]        measure_active_top,
  input  logic [LINE_BITS-1:0]        measure_active_bottom,
  input  logic [31:0]                 measure_sum_red,
  input  logic [31:0]                 measure_sum_green,
  input  logic [31:0]                 measure_sum_blue,

  // configuration
  input  logic                        control_capture_enable,
  input  logic                        control_phase_search,
  input  logic [4:0]                  manual_phase,
  input  logic [11:0]                 safe_divider,
  input  logic [PIXEL_BITS-1:0]       out_h_active,
  input  logic [LINE_BITS-1:0]        out_v_active,
  input  logic [7:0]                  mode_entry_valid,
  input  logic [7:0][LINE_BITS-1:0]   mode_lines,
  input  logic [7:0]                  mode_hsync_polarity,
  input  logic [7:0]                  mode_vsync_polarity,
  input  logic [7:0][15:0]            mode_hsync_period,
  input  logic [7:0][11:0]            mode_hsync_width,
  input  logic [7:0][11:0]            mode_divider,
  input  logic [7:0][PIXEL_BITS-1:0]  mode_h_start,
  input  logic [7:0][PIXEL_BITS-1:0]  mode_h_width,
  input  logic [7:0][LINE_BITS-1:0]   mode_v_start,
  input  logic [7:0][LINE_BITS-1:0]   mode_v_height,

  // current mode
  output logic                        capture_enable,
  output logic [PIXEL_BITS-1:0]       window_h_start,
  output logic [PIXEL_BITS-1:0]       window_h_width,
  output logic [LINE_BITS-1:0]        window_v_start,
  output logic [LINE_BITS-1:0]        window_v_height,
  output logic [LINE_BITS-1:0]        window_lines,
  output logic                        window_hsync_polarity,
  output logic                        window_vsync_polarity,
  output logic [STEP_BITS-1:0]        mode_hstep,
  output logic [STEP_BITS-1:0]        mode_vstep,

  // hsync width of the entry in use, for the frame buffer's publication
  output logic                        width_held,
  output logic                        width_passed,

  // status
  output logic                        status_pll_locked,
  output logic                        status_mode_matched,
  output logic [2:0]                  status_matched_entry,
  output logic [4:0]                  status_best_phase,
  output logic                        status_phase_search_done,
  output logic [LINE_BITS-1:0]        status_lines,
  output logic [15:0]                 status_hsync_period,
  output logic [11:0]                 status_hsync_width,
  output logic [LINE_BITS-1:0]        status_vsync_width,
  output logic                        status_hsync_polarity,
  output logic                        status_vsync_polarity,
  output logic [PIXEL_BITS-1:0]       status_active_first,
  output logic [PIXEL_BITS-1:0]       status_active_last,
  output logic [LINE_BITS-1:0]        status_active_top,
  output logic [LINE_BITS-1:0]        status_active_bottom,
  output logic [31:0]                 status_sum_red,
  output logic [31:0]                 status_sum_green,
  output logic [31:0]                 status_sum_blue
);

  typedef enum logic [1:0] {
    WAIT_MATCH,
    WAIT_LOCK,
    RUNNING
  } state_t;

  state_t      state;

  logic        lock;
  logic        period_update;
  logic [11:0] sync_width;
  logic        width_update;
  logic        measure_loaded;

  logic        frame_event;
  logic        found;
  logic [2:0]  found_entry;
  logic        target_match;
  logic [15:0] window_lower;
  logic [16:0] window_upper;
  logic [11:0] width_lower;
  logic [11:0] width_upper;
  logic        outside_window;

  logic        accept;
  logic        clean_frame;
  logic        capture_start;
  logic        trusted;
  logic        period_lost;
  logic        frame_lost;
  logic        frame_timeout;
  logic        mode_lost;

  logic        divide_start;
  logic        divide_busy;
  logic        window_clock;

  logic [32:0] sum_partial;
  logic [33:0] sum_total;
  logic [33:0] best_sum;
  logic [4:0]  best_candidate;
  logic        better;
  logic [4:0]  new_best;
  logic        search_active;

  // ------------------------------------------------------------------------
  // Measurement
  // ------------------------------------------------------------------------

  sync_bit u_lock_sync (
    .clock    (core_clk),
    .reset_n  (reset_n),
    .data_in  (pll_lock),
    .data_out (lock)
  );

  assign status_pll_locked = lock;

  // capture reset settle
  // A capture reset clears the sampled hsync and the measurement bus, so
  // both are ignored while it lasts and for four cycles after it.
  logic [3:0] capture_settle;
  logic       capture_steady;
  logic       settle_clock;

  assign capture_steady = (&capture_settle) && capture_reset_n;

  clock_gate u_settle_gate (
    .clock       (core_clk),
    .enable      (!capture_steady),
    .test_enable (scan_en),
    .gated_clock (settle_clock)
  );

  always_ff @(posedge settle_clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_settle <= '0;
    end else begin
      capture_settle <= {capture_settle[2:0], capture_reset_n};
    end
  end

  timing_controller_period u_period (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .capture_steady (capture_steady),
    .hsync_level    (hsync_level),
    .hsync_polarity (status_hsync_polarity),
    .period         (status_hsync_period),
    .period_update  (period_update),
    .width          (sync_width),
    .width_update   (width_update)
  );

  timing_controller_measure u_measure (
    .core_clk               (core_clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .capture_steady         (capture_steady),
    .measure_toggle         (measure_toggle),
    .measure_lines          (measure_lines),
    .measure_hsync_width    (measure_hsync_width),
    .measure_vsync_width    (measure_vsync_width),
    .measure_hsync_polarity (measure_hsync_polarity),
    .measure_vsync_polarity (measure_vsync_polarity),
    .measure_active_first   (measure_active_first),
    .measure_active_last    (measure_active_last),
    .measure_active_top     (measure_active_top),
    .measure_active_bottom  (measure_active_bottom),
    .measure_sum_red        (measure_sum_red),
    .measure_sum_green      (measure_sum_green),
    .measure_sum_blue       (measure_sum_blue),
    .loaded                 (measure_loaded),
    .lines                  (status_lines),
    .hsync_width            (status_hsync_width),
    .vsync_width            (status_vsync_width),
    .hsync_polarity         (status_hsync_polarity),
    .vsync_polarity         (status_vsync_polarity),
    .active_first           (status_active_first),
    .active_last            (status_active_last),
    .active_top             (status_active_top),
    .active_bottom          (status_active_bottom),
    .sum_red                (status_sum_red),
    .sum_green              (status_sum_green),
    .sum_blue               (status_sum_blue)
  );

  // ------------------------------------------------------------------------
  // Mode match
  // ------------------------------------------------------------------------

  timing_controller_matcher u_matcher (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .start               (measure_loaded),
    .lines               (status_lines),
    .hsync_polarity      (status_hsync_polarity),
    .vsync_polarity      (status_vsync_polarity),
    .period              (status_hsync_period),
    .width               (sync_width),
    .mode_entry_valid    (mode_entry_valid),
    .mode_lines          (mode_lines),
    .mode_hsync_polarity (mode_hsync_polarity),
    .mode_vsync_polarity (mode_vsync_polarity),
    .mode_hsync_period   (mode_hsync_period),
    .mode_hsync_width    (mode_hsync_width),
    .target_entry        (status_matched_entry),
    .hold_window         (state != WAIT_MATCH),
    .window_lower        (window_lower),
    .window_upper        (window_upper),
    .width_lower         (width_lower),
    .width_upper         (width_upper),
    .done                (frame_event),
    .found               (found),
    .found_entry         (found_entry),
    .target_match        (target_match)
  );

  // period and width checks of the entry in use
  // A width outside its window takes the path of a period outside its
  // window, so both are trusted alike and clear the matched status alike.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      outside_window <= 1'b0;
    end else begin
      outside_window <= (period_update
                         && ((status_hsync_period < window_lower)
                             || ({1'b0, status_hsync_period} > window_upper)))
                        || (width_update
                            && ((sync_width < width_lower)
                                || (sync_width > width_upper)));
    end
  end

  // A frame of an entry that checks widths is published only once a width
  // measured after its close word lies in the window. width_passed marks a
  // width in the window in the cycle that outside_window judges it, so a
  // width outside the window never confirms a frame. An entry without a
  // width has the whole range as its window, and its frames are not held.
  // width_held is registered because it crosses to the frame buffer's
  // writer, and the window changes only while no frame is captured.
  logic width_checked;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      width_checked <= 1'b0;
      width_held    <= 1'b0;
    end else begin
      width_checked <= width_update;
      width_held    <= (width_upper != 12'hFFF);
    end
  end

  assign width_passed = width_checked && !outside_window;

  // ------------------------------------------------------------------------
  // Mode sequence
  // ------------------------------------------------------------------------

  assign accept = (state == WAIT_MATCH) && frame_event && found && control_capture_enable;

  assign capture_start = (state == WAIT_LOCK) && frame_event && target_match
                         && clean_frame && lock && !divide_busy;

  // While the PLL relocks, cap_clk and with it the sampled hsync and the
  // frame measurement cannot be trusted, so in WAIT_LOCK a period or a frame
  // counts as a loss only inside a frame of steady lock. A frame that no
  // longer matches the entry in use is a loss, because modes of equal line
  // rate can differ only in lines or polarity.
  assign trusted     = (state == RUNNING) || clean_frame;
  assign period_lost = trusted && outside_window;
  assign frame_lost  = trusted && lock && frame_event && !target_match;
  assign mode_lost   = (state != WAIT_MATCH)
                       && (!control_capture_enable
                           || period_lost
                           || frame_lost
                           || frame_timeout
                           || ((state == RUNNING) && !lock));

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= WAIT_MATCH;
      capture_enable <= 1'b0;
      clean_frame    <= 1'b0;
      divide_start   <= 1'b0;
    end else begin
      divide_start <= accept;
      if (mode_lost) begin
        state          <= WAIT_MATCH;
        capture_enable <= 1'b0;
      end else if (state == WAIT_MATCH) begin
        if (accept) begin
          state       <= WAIT_LOCK;
          clean_frame <= 1'b0;
        end
      end else if (state == WAIT_LOCK) begin
        if (capture_start) begin
          state          <= RUNNING;
          capture_enable <= 1'b1;
        end else if (frame_event) begin
          clean_frame <= lock;
        end else if (!lock) begin
          clean_frame <= 1'b0;
        end
      end
    end
  end

  // PLL divider
  logic divider_clock;

  clock_gate u_divider_gate (
    .clock       (core_clk),
    .enable      (mode_lost || (state == WAIT_MATCH)),
    .test_enable (scan_en),
    .gated_clock (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge reset_n) begin
    if (!reset_n) begin
      pll_div <= 12'h2A0;
    end else if (accept && !mode_lost) begin
      pll_div <= mode_divider[found_entry];
    end else begin
      pll_div <= safe_divider;
    end
  end

  // matched entry
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_mode_matched  <= 1'b0;
      status_matched_entry <= '0;
    end else if (frame_event && ((state == WAIT_MATCH) || frame_lost)) begin
      status_mode_matched  <= found;
      status_matched_entry <= found_entry;
    end else if ((period_lost || frame_timeout) && (state != WAIT_MATCH)) begin
      status_mode_matched <= 1'b0;
    end
  end

  // frame timeout
  // A source that stops vsync but keeps hsync (DPMS suspend) keeps the
  // period and the lock, so twice the entry's lines without a frame
  // measurement is a loss. The first vsync edge after a capture reset
  // closes no frame, so the count restarts at the end of the reset.
  logic [LINE_BITS:0] timeout_lines;
  logic               timeout_clear;
  logic               timeout_clock;

  assign timeout_clear = (state != RUNNING) || !capture_steady || measure_loaded;

  clock_gate u_timeout_gate (
    .clock       (core_clk),
    .enable      (timeout_clear || period_update),
    .test_enable (scan_en),
    .gated_clock (timeout_clock)
  );

  always_ff @(posedge timeout_clock or negedge reset_n) begin
    if (!reset_n) begin
      timeout_lines <= '0;
    end else if (timeout_clear) begin
      timeout_lines <= '0;
    end else begin
      timeout_lines <= timeout_lines + 1'b1;
    end
  end

  assign frame_timeout = (state == RUNNING) && (timeout_lines == {window_lines, 1'b0});

  // window of the entry in use
  clock_gate u_window_gate (
    .clock       (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      window_h_start        <= '0;
      window_h_width        <= '0;
      window_v_start        <= '0;
      window_v_height       <= '0;
      window_lines          <= '0;
      window_hsync_polarity <= 1'b0;
      window_vsync_polarity <= 1'b0;
    end else begin
      window_h_start        <= mode_h_start[found_entry];
      window_h_width        <= mode_h_width[found_entry];
      window_v_start        <= mode_v_start[found_entry];
      window_v_height       <= mode_v_height[found_entry];
      window_lines          <= mode_lines[found_entry];
      window_hsync_polarity <= mode_hsync_polarity[found_entry];
      window_vsync_polarity <= mode_vsync_polarity[found_entry];
    end
  end

  // scale steps
  timing_controller_divider u_divider (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (divide_start),
    .h_width      (window_h_width),
    .out_h_active (out_h_active),
    .v_height     (window_v_height),
    .out_v_active (out_v_active),
    .busy         (divide_busy),
    .hstep        (mode_hstep),
    .vstep        (mode_vstep)
  );

  // ------------------------------------------------------------------------
  // Phase search
  // ------------------------------------------------------------------------

  // sum of the three colors, one adder a cycle
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_partial <= '0;
      sum_total   <= '0;
    end else begin
      sum_partial <= {1'b0, status_sum_red} + {1'b0, status_sum_green};
      sum_total   <= {1'b0, sum_partial} + {2'b00, status_sum_blue};
    end
  end

  // The lowest phase wins a tie, so only a strictly larger sum replaces it.
  assign better   = (pll_phase == 5'd0) || (sum_total > best_sum);
  assign new_best = better ? pll_phase : best_candidate;

  // search steps, one a frame
  logic search_frame;
  logic search_begin;
  logic search_step;
  logic search_last;

  assign search_frame = control_phase_search && !mode_lost && frame_event
                        && ((state == RUNNING) || capture_start);
  assign search_begin = search_frame && !search_active && !status_phase_search_done;
  assign search_step  = search_frame && search_active;
  assign search_last  = search_step && (pll_phase == 5'd31);

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      search_active            <= 1'b0;
      status_phase_search_done <= 1'b0;
    end else if (!control_phase_search) begin
      search_active            <= 1'b0;
      status_phase_search_done <= 1'b0;
    end else if (mode_lost) begin
      search_active            <= 1'b0;
      status_phase_search_done <= 1'b0;
    end else if (frame_event && ((state == RUNNING) || capture_start)) begin
      if (search_active) begin
        if (pll_phase == 5'd31) begin
          search_active            <= 1'b0;
          status_phase_search_done <= 1'b1;
        end
      end else if (!status_phase_search_done) begin
        search_active <= 1'b1;
      end
    end
  end

  // phase in use
  logic phase_clock;

  clock_gate u_phase_gate (
    .clock       (core_clk),
    .enable      (frame_event || !control_phase_search),
    .test_enable (scan_en),
    .gated_clock (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge reset_n) begin
    if (!reset_n) begin
      pll_phase <= '0;
    end else if (!control_phase_search) begin
      pll_phase <= manual_phase;
    end else if (search_last) begin
      pll_phase <= new_best;
    end else if (search_step) begin
      pll_phase <= pll_phase + 5'd1;
    end else if (search_begin) begin
      pll_phase <= '0;
    end
  end

  // The best phase and its sum change only with a frame, so their gate
  // opens on the frame event and the 34-bit compare stays in the data path.
  logic best_clock;

  clock_gate u_best_gate (
    .clock       (core_clk),
    .enable      (frame_event),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_candidate    <= '0;
      best_sum          <= '0;
      status_best_phase <= '0;
    end else if (search_step) begin
      best_candidate <= new_best;
      if (better) begin
        best_sum <= sum_total;
      end
      if (search_last) begin
        status_best_phase <= new_best;
      end
    end
  end

endmodule
