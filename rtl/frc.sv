// ==========================================================================
// frc.sv  Pixel-clock regenerator and frame-rate converter
// ==========================================================================

module frc
  import frc_pkg::*;
#(
  parameter int HTAPS = 3
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cap_clk,
  input  logic        cap_rst_n,

  // ADC
  input  logic [23:0] adc_pixel0,
  input  logic [23:0] adc_pixel1,
  input  logic        adc_hsync,
  input  logic        adc_vsync,

  // pixel PLL
  output logic [11:0] pll_div,
  output logic [4:0]  pll_phase,
  input  logic        pll_lock,

  // AXI4 write
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // AXI4 read
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // video out
  output logic [23:0] vid_data,
  output logic        vid_hsync,
  output logic        vid_vsync,
  output logic        vid_de,

  // configuration packets
  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_reset_n;
  logic cap_reset_n;
  logic cap_reset_core_n;

  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  // The capture domain samples its reset, so the reset asserts on a cap_clk
  // edge as well as ends on one. The capture FIFO pointers stay out of this
  // reset, and the capture writer that feeds them must stop on an edge.
  logic cap_reset_sampled_n;

  sync_bit u_cap_reset_sync (
    .clock    (cap_clk),
    .reset_n  (1'b1),
    .data_in  (cap_rst_n),
    .data_out (cap_reset_sampled_n)
  );

  // Scan mode holds the capture reset inactive, as reset_sync does
  assign cap_reset_n = cap_reset_sampled_n || scan_mode;

  // The capture reset seen in the core domain, so that the controller can
  // tell a capture reset from a change of the source and the frame buffer
  // can drop the frame in progress. Both of its edges are synchronized,
  // because the core keeps running through it.
  sync_bit u_cap_reset_core_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (cap_reset_n),
    .data_out (cap_reset_core_n)
  );

  // Scan chains are stitched after placement, so the ports stay idle here
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Configuration fields
  // ------------------------------------------------------------------------

  logic                         control_capture_enable;
  logic                         control_phase_search;
  logic [4:0]                   manual_phase;
  logic [11:0]                  safe_divider;
  logic [2:0][19:0]             slot_base;
  logic [23:0]                  background;
  logic [STEP_BITS-1:0]         h_offset;
  logic [STEP_BITS-1:0]         v_offset;
  logic [PIXEL_BITS-1:0]        out_h_total;
  logic [PIXEL_BITS-1:0]        out_h_active;
  logic [PIXEL_BITS-1:0]        out_h_sync_start;
  logic [PIXEL_BITS-1:0]        out_h_sync_end;
  logic [LINE_BITS-1:0]         out_v_total;
  logic [LINE_BITS-1:0]         out_v_active;
  logic [LINE_BITS-1:0]         out_v_sync_start;
  logic [LINE_BITS-1:0]         out_v_sync_end;
  logic                         out_hsync_polarity;
  logic                         out_vsync_polarity;

  logic [7:0]                   mode_entry_valid;
  logic [7:0][LINE_BITS-1:0]    mode_lines;
  logic [7:0]                   mode_hsync_polarity;
  logic [7:0]                   mode_vsync_polarity;
  logic [7:0][15:0]             mode_hsync_period;
  logic [7:0][11:0]             mode_hsync_width;
  logic [7:0][11:0]             mode_divider;
  logic [7:0][PIXEL_BITS-1:0]   mode_h_start;
  logic [7:0][PIXEL_BITS-1:0]   mode_h_width;
  logic [7:0][LINE_BITS-1:0]    mode_v_start;
  logic [7:0][LINE_BITS-1:0]    mode_v_height;

  logic                         vcoef_write_valid;
  logic                         vcoef_write_ready;
  logic                         hcoef_write_valid;
  logic                         hcoef_write_ready;
  logic [5:0]                   coef_write_phase;
  logic [63:0]                  coef_write_data;

  // ------------------------------------------------------------------------
  // Unit connections
  // ------------------------------------------------------------------------

  // capture to FIFO and controller
  logic                         capture_enable;
  logic                         fifo_write_reset_n;
  logic                         fifo_read_reset_n;
  logic                         fifo_write_valid;
  logic [63:0]                  fifo_write_data;
  logic                         fifo_full;
  logic                         fifo_read_valid;
  logic [63:0]                  fifo_read_data;
  logic                         fifo_read_ready;
  logic                         hsync_level;
  logic                         measure_toggle;
  logic [LINE_BITS-1:0]         measure_lines;
  logic [11:0]                  measure_hsync_width;
  logic [LINE_BITS-1:0]         measure_vsync_width;
  logic                         measure_hsync_polarity;
  logic                         measure_vsync_polarity;
  logic [PIXEL_BITS-1:0]        measure_active_first;
  logic [PIXEL_BITS-1:0]        measure_active_last;
  logic [LINE_BITS-1:0]         measure_active_top;
  logic [LINE_BITS-1:0]         measure_active_bottom;
  logic [31:0]                  measure_sum_red;
  logic [31:0]                  measure_sum_green;
  logic [31:0]                  measure_sum_blue;

  // controller to capture and frame buffer
  logic [PIXEL_BITS-1:0]        window_h_start;
  logic [PIXEL_BITS-1:0]        window_h_width;
  logic [LINE_BITS-1:0]         window_v_start;
  logic [LINE_BITS-1:0]         window_v_height;
  logic [LINE_BITS-1:0]         window_lines;
  logic                         window_hsync_polarity;
  logic                         window_vsync_polarity;
  logic [STEP_BITS-1:0]         mode_hstep;
  logic [STEP_BITS-1:0]         mode_vstep;
  logic                         width_held;
  logic                         width_passed;

  // controller status
  logic                         status_pll_locked;
  logic                         status_mode_matched;
  logic [2:0]                   status_matched_entry;
  logic [4:0]                   status_best_phase;
  logic                         status_phase_search_done;
  logic [LINE_BITS-1:0]         status_lines;
  logic [15:0]                  status_hsync_period;
  logic [11:0]                  status_hsync_width;
  logic [LINE_BITS-1:0]         status_vsync_width;
  logic                         status_hsync_polarity;
  logic                         status_vsync_polarity;
  logic [PIXEL_BITS-1:0]        status_active_first;
  logic [PIXEL_BITS-1:0]        status_active_last;
  logic [LINE_BITS-1:0]         status_active_top;
  logic [LINE_BITS-1:0]         status_active_bottom;
  logic [31:0]                  status_sum_red;
  logic [31:0]                  status_sum_green;
  logic [31:0]                  status_sum_blue;

  // raster timing
  logic                         output_frame_start;
  logic                         output_line_start;
  logic [LINE_BITS-1:0]         output_line;
  logic                         pixel_request;
  logic [23:0]                  pixel_data;

  // frame buffer reader
  logic                         read_frame_valid;
  logic [PIXEL_BITS-1:0]        read_width;
  logic [LINE_BITS-1:0]         read_height;
  logic [STEP_BITS-1:0]         read_hstep;
  logic [STEP_BITS-1:0]         read_vstep;
  logic                         fetch_valid;
  logic                         fetch_ready;
  logic [LINE_BITS-1:0]         fetch_line;
  logic [5:0]                   fetch_burst;
  logic                         beat_valid;
  logic [63:0]                  beat_data;
  logic                         beat_error;

  // vertical to horizontal scaler
  logic                         sample_valid;
  logic                         sample_ready;
  logic [47:0]                  sample_data;
  logic                         sample_error;

  // events and slot status
  logic                         event_published;
  logic                         event_aborted;
  logic                         event_skipped;
  logic                         event_repeated;
  logic                         event_overflow;
  logic                         event_write_error;
  logic                         event_read_error;
  logic                         event_underrun;
  logic [1:0]                   status_write_slot;
  logic [1:0]                   status_newest_slot;
  logic [1:0]                   status_read_slot;

  // ------------------------------------------------------------------------
  // Capture domain
  // ------------------------------------------------------------------------

  capture u_capture (
    .cap_clk                (cap_clk),
    .reset_n                (cap_reset_n),
    .fifo_reset_n           (fifo_write_reset_n),
    .scan_en                (scan_en),
    .adc_pixel0             (adc_pixel0),
    .adc_pixel1             (adc_pixel1),
    .adc_hsync              (adc_hsync),
    .adc_vsync              (adc_vsync),
    .window_h_start         (window_h_start),
    .window_h_width         (window_h_width),
    .window_v_start         (window_v_start),
    .window_v_height        (window_v_height),
    .window_hsync_polarity  (window_hsync_polarity),
    .window_vsync_polarity  (window_vsync_polarity),
    .fifo_write_valid       (fifo_write_valid),
    .fifo_write_data        (fifo_write_data),
    .fifo_full              (fifo_full),
    .hsync_level            (hsync_level),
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
    .measure_sum_blue       (measure_sum_blue)
  );

  capture_fifo u_capture_fifo (
    .cap_clk         (cap_clk),
    .core_clk        (core_clk),
    .cap_reset_n     (cap_reset_n),
    .core_rst_n      (core_rst_n),
    .capture_reset_n (cap_reset_core_n),
    .capture_enable  (capture_enable),
    .scan_mode       (scan_mode),
    .write_reset_n   (fifo_write_reset_n),
    .read_reset_n    (fifo_read_reset_n),
    .write_valid     (fifo_write_valid),
    .write_data      (fifo_write_data),
    .full            (fifo_full),
    .read_valid      (fifo_read_valid),
    .read_data       (fifo_read_data),
    .read_ready      (fifo_read_ready)
  );

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------

  timing_controller u_timing_controller (
    .core_clk                 (core_clk),
    .reset_n                  (core_reset_n),
    .scan_en                  (scan_en),
    .capture_reset_n          (cap_reset_core_n),
    .pll_lock                 (pll_lock),
    .pll_div                  (pll_div),
    .pll_phase                (pll_phase),
    .hsync_level              (hsync_level),
    .measure_toggle           (measure_toggle),
    .measure_lines            (measure_lines),
    .measure_hsync_width      (measure_hsync_width),
    .measure_vsync_width      (measure_vsync_width),
    .measure_hsync_polarity   (measure_hsync_polarity),
    .measure_vsync_polarity   (measure_vsync_polarity),
    .measure_active_first     (measure_active_first),
    .measure_active_last      (measure_active_last),
    .measure_active_top       (measure_active_top),
    .measure_active_bottom    (measure_active_bottom),
    .measure_sum_red          (measure_sum_red),
    .measure_sum_green        (measure_sum_green),
    .measure_sum_blue         (measure_sum_blue),
    .control_capture_enable   (control_capture_enable),
    .control_phase_search     (control_phase_search),
    .manual_phase             (manual_phase),
    .safe_divider             (safe_divider),
    .out_h_active             (out_h_active),
    .out_v_active             (out_v_active),
    .mode_entry_valid         (mode_entry_valid),
    .mode_lines               (mode_lines),
    .mode_hsync_polarity      (mode_hsync_polarity),
    .mode_vsync_polarity      (mode_vsync_polarity),
    .mode_hsync_period        (mode_hsync_period),
    .mode_hsync_width         (mode_hsync_width),
    .mode_divider             (mode_divider),
    .mode_h_start             (mode_h_start),
    .mode_h_width             (mode_h_width),
    .mode_v_start             (mode_v_start),
    .mode_v_height            (mode_v_height),
    .capture_enable           (capture_enable),
    .window_h_start           (window_h_start),
    .window_h_width           (window_h_width),
    .window_v_start           (window_v_start),
    .window_v_height          (window_v_height),
    .window_lines             (window_lines),
    .window_hsync_polarity    (window_hsync_polarity),
    .window_vsync_polarity    (window_vsync_polarity),
    .mode_hstep               (mode_hstep),
    .mode_vstep               (mode_vstep),
    .width_held               (width_held),
    .width_passed             (width_passed),
    .status_pll_locked        (status_pll_locked),
    .status_mode_matched      (status_mode_matched),
    .status_matched_entry     (status_matched_entry),
    .status_best_phase        (status_best_phase),
    .status_phase_search_done (status_phase_search_done),
    .status_lines             (status_lines),
    .status_hsync_period      (status_hsync_period),
    .status_hsync_width       (status_hsync_width),
    .status_vsync_width       (status_vsync_width),
    .status_hsync_polarity    (status_hsync_polarity),
    .status_vsync_polarity    (status_vsync_polarity),
    .status_active_first      (status_active_first),
    .status_active_last       (status_active_last),
    .status_active_top        (status_active_top),
    .status_active_bottom     (status_active_bottom),
    .status_sum_red           (status_sum_red),
    .status_sum_green         (status_sum_green),
    .status_sum_blue          (status_sum_blue)
  );

  frame_buffer u_frame_buffer (
    .core_clk              (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .fifo_reset_n          (fifo_read_reset_n),
    .capture_reset_n       (cap_reset_core_n),
    .fifo_read_valid       (fifo_read_valid),
    .fifo_read_data        (fifo_read_data),
    .fifo_read_ready       (fifo_read_ready),
    .capture_enable        (capture_enable),
    .frame_width           (window_h_width),
    .frame_height          (window_v_height),
    .frame_hstep           (mode_hstep),
    .frame_vstep           (mode_vstep),
    .window_lines          (window_lines),
    .width_held            (width_held),
    .width_passed          (width_passed),
    .window_hsync_polarity (window_hsync_polarity),
    .window_vsync_polarity (window_vsync_polarity),
    .slot_base             (slot_base),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .output_frame_start    (output_frame_start),
    .read_frame_valid      (read_frame_valid),
    .read_width            (read_width),
    .read_height           (read_height),
    .read_hstep            (read_hstep),
    .read_vstep            (read_vstep),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_line            (fetch_line),
    .fetch_burst           (fetch_burst),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_error            (beat_error),
    .event_published       (event_published),
    .event_aborted         (event_aborted),
    .event_skipped         (event_skipped),
    .event_repeated        (event_repeated),
    .event_overflow        (event_overflow),
    .event_write_error     (event_write_error),
    .event_read_error      (event_read_error),
    .status_write_slot     (status_write_slot),
    .status_newest_slot    (status_newest_slot),
    .status_read_slot      (status_read_slot)
  );

  vertical_scaler u_vertical_scaler (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .output_frame_start (output_frame_start),
    .output_line_start  (output_line_start),
    .output_line        (output_line),
    .read_frame_valid   (read_frame_valid),
    .read_width         (read_width),
    .read_height        (read_height),
    .read_vstep         (read_vstep),
    .v_offset           (v_offset),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_line         (fetch_line),
    .fetch_burst        (fetch_burst),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .coef_write_valid   (vcoef_write_valid),
    .coef_write_ready   (vcoef_write_ready),
    .coef_write_phase   (coef_write_phase),
    .coef_write_data    (coef_write_data),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_data        (sample_data),
    .sample_error       (sample_error)
  );

  horizontal_scaler #(
    .HTAPS (HTAPS)
  ) u_horizontal_scaler (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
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
    .coef_write_valid   (hcoef_write_valid),
    .coef_write_ready   (hcoef_write_ready),
    .coef_write_phase   (coef_write_phase),
    .coef_write_data    (coef_write_data),
    .pixel_data         (pixel_data),
    .event_underrun     (event_underrun)
  );

  raster_generator u_raster_generator (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .h_total            (out_h_total),
    .h_active           (out_h_active),
    .h_sync_start       (out_h_sync_start),
    .h_sync_end         (out_h_sync_end),
    .v_total            (out_v_total),
    .v_active           (out_v_active),
    .v_sync_start       (out_v_sync_start),
    .v_sync_end         (out_v_sync_end),
    .hsync_polarity     (out_hsync_polarity),
    .vsync_polarity     (out_vsync_polarity),
    .output_frame_start (output_frame_start),
    .output_line_start  (output_line_start),
    .output_line        (output_line),
    .pixel_request      (pixel_request),
    .pixel_data         (pixel_data),
    .vid_data           (vid_data),
    .vid_hsync          (vid_hsync),
    .vid_vsync          (vid_vsync),
    .vid_de             (vid_de)
  );

  config_port u_config_port (
    .core_clk                 (core_clk),
    .reset_n                  (core_reset_n),
    .scan_en                  (scan_en),
    .cfg_req_data             (cfg_req_data),
    .cfg_req_valid            (cfg_req_valid),
    .cfg_req_ready            (cfg_req_ready),
    .cfg_rsp_data             (cfg_rsp_data),
    .cfg_rsp_valid            (cfg_rsp_valid),
    .cfg_rsp_ready            (cfg_rsp_ready),
    .control_capture_enable   (control_capture_enable),
    .control_phase_search     (control_phase_search),
    .manual_phase             (manual_phase),
    .safe_divider             (safe_divider),
    .slot_base                (slot_base),
    .background               (background),
    .h_offset                 (h_offset),
    .v_offset                 (v_offset),
    .out_h_total              (out_h_total),
    .out_h_active             (out_h_active),
    .out_h_sync_start         (out_h_sync_start),
    .out_h_sync_end           (out_h_sync_end),
    .out_v_total              (out_v_total),
    .out_v_active             (out_v_active),
    .out_v_sync_start         (out_v_sync_start),
    .out_v_sync_end           (out_v_sync_end),
    .out_hsync_polarity       (out_hsync_polarity),
    .out_vsync_polarity       (out_vsync_polarity),
    .mode_entry_valid         (mode_entry_valid),
    .mode_lines               (mode_lines),
    .mode_hsync_polarity      (mode_hsync_polarity),
    .mode_vsync_polarity      (mode_vsync_polarity),
    .mode_hsync_period        (mode_hsync_period),
    .mode_hsync_width         (mode_hsync_width),
    .mode_divider             (mode_divider),
    .mode_h_start             (mode_h_start),
    .mode_h_width             (mode_h_width),
    .mode_v_start             (mode_v_start),
    .mode_v_height            (mode_v_height),
    .vcoef_write_valid        (vcoef_write_valid),
    .vcoef_write_ready        (vcoef_write_ready),
    .hcoef_write_valid        (hcoef_write_valid),
    .hcoef_write_ready        (hcoef_write_ready),
    .coef_write_phase         (coef_write_phase),
    .coef_write_data          (coef_write_data),
    .status_pll_locked        (status_pll_locked),
    .status_mode_matched      (status_mode_matched),
    .status_matched_entry     (status_matched_entry),
    .status_pll_phase         (pll_phase),
    .status_best_phase        (status_best_phase),
    .status_phase_search_done (status_phase_search_done),
    .status_capture_enable    (capture_enable),
    .status_read_frame_valid  (read_frame_valid),
    .status_write_slot        (status_write_slot),
    .status_newest_slot       (status_newest_slot),
    .status_read_slot         (status_read_slot),
    .status_lines             (status_lines),
    .status_hsync_period      (status_hsync_period),
    .status_hsync_width       (status_hsync_width),
    .status_vsync_width       (status_vsync_width),
    .status_hsync_polarity    (status_hsync_polarity),
    .status_vsync_polarity    (status_vsync_polarity),
    .status_active_first      (status_active_first),
    .status_active_last       (status_active_last),
    .status_active_top        (status_active_top),
    .status_active_bottom     (status_active_bottom),
    .status_sum_red           (status_sum_red),
    .status_sum_green         (status_sum_green),
    .status_sum_blue          (status_sum_blue),
    .status_hstep             (mode_hstep),
    .status_vstep             (mode_vstep),
    .event_published          (event_published),
    .event_aborted            (event_aborted),
    .event_skipped            (event_skipped),
    .event_repeated           (event_repeated),
    .event_overflow           (event_overflow),
    .event_write_error        (event_write_error),
    .event_read_error         (event_read_error),
    .event_underrun           (event_underrun)
  );

endmodule
