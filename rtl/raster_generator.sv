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

  // ------------------------------------------------------------------------
  // Lead counters
  // ------------------------------------------------------------------------

  // The counters run one cycle ahead of the registered timing flags, so the
  // flags of h = 0, v = 0 come in the second cycle after reset.
  logic [PIXEL_BITS-1:0] h_count;
  logic [LINE_BITS-1:0]  v_count;
  logic                  line_end;
  logic                  frame_end;
  logic [LINE_BITS-1:0]  line_after;
  logic [LINE_BITS-1:0]  next_line;
  logic                  next_line_active;

  // A total reduced below the count wraps at once
  assign line_end   = h_count >= h_total - 1'b1;
  assign frame_end  = v_count >= v_total - 1'b1;
  assign line_after = frame_end ? '0 : v_count + 1'b1;

  // Next line is registered off the counter. It settles in the first
  // cycle of a line, long before its uses at h = OUT_H_ACTIVE and at the
  // end of the line.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      h_count          <= '0;
      v_count          <= '0;
      next_line        <= '0;
      next_line_active <= 1'b0;
    end else begin
      if (line_end) begin
        h_count <= '0;
        v_count <= next_line;
      end else begin
        h_count <= h_count + 1'b1;
      end
      next_line        <= line_after;
      next_line_active <= line_after < v_active;
    end
  end

  // ------------------------------------------------------------------------
  // Timing flags of the lead counters
  // ------------------------------------------------------------------------

  logic lead_hsync;
  logic lead_vsync;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_request      <= 1'b0;
      lead_hsync         <= 1'b0;
      lead_vsync         <= 1'b0;
      output_line_start  <= 1'b0;
      output_line        <= '0;
      output_frame_start <= 1'b0;
    end else begin
      pixel_request      <= (h_count < h_active) & (v_count < v_active);
      lead_hsync         <= (h_count >= h_sync_start) & (h_count < h_sync_end);
      lead_vsync         <= (v_count >= v_sync_start) & (v_count < v_sync_end);
      output_line_start  <= (h_count == h_active) & next_line_active;
      output_frame_start <= (h_count == 0) & (v_count == v_active);
      if (h_count == h_active) begin
        output_line <= next_line;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Delay to the video port
  // ------------------------------------------------------------------------

  // flags of active video, hsync and vsync, PIXEL_LATENCY cycles behind
  logic [PIXEL_LATENCY-1:0][2:0] delayed_timing;
  logic                          delayed_active;
  logic                          delayed_hsync;
  logic                          delayed_vsync;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      delayed_timing <= '0;
    end else begin
      delayed_timing <= {delayed_timing[PIXEL_LATENCY-2:0], {pixel_request, lead_hsync, lead_vsync}};
    end
  end

  assign {delayed_active, delayed_hsync, delayed_vsync} = delayed_timing[PIXEL_LATENCY-1];

  // ------------------------------------------------------------------------
  // Video port
  // ------------------------------------------------------------------------

  // Reset levels are the inactive levels of the reset polarities (hsync
  // active high, vsync active low).
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      vid_data  <= '0;
      vid_hsync <= 1'b0;
      vid_vsync <= 1'b1;
      vid_de    <= 1'b0;
    end else begin
      vid_de    <= delayed_active;
      vid_hsync <= delayed_hsync ~^ hsync_polarity;
      vid_vsync <= delayed_vsync ~^ vsync_polarity;
      if (delayed_active) begin
        vid_data <= pixel_data;
      end else begin
        vid_data <= '0;
      end
    end
  end

endmodule
