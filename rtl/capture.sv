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

endmodule
