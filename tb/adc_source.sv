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
  bit         mark_unseen       = '0;
  source_frame record;
  longint     last_pixel_index  = -2;

  // position of the last sample, for tests that act at a point of the frame
  int         line_in_frame = '0;
  int         pixel_in_line = '0;

  initial begin
    source_h_total   = 0;
    source_pixel_ps  = 6060;
    source_origin_ps = 0;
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
    if (!enabled) begin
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
        record.change_unseen  = mark_unseen;
        frames.push_back(record);
        record_index = frames.size() - 1;
      end
      if (!consecutive)
        record.junk_allowed = 1'b1;

      distance = phase_distance(int'(pll_phase));
      c = pixel - source.src_h_start;
      if (line >= source.src_v_start && line < source.src_v_start + source.src_height &&
          c >= 0 && c < source.src_width) begin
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
      adc_hsync  <= (pixel < source.src_h_sync) ~^ source.src_hsync_high;
      adc_vsync  <= (int'((pixel_index - longint'(source.vsync_delay)) / source.src_h_total % source.src_v_total) < source.src_v_sync) ~^
                    source.src_vsync_high;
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

  // While capture runs, line and frame starts follow the entry's
  // polarities, so the counting runs once for each pair of them
  localparam int LINE_MAX = 2047;

  sync_runs hsync_runs = new(4095);
  sync_runs vsync_runs[4];
  bit       measure_started       = '0;
  bit       hsync_previous        = '0;
  bit       vsync_previous        = '0;
  int       reset_margin          = '0;
  int       count_line[4]         = '{default: 0};
  bit       count_line_valid[4]   = '{default: 0};
  bit       count_pending[4]      = '{default: 0};
  bit       count_frame_seen[4]   = '{default: 0};
  longint   count_frame_start[4]  = '{default: 0};

  initial
    for (int pair = 0; pair < 4; pair++)
      vsync_runs[pair] = new(LINE_MAX);

  // The block registers the levels that the port holds at this edge. Its
  // capture reset is released through two cap_clk stages, so counts that
  // start within four edges of the release are not taken as exact.
  always @(posedge cap_clk) begin
    bit     hsync_level;
    bit     vsync_level;
    bit     counted;
    longint now;
    hsync_level = adc_hsync;
    vsync_level = adc_vsync;
    now         = now_ps();
    if (!cap_rst_n)
      reset_margin = 4;
    else if (reset_margin > 0)
      reset_margin--;
    counted = measure_started && cap_rst_n && reset_margin == 0;
    if (!measure_started) begin
      hsync_previous = hsync_level;
      vsync_previous = vsync_level;
    end

    for (int pair = 0; pair < 4; pair++) begin
      if (counted) begin
        count_frame(pair, hsync_level, vsync_level, now);
      end else begin
        count_line[pair]       = 0;
        count_line_valid[pair] = 1'b0;
        count_pending[pair]    = 1'b0;
        count_frame_seen[pair] = 1'b0;
        vsync_runs[pair].clear();
      end
    end
    if (counted)
      hsync_runs.step(hsync_level, hsync_previous, 1'b1, 1'b1);
    else
      hsync_runs.clear();

    hsync_previous  = hsync_level;
    vsync_previous  = vsync_level;
    measure_started = 1'b1;
  end

  // one edge of the counting for pair {hsync active, vsync active}
  function automatic void count_frame(int pair, bit hsync_level, bit vsync_level, longint now);
    bit line_start;
    bit vsync_edge;
    line_start = hsync_level == pair[1] && hsync_previous != pair[1];
    vsync_edge = vsync_level == pair[0] && vsync_previous != pair[0];

    // frame end: lines from line 0 of the frame, polarities as registered
    if (vsync_edge && count_frame_seen[pair]) begin
      measured_frame_t measured;
      measured.start_ps   = count_frame_start[pair];
      measured.end_ps     = now;
      measured.end_cycle  = core_cycle;
      measured.lines      = count_line_valid[pair] ? (count_line[pair] == LINE_MAX ? LINE_MAX : count_line[pair] + 1) : 0;
      measured.hsync_high = hsync_runs.polarity;
      measured.vsync_high = vsync_runs[pair].polarity;
      measured.exact      = hsync_runs.polarity_exact && vsync_runs[pair].polarity_exact;
      measured_frames[pair].push_back(measured);
      judge_pending();
    end
    vsync_runs[pair].step(vsync_level, vsync_previous, line_start, 1'b1);

    // line 0 is the first line start with or after the vsync edge
    if (line_start) begin
      count_line_valid[pair] = vsync_edge || count_pending[pair] || count_line_valid[pair];
      if (vsync_edge || count_pending[pair])
        count_line[pair] = 0;
      else if (count_line[pair] != LINE_MAX)
        count_line[pair]++;
    end else if (vsync_edge) begin
      count_line_valid[pair] = 1'b0;
    end
    count_pending[pair] = (vsync_edge || count_pending[pair]) && !line_start;
    if (vsync_edge) begin
      count_frame_seen[pair]  = 1'b1;
      count_frame_start[pair] = now;
    end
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
