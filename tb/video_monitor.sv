// ==========================================================================
// video_monitor.sv  Output raster and pixel checker
// ==========================================================================

module video_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] vid_data,
  input  logic        vid_hsync,
  input  logic        vid_vsync,
  input  logic        vid_de
);

  import frc_tb_pkg::*;

  // the port shows lead-counter cycle t in cycle t + PIXEL_LATENCY + 1,
  // with PIXEL_LATENCY 7
  localparam int PORT_DELAY = 8;

  // raster registers as programmed
  int        h_total      = 2000;
  int        h_active     = 1920;
  int        h_sync_start = 1928;
  int        h_sync_end   = 1960;
  int        v_total      = 1111;
  int        v_active     = 1080;
  int        v_sync_start = 1098;
  int        v_sync_end   = 1106;
  bit        hsync_high   = 1'b1;
  bit        vsync_high   = 1'b0;
  bit [23:0] background   = '0;

  // the raster is followed only between start and stop
  bit        enabled        = '0;
  bit        seen_vsync     = '0;
  bit        previous_vsync = '0;
  bit        previous_de    = '0;

  // underrun test: a late pixel and the rest of its line are background
  bit        late_substitution = '0;
  bit        line_substituted  = '0;
  bit        line_late         = '0;

  // figures over the frames that show a captured frame
  longint    frame_cycles        = '0;
  longint    frame_scaler_pixels = '0;
  longint    active_cycles       = '0;
  longint    scaler_pixels       = '0;
  longint    unchecked_pixels    = '0;
  int        checked_frames      = '0;
  int        background_frames   = '0;
  int        frame_errors        = '0;
  bit        frame_checked       = '0;
  bit        frame_background    = '0;
  bit        frame_unknown       = '0;

  task automatic start();
    enabled        = 1'b1;
    raster_locked  = 1'b0;
    seen_vsync     = 1'b0;
    previous_vsync = vid_vsync;
    previous_de    = vid_de;
  endtask

  task automatic stop();
    enabled       = 1'b0;
    raster_locked = 1'b0;
  endtask

  // cycles from now to the raster's next frame start seen at the port
  function automatic longint cycles_to_frame_start();
    longint frame_length;
    longint position;
    frame_length = longint'(v_total) * longint'(h_total);
    position     = longint'(raster_v) * longint'(h_total) + longint'(raster_h);
    return (longint'(v_active) * longint'(h_total) - position + frame_length) % frame_length;
  endfunction

  function automatic bit vsync_level(int v);
    return (v >= v_sync_start && v < v_sync_end) ~^ vsync_high;
  endfunction

  function automatic bit hsync_level(int h);
    return (h >= h_sync_start && h < h_sync_end) ~^ hsync_high;
  endfunction

  // ------------------------------------------------------------------------
  // Pixel
  // ------------------------------------------------------------------------

  function automatic void check_pixel(int x, int y, bit [23:0] pixel);
    source_frame record;
    test_case    source;
    bit [23:0]   expected;
    if (frame_unknown)
      return;
    if (display_frame < 0) begin
      frame_background = 1'b1;
      if (pixel != background) begin
        frame_errors++;
        if (frame_errors <= 3)
          fail($sformatf("pixel (%0d, %0d) is %06x, expected background %06x while no frame is shown", x, y, pixel, background));
      end
      return;
    end
    record = frames[display_frame];
    source = cases[record.case_index];
    if (use_model && !record.junk_allowed && !record.phase_mixed) begin
      if (record.model.size() == 0)
        build_model(record);
      compare_pixel(x, y, pixel, record.model[y * h_active + x], record, source);
      return;
    end
    if (record.frame < 0 && !record.junk_allowed) begin
      // a black source frame scales to black with every table
      frame_checked = 1'b1;
      frame_cycles++;
      if (pixel == '0)
        frame_scaler_pixels++;
      else if (!(pixel == background && (late_substitution || substitution_lines.exists(y)))) begin
        frame_errors++;
        if (frame_errors <= 3)
          fail($sformatf("pixel (%0d, %0d) of a black source frame is %06x", x, y, pixel));
      end
      return;
    end
    if (record.junk_allowed || record.distance != 0 || record.frame >= source.frames || !source.has_expected ||
        source.out_h_active != h_active || source.out_v_active != v_active) begin
      unchecked_pixels++;
      return;
    end
    compare_pixel(x, y, pixel, source.expected_pixel(record.frame, y, x), record, source);
  endfunction

  // A read error marks the 8-pixel groups of its beats; the pixels whose
  // taps reach those columns, with three groups of margin, may be background
  function automatic bit error_in_taps(int x, int y, test_case source);
    longint hstep;
    longint position;
    int     column;
    hstep    = (longint'(source.src_width) << 16) / longint'(h_active);
    position = longint'(x) * hstep + longint'(model_h_offset);
    for (int j = 0; j < model_htaps; j++) begin
      column = clamp_index(int'(position >> 16) + j - (model_htaps - 1) / 2, source.src_width);
      if (column >= substitution_first[y] - 24 && column <= substitution_last[y] + 24)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void compare_pixel(int x, int y, bit [23:0] pixel, bit [23:0] expected, source_frame record, test_case source);
    frame_checked = 1'b1;
    frame_cycles++;
    if (line_late) begin
      if (pixel != background) begin
        frame_errors++;
        if (frame_errors <= 3)
          fail($sformatf("pixel (%0d, %0d) of source frame %0d is %06x after a late pixel, expected background %06x",
                         x, y, record.frame, pixel, background));
      end
      return;
    end
    if (pixel == expected) begin
      frame_scaler_pixels++;
      return;
    end
    if (pixel == background && (late_substitution || substitution_lines.exists(y))) begin
      if (!late_substitution && use_model && !error_in_taps(x, y, source)) begin
        frame_errors++;
        if (frame_errors <= 3)
          fail($sformatf("pixel (%0d, %0d) of source frame %0d is background, but no tap lies near the read error in columns %0d to %0d",
                         x, y, record.frame, substitution_first[y], substitution_last[y]));
        return;
      end
      line_substituted = 1'b1;
      if (late_substitution && !substitution_lines.exists(y))
        line_late = 1'b1;
      return;
    end
    frame_errors++;
    if (frame_errors <= 3)
      fail($sformatf("pixel (%0d, %0d) of source frame %0d (case %s) is %06x, expected %06x",
                     x, y, record.frame, source.name, pixel, expected));
  endfunction

  // ------------------------------------------------------------------------
  // Raster
  // ------------------------------------------------------------------------

  always @(posedge core_clk) begin
    bit expected_de;
    if (!core_rst_n || !enabled) begin
      raster_locked = 1'b0;
      seen_vsync    = 1'b0;
    end else if (!raster_locked) begin
      // lock at the first active pixel after a vsync
      if (vid_vsync == vsync_high && previous_vsync != vsync_high)
        seen_vsync = 1'b1;
      if (seen_vsync && vid_de && !previous_de) begin
        raster_locked    = 1'b1;
        raster_h         = 0;
        raster_v         = 0;
        display_slot     = -1;
        display_frame    = -1;
        output_end_cycle = core_cycle;
        frame_errors     = 0;
        frame_checked    = 1'b0;
        frame_background = 1'b0;
        frame_unknown    = 1'b1;
        frame_cycles        = 0;
        frame_scaler_pixels = 0;
        substitution_lines.delete();
        substitution_first.delete();
        substitution_last.delete();
        note("video monitor locked to the output raster");
      end
    end
    if (enabled && core_rst_n && raster_locked) begin
      expected_de = raster_h < h_active && raster_v < v_active;
      if (vid_de != expected_de || vid_hsync != hsync_level(raster_h) || vid_vsync != vsync_level(raster_v)) begin
        fail($sformatf("video timing at h %0d v %0d: de %b hsync %b vsync %b, expected %b %b %b",
                       raster_h, raster_v, vid_de, vid_hsync, vid_vsync,
                       expected_de, hsync_level(raster_h), vsync_level(raster_v)));
        raster_locked = 1'b0;
        seen_vsync    = 1'b0;
      end else if (!vid_de && vid_data != '0) begin
        fail($sformatf("vid_data %06x outside active video at h %0d v %0d", vid_data, raster_h, raster_v));
      end else if (vid_de) begin
        check_pixel(raster_h, raster_v, vid_data);
      end

      // line and frame ends
      if (raster_locked) begin
        raster_h++;
        if (raster_v < v_active && raster_h == h_active) begin
          if (line_substituted) begin
            trace_note($sformatf("output line %0d substituted", raster_v));
            substituted_lines++;
            underrun_cycles.push_back(core_cycle);
          end
          line_substituted = 1'b0;
          line_late        = 1'b0;
          if (raster_v == v_active - 1)
            end_frame();
        end
        if (raster_h == h_total) begin
          raster_h = 0;
          raster_v++;
          if (raster_v == v_total)
            raster_v = 0;
        end
      end
    end
    previous_vsync = vid_vsync;
    previous_de    = vid_de;
  end

  function automatic void end_frame();
    if (frame_checked) begin
      checked_frames++;
      active_cycles += frame_cycles;
      scaler_pixels += frame_scaler_pixels;
    end else if (frame_background) begin
      background_frames++;
    end
    if (!frame_unknown)
      displayed_frames.push_back(display_frame);
    output_frames++;
    output_end_cycle    = core_cycle;
    take_cycle_estimate = core_cycle + longint'(h_total - h_active) - PORT_DELAY;
    display_slot        = -1;
    display_frame       = -1;
    frame_errors        = 0;
    frame_checked       = 1'b0;
    frame_background    = 1'b0;
    frame_unknown       = 1'b0;
    frame_cycles        = 0;
    frame_scaler_pixels = 0;
    substitution_lines.delete();
    substitution_first.delete();
    substitution_last.delete();
  endfunction

endmodule
