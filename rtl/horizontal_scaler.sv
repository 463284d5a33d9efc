// ==========================================================================
// horizontal_scaler.sv  Tap delay line and horizontal filter
// ==========================================================================

module horizontal_scaler
  import frc_pkg::*;
#(
  parameter int HTAPS = 4
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // raster timing
  input  logic                  output_frame_start,
  input  logic                  output_line_start,
  input  logic                  pixel_request,

  // source frame, stable from the cycle after output_frame_start
  input  logic                  read_frame_valid,
  input  logic [PIXEL_BITS-1:0] read_width,
  input  logic [STEP_BITS-1:0]  read_hstep,
  input  logic [STEP_BITS-1:0]  h_offset,
  input  logic [23:0]           background,

  // samples from the vertical scaler
  input  logic                  sample_valid,
  output logic                  sample_ready,
  input  logic [47:0]           sample_data,
  input  logic                  sample_error,

  // coefficient writes, accepted in horizontal blanking
  input  logic                  coef_write_valid,
  output logic                  coef_write_ready,
  input  logic [5:0]            coef_write_phase,
  input  logic [63:0]           coef_write_data,

  // output pixel, PIXEL_LATENCY cycles after pixel_request
  output logic [23:0]           pixel_data,
  output logic                  event_underrun
);

endmodule
