// ==========================================================================
// frame_buffer_width_unset.sv  Frame buffer of an entry without a width
// ==========================================================================

module frame_buffer_width_unset
  import frc_pkg::*;
(
  // clocks and resets of the block, the capture pair unused
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  cap_clk,
  input  logic                  cap_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // capture FIFO read side
  input  logic                  fifo_reset_n,
  input  logic                  capture_reset_n,
  input  logic                  fifo_read_valid,
  input  logic [63:0]           fifo_read_data,
  output logic                  fifo_read_ready,

  // current mode, sampled at each captured frame start
  input  logic                  capture_enable,
  input  logic [PIXEL_BITS-1:0] frame_width,
  input  logic [LINE_BITS-1:0]  frame_height,
  input  logic [STEP_BITS-1:0]  frame_hstep,
  input  logic [STEP_BITS-1:0]  frame_vstep,

  // entry in use, static while capture is enabled
  input  logic [LINE_BITS-1:0]  window_lines,
  input  logic                  width_passed,
  input  logic                  window_hsync_polarity,
  input  logic                  window_vsync_polarity,

  // slot bases, address bits 31:12
  input  logic [2:0][19:0]      slot_base,

  // AXI4 write
  output logic [31:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [63:0]           axi_wdata,
  output logic [7:0]            axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // AXI4 read
  output logic [31:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [63:0]           axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // reader
  input  logic                  output_frame_start,
  output logic                  read_frame_valid,
  output logic [PIXEL_BITS-1:0] read_width,
  output logic [LINE_BITS-1:0]  read_height,
  output logic [STEP_BITS-1:0]  read_hstep,
  output logic [STEP_BITS-1:0]  read_vstep,

  // line fetch for the vertical scaler
  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [LINE_BITS-1:0]  fetch_line,
  input  logic [5:0]            fetch_burst,
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  output logic                  beat_error,

  // events and slot status
  output logic                  event_published,
  output logic                  event_aborted,
  output logic                  event_skipped,
  output logic                  event_repeated,
  output logic                  event_overflow,
  output logic                  event_write_error,
  output logic                  event_read_error,
  output logic [1:0]            status_write_slot,
  output logic [1:0]            status_newest_slot,
  output logic [1:0]            status_read_slot
);

  // An entry without a width has the upper width bound 4095, so width_held
  // stays low. width_passed is free, and release 1.3 has no such input.
  logic width_held;

  assign width_held = 1'b0;

  frame_buffer u_frame_buffer (
    .reset_n (core_rst_n),
    .*
  );

endmodule
