// ==========================================================================
// frame_buffer.sv  Triple-buffered frame store over AXI4
// ==========================================================================

module frame_buffer
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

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
  input  logic                  width_held,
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

  // ------------------------------------------------------------------------
  // Capture words
  // ------------------------------------------------------------------------

  logic        fifo_running;
  logic        fifo_down;
  logic        word_in_valid;
  logic        word_in_ready;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;

  // fifo_reset_n is a reset, so it is registered twice before the write
  // control reads it as data
  sync_bit u_fifo_reset_sync (
    .clock    (core_clk),
    .reset_n  (reset_n),
    .data_in  (fifo_reset_n),
    .data_out (fifo_running)
  );

  // The FIFO is held in reset while capture is disabled, and a word already
  // in the slice belongs to the dropped frame. No word is taken until the
  // synchronized reset has ended, so the first word of a frame is not lost.
  // A capture reset keeps the FIFO words, and those left after it are
  // discarded up to the next frame start.
  assign fifo_down       = !fifo_running || !capture_enable || !capture_reset_n;
  assign word_in_valid   = fifo_read_valid && !fifo_down;
  assign fifo_read_ready = word_in_ready && !fifo_down;

  frame_buffer_slice #(
    .WIDTH (64)
  ) u_word_slice (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (fifo_down),
    .in_valid  (word_in_valid),
    .in_ready  (word_in_ready),
    .in_data   (fifo_read_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );

  // ------------------------------------------------------------------------
  // Slot manager
  // ------------------------------------------------------------------------

  logic        start;
  logic        publish;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  read_busy;
  logic [19:0] write_base;
  logic        write_busy;

  frame_buffer_slots u_slots (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .take               (output_frame_start),
    .publish            (publish),
    .start              (start),
    .capture_enable     (capture_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_hstep        (frame_hstep),
    .frame_vstep        (frame_vstep),
    .write_slot         (write_slot),
    .read_slot          (read_slot),
    .read_frame_valid   (read_frame_valid),
    .read_width         (read_width),
    .read_height        (read_height),
    .read_hstep         (read_hstep),
    .read_vstep         (read_vstep),
    .event_skipped      (event_skipped),
    .event_repeated     (event_repeated),
    .status_newest_slot (status_newest_slot),
    .status_read_slot   (status_read_slot)
  );

  assign status_write_slot = write_slot;

  // slot W, never 3
  always_comb begin
    case (write_slot)
      2'd1:    write_base = slot_base[1];
      2'd2:    write_base = slot_base[2];
      default: write_base = slot_base[0];
    endcase
  end

  always_comb begin
    case (write_slot)
      2'd1:    write_busy = read_busy[1];
      2'd2:    write_busy = read_busy[2];
      default: write_busy = read_busy[0];
    endcase
  end

  // ------------------------------------------------------------------------
  // Write engine
  // ------------------------------------------------------------------------

  // A burst starts only once the address of the one before has been taken
  // at the port, so write data never leads its address by more than one
  // burst
  logic        aw_valid;
  logic        aw_ready;
  logic [24:0] aw_address;
  logic [24:0] aw_port;
  logic        w_valid;
  logic        w_ready;
  logic [64:0] w_data;

  frame_buffer_writer u_writer (
    .core_clk              (core_clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .fifo_down             (fifo_down),
    .window_lines          (window_lines),
    .width_held            (width_held),
    .width_passed          (width_passed),
    .window_hsync_polarity (window_hsync_polarity),
    .window_vsync_polarity (window_vsync_polarity),
    .write_base            (write_base),
    .write_busy            (write_busy),
    .address_valid         (aw_valid),
    .address_ready         (aw_ready),
    .address               (aw_address),
    .data_valid            (w_valid),
    .data_ready            (w_ready),
    .data                  (w_data),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .start                 (start),
    .publish               (publish),
    .event_published       (event_published),
    .event_aborted         (event_aborted),
    .event_overflow        (event_overflow),
    .event_write_error     (event_write_error)
  );

  // The AW port holds a single address, because the writer offers the next
  // one only after the port has taken this one
  assign aw_ready = !axi_awvalid;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
      aw_port     <= '0;
    end else if (!axi_awvalid) begin
      axi_awvalid <= aw_valid;
      aw_port     <= aw_address;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  frame_buffer_slice #(
    .WIDTH (65)
  ) u_w_slice (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   (w_data),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wdata})
  );

  assign axi_awaddr  = {aw_port, 7'd0};
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = 8'hFF;

  // ------------------------------------------------------------------------
  // Read engine
  // ------------------------------------------------------------------------

  logic        ar_valid;
  logic        ar_ready;
  logic [24:0] ar_address;
  logic [24:0] ar_port;

  frame_buffer_reader u_reader (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_line       (fetch_line),
    .fetch_burst      (fetch_burst),
    .read_slot        (read_slot),
    .slot_base        (slot_base),
    .address_valid    (ar_valid),
    .address_ready    (ar_ready),
    .address          (ar_address),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_error       (beat_error),
    .read_busy        (read_busy),
    .event_read_error (event_read_error)
  );

  frame_buffer_slice #(
    .WIDTH (25)
  ) u_ar_slice (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   (ar_address),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_port)
  );

  assign axi_araddr  = {ar_port, 7'd0};
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'd1;

  // axi_rlast is not used, beats are counted
  logic unused_rlast;

  assign unused_rlast = axi_rlast;

endmodule
