// ==========================================================================
// raster_generator.sv  Programmable output timing and video port
// ==========================================================================

module raster_generator
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,

  // output timing
  input  logic [PIXEL_BITS-1:0] h_total,
  input  logic [PIXEL_BITS-1:0] h_active,
  input  logic [PIXEL_BITS-1:0] h_sync_start,
  input  logic [PIXEL_BITS-1:0] h_sync_end,
  input  logic [LINE_BITS-1:0]  v_total,
  input  logic [LINE_BITS-1:0]  v_active,
  input  logic [LINE_BITS-1:0]  v_sync_start,
  input  logic [LINE_BITS-1:0]  v_sync_end,
  input  logic                  hsync_polarity,
  input  logic                  vsync_polarity,

  // timing for the scalers
  output logic                  output_frame_start,
  output logic                  output_line_start,
  output logic [LINE_BITS-1:0]  output_line,
  output logic                  pixel_request,
  input  logic [23:0]           pixel_data,

  // video port
  output logic [23:0]           vid_data,
  output logic                  vid_hsync,
  output logic                  vid_vsync,
  output logic                  vid_de
);

endmodule
