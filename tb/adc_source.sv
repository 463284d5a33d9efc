// ==========================================================================
// adc_source.sv  Analog video source sampled by the ADC on cap_clk
// ==========================================================================

module adc_source (
  input  logic        cap_clk,
  input  logic        cap_rst_n,
  input  logic [4:0]  pll_phase,
  output logic [23:0] adc_pixel0,
  output logic [23:0] adc_pixel1,
  output logic        adc_hsync,
  output logic        adc_vsync,

  // timing for the PLL model
  output int          source_h_total,
  output longint      source_pixel_ps,
  output longint      source_origin_ps
);

  import frc_tb_pkg::*;

  bit         enabled           = '0;
  int         case_index        = '0;
  test_case   source;
  int         frame_index       = -1;
  int         record_index      = -1;
  bit         pattern_requested = '0;
  bit         pattern_on        = '0;
  bit         hold_pattern      = '0;
  bit         check_phase       = '0;
  int         pattern_first     = 0;
  int         pattern_frame     = -1;
  bit         mark_abort        = '0;
  bit         mark_junk         = '0;

  // vsync held inactive while hsync runs on, as in DPMS suspend
  bit         vsync_stopped     = '0;

  // Both syncs stop at the first hsync edge to the level asked for that
  // falls in a line of the vsync level asked for, as for an unplugged
  // cable. The pixels read zero from then on.
  bit         stop_requested     = '0;
  bit         stop_hsync_active  = '0;
  bit         stop_vsync_active  = '0;
  bit         syncs_stopped      = '0;
  longint     stop_cycle         = '0;
  longint     hsync_active_cycle = '0;

  // one hsync pulse of another length, in the next line of that number
  int         odd_pulse_line     = -1;
  int         odd_pulse_pixels   = 0;

  source_frame record;
  longint     last_pixel_index  = -2;

  // Hsync runs for the frame buffer model. Runs that start at the first two
  // active edges after a reset are not taken as measured, which is never
  // near a close word.
  longint     run_start_ps      = -1;
  bit         run_measured      = '0;
  int         edges_unmeasured  = 2;
  longint     last_sample_ps    = '0;

  // position of the last sample, for tests that act at a point of the frame
  int         line_in_frame = '0;
  int         pixel_in_line = '0;

  // samples sent inside the source's window, one capture word each
  longint     window_words  = '0;

  // The timing outputs are left at their zero start, because a test may
  // start the source at time zero and an initial assignment here would race
  // with it
  initial begin
    adc_pixel0       = '0;
    adc_pixel1       = '0;
    adc_hsync        = 1'b0;
    adc_vsync        = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  // The active edges of both syncs come lead_ps after now, at the end of
  // frame 0 of the case, so measurement starts at once
  task automatic start(int index, longint pixel_ps, longint lead_ps = 0);
    if (record != null)
      record.junk_allowed = 1'b1;
    case_index       = index;
    source           = cases[index];
    source_pixel_ps  = pixel_ps;
    source_origin_ps = now_ps() + lead_ps - longint'(source.src_h_total) * longint'(source.src_v_total) * pixel_ps;
    if (lead_ps == 0)
      source_origin_ps = now_ps();
    source_h_total   = source.src_h_total;
    frame_index      = -1;
    last_pixel_index = -2;
    pattern_on       = 1'b0;
    pattern_frame    = -1;
    run_start_ps     = -1;
    enabled          = 1'b1;
  endtask

  // A mode change at the source's own frame end: the frame in progress is
  // sent whole, and with an equal line time the hsync edges keep their
  // period across the change. The pattern runs on from frame 0 of the new
  // mode.
  task automatic switch_at_frame_end(int index, longint pixel_ps);
    longint frame_ps;
    longint boundary_ps;
    longint now;
    now         = now_ps();
    frame_ps    = longint'(source.src_h_total) * longint'(source.src_v_total) * source_pixel_ps;
    boundary_ps = source_origin_ps + ((now - source_origin_ps) / frame_ps + 1) * frame_ps;
    #(real'(boundary_ps - now) / 1000.0);
    case_index       = index;
    source           = cases[index];
    source_pixel_ps  = pixel_ps;
    source_origin_ps = boundary_ps;
    source_h_total   = source.src_h_total;
    frame_index      = -1;
    last_pixel_index = -2;
    pattern_first    = 0;
  endtask

  // A mode change at a pixel of a line of the frame in progress, between
  // modes of one line time: the new mode's line starts where the old one
  // did, so the hsync edges keep their period and the new mode goes on from
  // the same line. The frame keeps its record and holds pixels of both
  // modes. Such a frame must never be published.
  task automatic switch_at_line(int index, longint pixel_ps, int line, int pixel = 0);
    longint line_ps;
    longint frame_ps;
    longint line_start_ps;
    longint boundary_ps;
    longint now;
    now           = now_ps();
    line_ps       = longint'(source.src_h_total) * source_pixel_ps;
    frame_ps      = line_ps * longint'(source.src_v_total);
    line_start_ps = source_origin_ps + (now - source_origin_ps) / frame_ps * frame_ps + longint'(line) * line_ps;
    boundary_ps   = line_start_ps + longint'(pixel) * source_pixel_ps;
    if (boundary_ps <= now) begin
      line_start_ps += frame_ps;
      boundary_ps   += frame_ps;
    end
    #(real'(boundary_ps - now) / 1000.0);
    if (record != null)
      record.junk_allowed = 1'b1;
    case_index       = index;
    source           = cases[index];
    source_pixel_ps  = pixel_ps;
    source_origin_ps = line_start_ps - longint'(line) * longint'(source.src_h_total) * pixel_ps;
    source_h_total   = source.src_h_total;
    frame_index      = 0;
    last_pixel_index = -2;
    pattern_first    = 0;
  endtask

  // The source is black until the pattern starts, at the next frame; the
  // pattern's frame index f counts from there
  task automatic start_pattern();
    pattern_requested = 1'b1;
    while (pattern_requested)
      @(posedge cap_clk);
  endtask

  function automatic bit [23:0] sample(int line, int pixel, int distance);
    int l;
    int c;
    l = line - source.src_v_start;
    c = pixel - source.src_h_start;
    if (l < 0 || l >= source.src_height || pattern_frame < 0)
      return '0;
    if (distance == 0)
      return (c >= 0 && c < source.src_width) ? source.pixel(pattern_frame, l, c) : 24'd0;
    return blur((c >= 0 && c < source.src_width) ? source.pixel(pattern_frame, l, c) : 24'd0,
                (c >= 1 && c <= source.src_width) ? source.pixel(pattern_frame, l, c - 1) : 24'd0,
                distance);
  endfunction

  function automatic void add_edges(bit [23:0] value, int line, int pixel);
    if (value[23:16] > 8'd32 || value[15:8] > 8'd32 || value[7:0] > 8'd32) begin
      if (record.first_pixel < 0 || pixel < record.first_pixel)
        record.first_pixel = pixel;
      if (pixel > record.last_pixel)
        record.last_pixel = pixel;
      if (record.first_line < 0)
        record.first_line = line;
      record.last_line = line;
    end
  endfunction

  function automatic void add_difference(bit [23:0] value, bit [23:0] previous);
    for (int color = 0; color < 3; color++) begin
      int a;
      int b;
      a = int'(value[color*8 +: 8]);
      b = int'(previous[color*8 +: 8]);
      record.sum[color] += longint'(a > b ? a - b : b - a);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------------

  // The ADC gives the pair at the time of each rising edge, and the block
  // registers it at the next edge together with both syncs.
  always @(posedge cap_clk) begin
    longint now;
    longint pixel_index;
    longint line_index;
    int     frame;
    int     line;
    int     pixel;
    int     distance;
    int     c;
    bit     consecutive;
    bit [23:0] value0;
    bit [23:0] value1;
    bit [23:0] previous;
    bit        hsync_next;
    bit        vsync_next;
    if (syncs_stopped) begin
      adc_pixel0 <= '0;
      adc_pixel1 <= '0;
    end else if (!enabled) begin
      adc_pixel0 <= '0;
      adc_pixel1 <= '0;
      adc_hsync  <= 1'b0;
      adc_vsync  <= 1'b0;
    end else begin
      now         = now_ps();
      pixel_index = (now - source_origin_ps) / source_pixel_ps;
      line_index  = pixel_index / source.src_h_total;
      frame       = int'(line_index / source.src_v_total);
      line        = int'(line_index % source.src_v_total);
      pixel       = int'(pixel_index % source.src_h_total);
      consecutive = pixel_index == last_pixel_index + 2 && pixel_index % 2 == 0;
      last_pixel_index = pixel_index;

      // new frame record at the first sample of a frame
      if (frame != frame_index) begin
        if (record != null) begin
          record.end_cycle = core_cycle;
        end
        frame_index = frame;
        if (pattern_requested) begin
          pattern_requested = 1'b0;
          pattern_on        = 1'b1;
          pattern_first     = frame;
        end
        // the expected frames are reused in turn
        pattern_frame = pattern_on ? (frame - pattern_first) % source.frames : -1;
        if (pattern_on && hold_pattern)
          pattern_frame = 0;
        record = new();
        record.case_index = case_index;
        record.frame = pattern_frame;
        record.abort_expected = mark_abort;
        record.junk_allowed   = mark_junk;
        frames.push_back(record);
        record_index = frames.size() - 1;
      end
      if (!consecutive)
        record.junk_allowed = 1'b1;

      distance = phase_distance(int'(pll_phase));
      c = pixel - source.src_h_start;
      if (line >= source.src_v_start && line < source.src_v_start + source.src_height &&
          c >= 0 && c < source.src_width) begin
        window_words++;
        if (record.phase < 0) begin
          record.phase        = int'(pll_phase);
          record.distance     = distance;
          record.active_cycle = core_cycle;
          record.active_ps    = now;
          active_frame        = record_index;
        end else if (record.phase != int'(pll_phase) && !record.phase_mixed) begin
          record.phase_mixed = 1'b1;
          record.junk_allowed = 1'b1;
          if (source.src_v_start >= 1 && check_phase)
            fail($sformatf("pll_phase changed from %0d to %0d inside the active lines of a source frame", record.phase, pll_phase));
        end
      end

      value0 = sample(line, pixel, distance);
      value1 = sample(line, pixel + 1, distance);
      adc_pixel0 <= value0;
      adc_pixel1 <= value1;
      hsync_next = (pixel < (line == odd_pulse_line ? odd_pulse_pixels : source.src_h_sync)) ~^ source.src_hsync_high;
      if (line == odd_pulse_line && pixel >= source.src_h_sync && pixel >= odd_pulse_pixels)
        odd_pulse_line = -1;
      vsync_next = (int'((pixel_index - longint'(source.vsync_delay)) / source.src_h_total % source.src_v_total) < source.src_v_sync &&
                    !vsync_stopped) ~^ source.src_vsync_high;
      adc_hsync <= hsync_next;
      adc_vsync <= vsync_next;
      if (hsync_next != adc_hsync && hsync_next == source.src_hsync_high)
        hsync_active_cycle = core_cycle;

      // hsync runs
      if (!cap_rst_n)
        edges_unmeasured = 2;
      if (hsync_next != adc_hsync && hsync_next == source.src_hsync_high) begin
        run_start_ps = now;
        run_measured = edges_unmeasured == 0;
        if (edges_unmeasured > 0)
          edges_unmeasured--;
      end else if (hsync_next != adc_hsync && run_start_ps >= 0) begin
        hsync_runs.push_back('{core_cycle, now - run_start_ps, now - last_sample_ps, run_measured});
        if (hsync_runs.size() > RUNS_KEPT)
          void'(hsync_runs.pop_front());
        run_start_ps = -1;
      end
      last_sample_ps = now;

      // stop after this edge
      if (stop_requested && hsync_next != adc_hsync &&
          (hsync_next == source.src_hsync_high) == stop_hsync_active &&
          (vsync_next == source.src_vsync_high) == stop_vsync_active) begin
        stop_requested      = 1'b0;
        syncs_stopped       = 1'b1;
        stop_cycle          = core_cycle;
        record.end_cycle    = core_cycle;
        record.junk_allowed = 1'b1;
      end
      line_in_frame = line;
      pixel_in_line = pixel;

      // measurements the block must report for this frame
      add_edges(value0, line, pixel);
      add_edges(value1, line, pixel + 1);
      if (line >= source.src_v_start && line < source.src_v_start + source.src_height) begin
        if (c >= 1 && c <= source.src_width) begin
          previous = sample(line, pixel - 1, distance);
          if (c < source.src_width)
            add_difference(value0, previous);
        end
        if (c >= 0 && c + 1 < source.src_width)
          add_difference(value1, value0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame measurement as the block takes it
  // ------------------------------------------------------------------------

  // The block counts on the levels sampled at cap_clk. While capture runs,
  // line and frame starts follow the entry's polarities, so frames are kept
  // for each pair {hsync active, vsync active}, and vsync runs, which count
  // line starts, for each hsync polarity. Counts change only at sync edges,
  // so lengths are taken from edge and line-start counts there. A length is
  // exact when its run began after the last capture reset.
  localparam int LINE_MAX = 2047;
  localparam int RUN_MAX  = 4095;

  longint   edge_count          = '0;
  bit       measure_on          = '0;
  int       reset_margin        = '0;
  bit       hsync_previous      = '0;
  bit       vsync_previous      = '0;
  longint   line_starts[2]      = '{default: 0};

  // last sync edge, for the cap_clk period at a frame end
  longint   sync_edge_ps        = '0;
  longint   sync_edge_count     = '0;

  // hsync runs in cap_clk cycles
  longint   hsync_run_edge      = '0;
  bit       hsync_run_exact     = '0;
  longint   hsync_change_edge   = '0;
  int       hsync_length[2]     = '{default: 0};
  bit       hsync_exact[2]      = '{default: 0};
  int       hsync_length_old[2] = '{default: 0};
  bit       hsync_exact_old[2]  = '{default: 0};

  // vsync runs in lines, index hsync polarity then level
  longint   vsync_run_lines[2]     = '{default: 0};
  bit       vsync_run_exact        = '0;
  longint   vsync_change_edge      = '0;
  int       vsync_length[2][2]     = '{default: '{default: 0}};
  bit       vsync_exact[2][2]      = '{default: '{default: 0}};
  int       vsync_length_old[2][2] = '{default: '{default: 0}};
  bit       vsync_exact_old[2][2]  = '{default: '{default: 0}};

  // open frame of each pair
  bit       frame_open[4]       = '{default: 0};
  longint   frame_lines_at[4]   = '{default: 0};
  longint   frame_start_ps[4]   = '{default: 0};

  // The polarity register takes the lengths as they were before the
  // previous edge, so a change in that edge is not seen yet
  function automatic void hsync_polarity(output bit high, output bit exact);
    if (hsync_change_edge == edge_count - 1) begin
      high  = hsync_length_old[1] < hsync_length_old[0];
      exact = hsync_exact_old[0] && hsync_exact_old[1];
    end else begin
      high  = hsync_length[1] < hsync_length[0];
      exact = hsync_exact[0] && hsync_exact[1];
    end
  endfunction

  function automatic void vsync_polarity(int line_polarity, output bit high, output bit exact);
    if (vsync_change_edge == edge_count - 1) begin
      high  = vsync_length_old[line_polarity][1] < vsync_length_old[line_polarity][0];
      exact = vsync_exact_old[line_polarity][0] && vsync_exact_old[line_polarity][1];
    end else begin
      high  = vsync_length[line_polarity][1] < vsync_length[line_polarity][0];
      exact = vsync_exact[line_polarity][0] && vsync_exact[line_polarity][1];
    end
  endfunction

  function automatic int saturate(longint value, int limit);
    return value > longint'(limit) ? limit : int'(value);
  endfunction

  // The block registers the levels that the port holds at this edge. Its
  // capture reset is released through two cap_clk stages, so counts that
  // start within four edges of the release are not taken as exact.
  always @(posedge cap_clk) begin
    bit hsync_level;
    bit vsync_level;
    hsync_level = adc_hsync;
    vsync_level = adc_vsync;
    edge_count++;
    if (!cap_rst_n)
      reset_margin = 4;
    else if (reset_margin > 0)
      reset_margin--;

    if (!cap_rst_n || reset_margin > 0 || !measure_on) begin
      frame_open      = '{default: 0};
      hsync_run_exact = 1'b0;
      vsync_run_exact = 1'b0;
      hsync_exact     = '{default: 0};
      vsync_exact     = '{default: '{default: 0}};
      measure_on      = cap_rst_n && reset_margin == 0;
    end else if (hsync_level != hsync_previous || vsync_level != vsync_previous) begin
      sync_edge(hsync_level, vsync_level);
    end
    hsync_previous = hsync_level;
    vsync_previous = vsync_level;
  end

  // The cap_clk period is taken as the mean since the last sync edge,
  // which is exact while the divider and the source stay as they are
  function automatic void sync_edge(bit hsync_level, bit vsync_level);
    longint now;
    longint cap_period_ps;
    now             = now_ps();
    cap_period_ps   = (now - sync_edge_ps) / (edge_count - sync_edge_count);
    sync_edge_ps    = now;
    sync_edge_count = edge_count;

    // frame ends and starts; line starts of this edge belong to the new frame
    if (vsync_level != vsync_previous) begin
      for (int line_polarity = 0; line_polarity < 2; line_polarity++) begin
        int pair;
        pair = 2 * line_polarity + int'(vsync_level);
        if (frame_open[pair]) begin
          measured_frame_t measured;
          bit              hsync_exact_now;
          bit              vsync_exact_now;
          measured.start_ps      = frame_start_ps[pair];
          measured.end_ps        = now;
          measured.end_cycle     = core_cycle;
          measured.cap_period_ps = cap_period_ps;
          measured.lines         = saturate(line_starts[line_polarity] - frame_lines_at[pair], LINE_MAX);
          hsync_polarity(measured.hsync_high, hsync_exact_now);
          vsync_polarity(line_polarity, measured.vsync_high, vsync_exact_now);
          measured.exact = hsync_exact_now && vsync_exact_now;
          measured_frames[pair].push_back(measured);
        end
        frame_open[pair]     = 1'b1;
        frame_lines_at[pair] = line_starts[line_polarity];
        frame_start_ps[pair] = now;

        // the new run counts the line start of this edge
        vsync_length_old[line_polarity] = vsync_length[line_polarity];
        vsync_exact_old[line_polarity]  = vsync_exact[line_polarity];
        vsync_length[line_polarity][vsync_previous] = saturate(line_starts[line_polarity] - vsync_run_lines[line_polarity], LINE_MAX);
        vsync_exact[line_polarity][vsync_previous]  = vsync_run_exact;
        vsync_run_lines[line_polarity] = line_starts[line_polarity];
      end
      vsync_run_exact   = 1'b1;
      vsync_change_edge = edge_count;
    end

    if (hsync_level != hsync_previous) begin
      line_starts[hsync_level]++;
      hsync_length_old = hsync_length;
      hsync_exact_old  = hsync_exact;
      hsync_length[hsync_previous] = saturate(edge_count - hsync_run_edge, RUN_MAX);
      hsync_exact[hsync_previous]  = hsync_run_exact;
      hsync_run_edge    = edge_count;
      hsync_run_exact   = 1'b1;
      hsync_change_edge = edge_count;
    end

    if (vsync_level != vsync_previous)
      judge_pending();
  endfunction

  // last frame closed for a pair of polarities
  function automatic measured_frame_t last_measured(bit hsync_active, bit vsync_active);
    measured_frame_t none;
    none = '{default: 0};
    if (measured_frames[{hsync_active, vsync_active}].size() == 0)
      return none;
    return measured_frames[{hsync_active, vsync_active}][$];
  endfunction

endmodule
