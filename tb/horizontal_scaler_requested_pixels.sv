// ==========================================================================
// horizontal_scaler_requested_pixels.sv  Scaler output as the video port samples it
// ==========================================================================

// The raster generator takes pixel_data only PIXEL_LATENCY cycles after a
// pixel_request and sends zero otherwise, so the output pixel is shown here
// in those cycles alone. The source frame follows the frame buffer's take.
module horizontal_scaler_requested_pixels
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  output_frame_start,
  input  logic                  output_line_start,
  input  logic                  pixel_request,

  input  logic                  taken_frame_valid,
  input  logic [STEP_BITS-1:0]  taken_hstep,
  input  logic [PIXEL_BITS-1:0] read_width,
  input  logic [STEP_BITS-1:0]  h_offset,
  input  logic [23:0]           background,

  input  logic                  sample_valid,
  output logic                  sample_ready,
  input  logic [47:0]           sample_data,
  input  logic                  sample_error,

  input  logic                  coef_write_valid,
  output logic                  coef_write_ready,
  input  logic [5:0]            coef_write_phase,
  input  logic [63:0]           coef_write_data,

  output logic [23:0]           pixel_data,
  output logic                  event_underrun
);

  // ------------------------------------------------------------------------
  // Request delay
  // ------------------------------------------------------------------------

  logic [PIXEL_LATENCY-1:0] requested;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      requested <= '0;
    end else begin
      requested <= {requested[PIXEL_LATENCY-2:0], pixel_request};
    end
  end

  // ------------------------------------------------------------------------
  // Scaler
  // ------------------------------------------------------------------------

  logic [23:0] scaler_pixel;

  horizontal_scaler_frame_rule u_rule (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .output_frame_start (output_frame_start),
    .output_line_start  (output_line_start),
    .pixel_request      (pixel_request),
    .taken_frame_valid  (taken_frame_valid),
    .taken_hstep        (taken_hstep),
    .read_width         (read_width),
    .h_offset           (h_offset),
    .background         (background),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_data        (sample_data),
    .sample_error       (sample_error),
    .coef_write_valid   (coef_write_valid),
    .coef_write_ready   (coef_write_ready),
    .coef_write_phase   (coef_write_phase),
    .coef_write_data    (coef_write_data),
    .pixel_data         (scaler_pixel),
    .event_underrun     (event_underrun)
  );

  assign pixel_data = requested[PIXEL_LATENCY-1] ? scaler_pixel : '0;

endmodule
