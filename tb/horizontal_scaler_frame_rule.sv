// ==========================================================================
// horizontal_scaler_frame_rule.sv  Horizontal scaler behind the frame buffer's take
// ==========================================================================

// The source frame's valid flag and step reach the scaler from registers
// that load only at output_frame_start and clear with the core reset, as
// the frame buffer's slot logic drives them. Every other input stays free.
module horizontal_scaler_frame_rule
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
  // Frame take
  // ------------------------------------------------------------------------

  logic                 read_frame_valid;
  logic [STEP_BITS-1:0] read_hstep;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_frame_valid <= 1'b0;
      read_hstep       <= '0;
    end else if (output_frame_start) begin
      read_frame_valid <= taken_frame_valid;
      read_hstep       <= taken_hstep;
    end
  end

  // ------------------------------------------------------------------------
  // Scaler
  // ------------------------------------------------------------------------

  horizontal_scaler u_scaler (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .output_frame_start (output_frame_start),
    .output_line_start  (output_line_start),
    .pixel_request      (pixel_request),
    .read_frame_valid   (read_frame_valid),
    .read_width         (read_width),
    .read_hstep         (read_hstep),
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
    .pixel_data         (pixel_data),
    .event_underrun     (event_underrun)
  );

endmodule
