// ==========================================================================
// timing_controller_matcher.sv  Serial mode table match
// ==========================================================================

module timing_controller_matcher
  import frc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // measured source
  input  logic                       start,
  input  logic [LINE_BITS-1:0]       lines,
  input  logic                       hsync_polarity,
  input  logic                       vsync_polarity,
  input  logic [15:0]                period,
  input  logic [11:0]                width,

  // mode table
  input  logic [7:0]                 mode_entry_valid,
  input  logic [7:0][LINE_BITS-1:0]  mode_lines,
  input  logic [7:0]                 mode_hsync_polarity,
  input  logic [7:0]                 mode_vsync_polarity,
  input  logic [7:0][15:0]           mode_hsync_period,
  input  logic [7:0][11:0]           mode_hsync_width,

  // entry in use and its period and width windows
  input  logic [2:0]                 target_entry,
  input  logic                       hold_window,
  output logic [15:0]                window_lower,
  output logic [16:0]                window_upper,
  output logic [11:0]                width_lower,
  output logic [11:0]                width_upper,

  // result, valid with done
  output logic                       done,
  output logic                       found,
  output logic [2:0]                 found_entry,
  output logic                       target_match
);

  logic                 scan_active;
  logic [2:0]           scan_entry;

  logic                 select_valid;
  logic [2:0]           select_entry;
  logic                 select_fields_match;
  logic [15:0]          select_nominal;
  logic [11:0]          select_width;

  logic                 tolerance_valid;
  logic [2:0]           tolerance_entry;
  logic                 tolerance_fields_match;
  logic [15:0]          tolerance_nominal;
  logic [8:0]           tolerance;
  logic [11:0]          tolerance_width;
  logic [9:0]           width_tolerance;

  logic                 bounds_valid;
  logic [2:0]           bounds_entry;
  logic                 bounds_fields_match;
  logic [15:0]          bounds_lower;
  logic [16:0]          bounds_upper;
  logic [16:1]          bounds_upper_high;
  logic [16:1]          window_upper_high;
  logic [12:0]          width_sum;
  logic [12:0]          width_difference;
  logic [11:0]          bounds_width_lower;
  logic [11:0]          bounds_width_upper;

  logic                 entry_match;

  logic                 scan_clock;
  logic                 select_clock;
  logic                 tolerance_clock;
  logic                 bounds_clock;
  logic                 result_clock;

  // entry scan
  clock_gate u_scan_gate (
    .clock       (core_clk),
    .enable      (start || scan_active),
    .test_enable (scan_en),
    .gated_clock (scan_clock)
  );

  always_ff @(posedge scan_clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scan_entry  <= '0;
    end else if (start) begin
      scan_active <= 1'b1;
      scan_entry  <= '0;
    end else begin
      scan_active <= (scan_entry != 3'd7);
      scan_entry  <= scan_entry + 3'd1;
    end
  end

  // Each stage below is clocked only while its input is valid, and a stale
  // stage is never read, because its valid travels ungated beside it.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid    <= 1'b0;
      tolerance_valid <= 1'b0;
      bounds_valid    <= 1'b0;
    end else begin
      select_valid    <= scan_active;
      tolerance_valid <= select_valid;
      bounds_valid    <= tolerance_valid;
    end
  end

  // select entry and compare lines and polarities
  clock_gate u_select_gate (
    .clock       (core_clk),
    .enable      (scan_active),
    .test_enable (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock or negedge reset_n) begin
    if (!reset_n) begin
      select_entry        <= '0;
      select_fields_match <= 1'b0;
      select_nominal      <= '0;
      select_width        <= '0;
    end else begin
      select_entry        <= scan_entry;
      select_fields_match <= mode_entry_valid[scan_entry]
                             && (mode_lines[scan_entry] == lines)
                             && (mode_hsync_polarity[scan_entry] == hsync_polarity)
                             && (mode_vsync_polarity[scan_entry] == vsync_polarity);
      select_nominal      <= mode_hsync_period[scan_entry];
      select_width        <= mode_hsync_width[scan_entry];
    end
  end

  // tolerances, about 0.49% and 0.78% of the nominal period
  clock_gate u_tolerance_gate (
    .clock       (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clock (tolerance_clock)
  );

  always_ff @(posedge tolerance_clock or negedge reset_n) begin
    if (!reset_n) begin
      tolerance_entry        <= '0;
      tolerance_fields_match <= 1'b0;
      tolerance_nominal      <= '0;
      tolerance              <= '0;
      tolerance_width        <= '0;
      width_tolerance        <= '0;
    end else begin
      tolerance_entry        <= select_entry;
      tolerance_fields_match <= select_fields_match;
      tolerance_nominal      <= select_nominal;
      tolerance              <= {1'b0, select_nominal[15:8]} + {3'b000, select_nominal[15:10]};
      tolerance_width        <= select_width;
      width_tolerance        <= {1'b0, select_nominal[15:7]} + 10'd2;
    end
  end

  // Window bounds. Nominal plus and minus the tolerance differ by twice
  // the tolerance, so each upper bound takes bit 0 from its lower bound.
  assign bounds_upper = {bounds_upper_high, bounds_lower[0]};
  assign window_upper = {window_upper_high, window_lower[0]};

  // Width bounds stop at 0 and 4095, where the measured width saturates.
  // An entry without a width gets the whole range, so its width always
  // matches.
  assign width_sum        = {1'b0, tolerance_width} + {3'b000, width_tolerance};
  assign width_difference = {1'b0, tolerance_width} - {3'b000, width_tolerance};

  clock_gate u_bounds_gate (
    .clock       (core_clk),
    .enable      (tolerance_valid),
    .test_enable (scan_en),
    .gated_clock (bounds_clock)
  );

  always_ff @(posedge bounds_clock or negedge reset_n) begin
    if (!reset_n) begin
      bounds_entry        <= '0;
      bounds_fields_match <= 1'b0;
      bounds_lower        <= '0;
      bounds_upper_high   <= '0;
      bounds_width_lower  <= '0;
      bounds_width_upper  <= 12'hFFF;
    end else begin
      bounds_entry        <= tolerance_entry;
      bounds_fields_match <= tolerance_fields_match;
      bounds_lower        <= tolerance_nominal - {7'd0, tolerance};
      bounds_upper_high   <= 16'(({1'b0, tolerance_nominal} + {8'd0, tolerance}) >> 1);
      bounds_width_lower  <= width_difference[12] ? 12'd0 : width_difference[11:0];
      bounds_width_upper  <= (width_sum[12] || (tolerance_width == 12'd0)) ? 12'hFFF : width_sum[11:0];
    end
  end

  assign entry_match = bounds_fields_match
                       && (period >= bounds_lower)
                       && ({1'b0, period} <= bounds_upper)
                       && (width >= bounds_width_lower)
                       && (width <= bounds_width_upper);

  // first match and the entry in use
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= bounds_valid && (bounds_entry == 3'd7);
    end
  end

  clock_gate u_result_gate (
    .clock       (core_clk),
    .enable      (start || bounds_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      found             <= 1'b0;
      found_entry       <= '0;
      target_match      <= 1'b0;
      window_lower      <= '0;
      window_upper_high <= '0;
      width_lower       <= '0;
      width_upper       <= 12'hFFF;
    end else if (start) begin
      found        <= 1'b0;
      found_entry  <= '0;
      target_match <= 1'b0;
    end else begin
      if (entry_match && !found) begin
        found       <= 1'b1;
        found_entry <= bounds_entry;
        if (!hold_window) begin
          window_lower      <= bounds_lower;
          window_upper_high <= bounds_upper_high;
          width_lower       <= bounds_width_lower;
          width_upper       <= bounds_width_upper;
        end
      end
      if (bounds_entry == target_entry) begin
        target_match <= entry_match;
      end
    end
  end

endmodule
