// ==========================================================================
// vertical_scaler.sv  Line buffers and 4-tap vertical filter
// ==========================================================================

module vertical_scaler
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // raster timing
  input  logic                  output_frame_start,
  input  logic                  output_line_start,
  input  logic [LINE_BITS-1:0]  output_line,

  // source frame, stable from the cycle after output_frame_start
  input  logic                  read_frame_valid,
  input  logic [PIXEL_BITS-1:0] read_width,
  input  logic [LINE_BITS-1:0]  read_height,
  input  logic [STEP_BITS-1:0]  read_vstep,
  input  logic [STEP_BITS-1:0]  v_offset,

  // line fetch
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [LINE_BITS-1:0]  fetch_line,
  output logic [5:0]            fetch_burst,
  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic                  beat_error,

  // coefficient writes, accepted in vertical blanking
  input  logic                  coef_write_valid,
  output logic                  coef_write_ready,
  input  logic [5:0]            coef_write_phase,
  input  logic [63:0]           coef_write_data,

  // filtered samples, two pixels an entry
  output logic                  sample_valid,
  input  logic                  sample_ready,
  output logic [47:0]           sample_data,
  output logic                  sample_error
);

endmodule
