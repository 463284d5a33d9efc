// ==========================================================================
// timing_controller_width_unset.sv  Timing controller with no mode widths
// ==========================================================================

module timing_controller_width_unset
  import frc_pkg::*;
(
  // clocks and resets of the block, the capture pair unused
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cap_clk,
  input  logic                        cap_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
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
  output logic                        width_held,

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

  // Release 1.3 has neither width output. Its copy of this harness drives
  // width_held with 0, since it holds no frame, and width_passed, which
  // pulses at every width even with the window open, is not compared.
  logic [7:0][11:0] mode_hsync_width;
  logic             width_passed;

  assign mode_hsync_width = '0;

  timing_controller u_timing_controller (
    .reset_n (core_rst_n),
    .*
  );

endmodule
