// ==========================================================================
// frc_tb_pkg.sv  Test cases and shared scoreboard of the FRC testbench
// ==========================================================================

package frc_tb_pkg;

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------

  int unsigned error_count    = '0;
  longint      core_cycle     = '0;
  real         core_period_ns = 7.5;
  string       case_directory = "tests/cases";

  localparam int LINE_PITCH  = 6144;
  localparam int SLOT_LINES  = 1200;
  localparam int ERROR_LIMIT = 20;

  function automatic void fail(string message);
    error_count++;
    $display("[%0t] ERROR: %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $finish;
    end
  endfunction

  bit trace = 1'b0;

  // outputs are judged only once a reset has acted
  bit reset_done = 1'b0;

  function automatic void trace_note(string message);
    if (trace)
      $display("[%0t] trace: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // The simulator drops the fraction of $realtime read inside a wider
  // expression, so it is copied to a variable first
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam bit [7:0] REG_ID                = 8'h00;
  localparam bit [7:0] REG_CONTROL           = 8'h01;
  localparam bit [7:0] REG_STATUS            = 8'h02;
  localparam bit [7:0] REG_SLOT_BASE0        = 8'h03;
  localparam bit [7:0] REG_BACKGROUND        = 8'h06;
  localparam bit [7:0] REG_SAFE_DIVIDER      = 8'h07;
  localparam bit [7:0] REG_PHASE             = 8'h08;
  localparam bit [7:0] REG_V_OFFSET          = 8'h09;
  localparam bit [7:0] REG_H_OFFSET          = 8'h0A;
  localparam bit [7:0] REG_OUT_H_TOTAL       = 8'h10;
  localparam bit [7:0] REG_OUT_H_ACTIVE      = 8'h11;
  localparam bit [7:0] REG_OUT_H_SYNC_START  = 8'h12;
  localparam bit [7:0] REG_OUT_H_SYNC_END    = 8'h13;
  localparam bit [7:0] REG_OUT_V_TOTAL       = 8'h14;
  localparam bit [7:0] REG_OUT_V_ACTIVE      = 8'h15;
  localparam bit [7:0] REG_OUT_V_SYNC_START  = 8'h16;
  localparam bit [7:0] REG_OUT_V_SYNC_END    = 8'h17;
  localparam bit [7:0] REG_OUT_POLARITY      = 8'h18;
  localparam bit [7:0] REG_MEAS_LINES        = 8'h20;
  localparam bit [7:0] REG_MEAS_HSYNC_PERIOD = 8'h21;
  localparam bit [7:0] REG_MEAS_SYNC_WIDTH   = 8'h22;
  localparam bit [7:0] REG_MEAS_POLARITY     = 8'h23;
  localparam bit [7:0] REG_MEAS_ACTIVE_H     = 8'h24;
  localparam bit [7:0] REG_MEAS_ACTIVE_V     = 8'h25;
  localparam bit [7:0] REG_MEAS_SUM_RED      = 8'h26;
  localparam bit [7:0] REG_HSTEP             = 8'h29;
  localparam bit [7:0] REG_VSTEP             = 8'h2A;
  localparam bit [7:0] REG_COUNT_PUBLISHED   = 8'h30;
  localparam bit [7:0] REG_COUNT_ABORTED     = 8'h31;
  localparam bit [7:0] REG_COUNT_SKIPPED     = 8'h32;
  localparam bit [7:0] REG_COUNT_REPEATED    = 8'h33;
  localparam bit [7:0] REG_COUNT_UNDERRUN    = 8'h34;
  localparam bit [7:0] REG_COUNT_OVERFLOW    = 8'h35;
  localparam bit [7:0] REG_COUNT_WRITE_ERROR = 8'h36;
  localparam bit [7:0] REG_COUNT_READ_ERROR  = 8'h37;
  localparam bit [7:0] REG_COEF_SELECT       = 8'h38;
  localparam bit [7:0] REG_COEF_DATA_LOW     = 8'h39;
  localparam bit [7:0] REG_COEF_DATA_HIGH    = 8'h3A;
  localparam bit [7:0] REG_MODE              = 8'h40;

  // access and reset value of each register; holes give an error
  typedef struct {
    bit        exists;
    bit        readable;
    bit        writable;
    bit        counter;
    bit [31:0] reset;
    bit [31:0] mask;
  } register_t;

  function automatic register_t register_info(bit [7:0] address);
    register_t info;
    info.exists   = 1'b1;
    info.readable = 1'b1;
    info.writable = 1'b1;
    info.counter  = 1'b0;
    info.reset    = '0;
    info.mask     = '0;
    case (address)
      REG_ID:                 begin info.writable = 1'b0; info.reset = 32'h4652_4301; end
      REG_CONTROL:            begin info.reset = 32'h2; info.mask = 32'h3; end
      REG_STATUS:             begin info.writable = 1'b0; info.reset = 32'h00F0_0000; end
      8'h03, 8'h04, 8'h05:    info.mask = 32'hFFFF_F000;
      REG_BACKGROUND:         info.mask = 32'h00FF_FFFF;
      REG_SAFE_DIVIDER:       begin info.reset = 32'h2A0; info.mask = 32'hFFF; end
      REG_PHASE:              info.mask = 32'h1F;
      REG_V_OFFSET:           info.mask = 32'h3_FFFF;
      REG_H_OFFSET:           info.mask = 32'h3_FFFF;
      REG_OUT_H_TOTAL:        begin info.reset = 2000; info.mask = 32'hFFF; end
      REG_OUT_H_ACTIVE:       begin info.reset = 1920; info.mask = 32'hFFF; end
      REG_OUT_H_SYNC_START:   begin info.reset = 1928; info.mask = 32'hFFF; end
      REG_OUT_H_SYNC_END:     begin info.reset = 1960; info.mask = 32'hFFF; end
      REG_OUT_V_TOTAL:        begin info.reset = 1111; info.mask = 32'h7FF; end
      REG_OUT_V_ACTIVE:       begin info.reset = 1080; info.mask = 32'h7FF; end
      REG_OUT_V_SYNC_START:   begin info.reset = 1098; info.mask = 32'h7FF; end
      REG_OUT_V_SYNC_END:     begin info.reset = 1106; info.mask = 32'h7FF; end
      REG_OUT_POLARITY:       begin info.reset = 32'h1; info.mask = 32'h3; end
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28, 8'h29, 8'h2A:
                              info.writable = 1'b0;
      8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37:
                              info.counter = 1'b1;
      REG_COEF_SELECT:        info.mask = 32'h7F;
      REG_COEF_DATA_LOW:      info.mask = 32'hFFFF_FFFF;
      REG_COEF_DATA_HIGH:     info.readable = 1'b0;
      default: begin
        if (address >= 8'h40 && address <= 8'h7F && address[2:0] <= 3'd4) begin
          case (address[2:0])
            3'd0: info.mask = 32'h0000_B7FF;
            3'd1: info.mask = 32'h0FFF_FFFF;
            3'd2: info.mask = 32'h0000_0FFF;
            3'd3: info.mask = 32'h0FFF_0FFF;
            default: info.mask = 32'h07FF_07FF;
          endcase
        end else begin
          info.exists   = 1'b0;
          info.readable = 1'b0;
          info.writable = 1'b0;
        end
      end
    endcase
    return info;
  endfunction

  // ------------------------------------------------------------------------
  // Test case
  // ------------------------------------------------------------------------

  class test_case;
    string name;
    string pattern = "hash";
    int    seed;
    int    src_h_total;
    int    src_h_sync;
    int    src_h_start;
    int    src_width;
    int    src_v_total;
    int    src_v_sync;
    int    src_v_start;
    int    src_height;
    bit    src_hsync_high;
    bit    src_vsync_high;
    int    out_h_total;
    int    out_h_active;
    int    out_h_sync_start;
    int    out_h_sync_end;
    int    out_v_total;
    int    out_v_active;
    int    out_v_sync_start;
    int    out_v_sync_end;
    bit    out_hsync_high;
    bit    out_vsync_high;
    int    h_offset;
    int    v_offset;
    int    hstep;
    int    vstep;
    int    background;
    string vcoef_name;
    string hcoef_name;
    int    htaps;
    int    frames;
    int    hperiod_750;
    int    hperiod_722;
    bit    has_expected = 1'b1;
    int    vsync_delay  = 0;

    // source pixel period of a mode with its own line rate, else 0
    longint pixel_ps = 0;

    // hsync width of the mode's table entry and its tolerance, in core
    // cycles, both 0 while the entry leaves the width unset
    int     table_width     = 0;
    int     table_tolerance = 0;

    bit [63:0] vcoef[64];
    bit [63:0] hcoef[64];
    bit [23:0] expected[];

    function automatic int bursts_per_line();
      return (src_width * 3 / 8 + 15) / 16;
    endfunction

    function automatic bit [23:0] pixel(int f, int l, int c);
      bit [31:0] h;
      bit [31:0] column;
      bit [31:0] line;
      bit [31:0] frame;
      bit [31:0] key;
      column = c;
      line   = l;
      frame  = f;
      key    = seed;
      if (pattern == "ramp") begin
        return {8'(column + frame), 8'(line + 2 * frame), 8'(column + line)};
      end
      h = column * 32'h9E3779B1 + line * 32'h85EBCA77 + frame * 32'hC2B2AE3D + key * 32'h27D4EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      return h[23:0];
    endfunction

    function automatic bit [23:0] expected_pixel(int f, int y, int x);
      return expected[(f * out_v_active + y) * out_h_active + x];
    endfunction

    // case.txt
    function automatic void load(string case_name);
      int    fd;
      string line;
      string key;
      string value;
      int    number;
      name = case_name;
      fd = $fopen({case_directory, "/", case_name, "/case.txt"}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s/%s/case.txt", case_directory, case_name));
        $display("BENCH FAIL");
        $finish;
      end
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        if (line.len() == 0 || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %s", key, value) != 2)
          continue;
        number = 0;
        void'($sscanf(value, "%d", number));
        case (key)
          "pattern":          pattern          = value;
          "seed":             seed             = number;
          "src_h_total":      src_h_total      = number;
          "src_h_sync":       src_h_sync       = number;
          "src_h_start":      src_h_start      = number;
          "src_width":        src_width        = number;
          "src_v_total":      src_v_total      = number;
          "src_v_sync":       src_v_sync       = number;
          "src_v_start":      src_v_start      = number;
          "src_height":       src_height       = number;
          "src_hsync_high":   src_hsync_high   = number[0];
          "src_vsync_high":   src_vsync_high   = number[0];
          "out_h_total":      out_h_total      = number;
          "out_h_active":     out_h_active     = number;
          "out_h_sync_start": out_h_sync_start = number;
          "out_h_sync_end":   out_h_sync_end   = number;
          "out_v_total":      out_v_total      = number;
          "out_v_active":     out_v_active     = number;
          "out_v_sync_start": out_v_sync_start = number;
          "out_v_sync_end":   out_v_sync_end   = number;
          "out_hsync_high":   out_hsync_high   = number[0];
          "out_vsync_high":   out_vsync_high   = number[0];
          "h_offset":         h_offset         = number;
          "v_offset":         v_offset         = number;
          "hstep":            hstep            = number;
          "vstep":            vstep            = number;
          "background":       background       = number;
          "vcoef":            vcoef_name       = value;
          "hcoef":            hcoef_name       = value;
          "htaps":            htaps            = number;
          "frames":           frames           = number;
          "hperiod_750":      hperiod_750      = number;
          "hperiod_722":      hperiod_722      = number;
          default:            note($sformatf("case %s: key %s not used", case_name, key));
        endcase
      end
      $fclose(fd);
      if (src_h_total % 2 != 0 || src_h_start % 2 != 0 || src_width % 8 != 0)
        fail($sformatf("case %s: odd source timing", case_name));
      load_coefficients(vcoef_name, vcoef);
      load_coefficients(hcoef_name, hcoef);
      load_expected();
    endfunction

    function automatic void load_coefficients(string table_name, ref bit [63:0] words[64]);
      int fd;
      fd = $fopen({case_directory, "/coefficients/", table_name, ".hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open coefficient table %s", table_name));
        return;
      end
      for (int phase = 0; phase < 64; phase++) begin
        if ($fscanf(fd, "%h", words[phase]) != 1)
          fail($sformatf("coefficient table %s ends at phase %0d", table_name, phase));
      end
      $fclose(fd);
    endfunction

    function automatic void load_expected();
      int fd;
      int size;
      bit [23:0] word;
      size = frames * out_v_active * out_h_active;
      expected = new[size];
      fd = $fopen({case_directory, "/", name, "/expected.hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s/%s/expected.hex", case_directory, name));
        return;
      end
      for (int index = 0; index < size; index++) begin
        if ($fscanf(fd, "%h", word) != 1) begin
          fail($sformatf("case %s: expected.hex ends at pixel %0d of %0d", name, index, size));
          break;
        end
        expected[index] = word;
      end
      $fclose(fd);
    endfunction
  endclass

  test_case cases[2];

  // ------------------------------------------------------------------------
  // Source frames as sent by the ADC source
  // ------------------------------------------------------------------------

  // frame is the pattern's index f, or -1 for a black frame
  class source_frame;
    int      case_index;
    int      frame;
    int      phase = -1;
    int      distance;
    bit      phase_mixed;
    longint  active_cycle;
    longint  end_cycle = -1;
    longint  sum[3];
    int      first_pixel = -1;
    int      last_pixel  = -1;
    int      first_line  = -1;
    int      last_line   = -1;
    bit      junk_allowed;
    bit      abort_expected;
    bit      written;
    bit      published;
    bit      displayed;
    int      correct_pixels;
    bit [23:0] model[];

    // Publication falls in these cycles. The close word's crossing is
    // known only to a few cycles, so a publication is known to a window.
    longint  publish_early = -1;
    longint  publish_cycle = -1;

    // first window sample, which places the frame among the frames that
    // the block delimits
    longint  active_ps = -1;

    // table entry in use when the first burst was written
    string   entry_name       = "";
    int      entry_width      = 0;
    int      entry_height     = 0;
    int      entry_lines      = 0;
    bit      entry_hsync_high = 1'b0;
    bit      entry_vsync_high = 1'b0;
    int      entry_sync_width = 0;
    int      entry_tolerance  = 0;

    // frame buffer model: first burst, last response, close word read
    // (a window, as for the publication) and abort
    longint  start_cycle = -1;
    longint  whole_cycle = -1;
    longint  close_early = -1;
    longint  close_cycle = -1;
    bit      close_match = 1'b0;
    bit      width_known = 1'b0;
    bit      aborted     = 1'b0;

    // publication as the ports show it, and its judgement
    bit      publish_seen     = 1'b0;
    string   publish_evidence = "";
    bit      measure_judged   = 1'b0;

    function automatic int entry_bursts_per_line();
      return (entry_width * 3 / 8 + 15) / 16;
    endfunction
  endclass

  source_frame frames[$];
  int          active_frame = -1;

  // A frame torn by a change between modes that only the hsync width tells
  // apart is published when neither entry sets a width, so such frames may
  // be published while this is set
  bit junk_publication_allowed = 1'b0;

  // sampling sharpness from the PLL phase
  int sharp_phase = 11;

  function automatic int phase_distance(int phase);
    int distance;
    distance = (phase - sharp_phase + 32) % 32;
    if (distance > 16)
      distance = 32 - distance;
    return distance;
  endfunction

  function automatic bit [23:0] blur(bit [23:0] pixel, bit [23:0] previous, int distance);
    bit [23:0] result;
    for (int color = 0; color < 3; color++) begin
      result[color*8 +: 8] = 8'((int'(pixel[color*8 +: 8]) * (32 - distance) + int'(previous[color*8 +: 8]) * distance + 16) >> 5);
    end
    return result;
  endfunction

  // sample at pixel c of line l of a sent frame, zero outside the window
  function automatic bit [23:0] raw_sample(source_frame record, int l, int c);
    test_case source;
    source = cases[record.case_index];
    if (l < 0 || l >= source.src_height || c < 0 || c >= source.src_width || record.frame < 0)
      return '0;
    return source.pixel(record.frame, l, c);
  endfunction

  function automatic bit [23:0] sent_sample(source_frame record, int l, int c);
    if (record.distance == 0)
      return raw_sample(record, l, c);
    return blur(raw_sample(record, l, c), raw_sample(record, l, c - 1), record.distance);
  endfunction

  // ------------------------------------------------------------------------
  // Frame measurements as the block takes them
  // ------------------------------------------------------------------------

  // case whose table entry the block captures with, from the divider last
  // written to pll_div, and the hsync width and tolerance that the entry
  // held when it matched
  int entry_case       = 0;
  int entry_sync_width = 0;
  int entry_tolerance  = 0;

  typedef struct {
    longint start_ps;
    longint end_ps;
    longint end_cycle;
    longint cap_period_ps;
    int     lines;
    bit     hsync_high;
    bit     vsync_high;
    bit     exact;
  } measured_frame_t;

  // Closed frames for each pair of entry polarities, index
  // {hsync_high, vsync_high}. A frame is exact when every count behind it
  // started after the last capture reset.
  measured_frame_t measured_frames[4][$];

  // The close word of a frame is read from the FIFO two cap_clk cycles
  // after the ADC port sample that brings the vsync edge ending the frame
  // (close word and FIFO write), plus CLOSE_EARLY to CLOSE_LATE core
  // cycles for the pointer crossing of two to four cycles and the read
  localparam int CLOSE_EARLY = 2;
  localparam int CLOSE_LATE  = 8;

  function automatic void close_window(measured_frame_t measured, output longint early, output longint late);
    real capture_cycles;
    capture_cycles = 2.0 * real'(measured.cap_period_ps) / 1000.0 / core_period_ns;
    early = measured.end_cycle + longint'($floor(capture_cycles)) + CLOSE_EARLY;
    late  = measured.end_cycle + longint'($ceil(capture_cycles)) + CLOSE_LATE;
  endfunction

  int  pending_judgements[$];
  int  publications_judged   = 0;
  int  publications_unjudged = 0;

  function automatic string level_text(bit high);
    return high ? "high" : "low";
  endfunction

  // closed frame in which the record's window started, -1 while it is open
  function automatic int measured_index(source_frame record, output int pair);
    pair = {record.entry_hsync_high, record.entry_vsync_high};
    for (int index = measured_frames[pair].size() - 1; index >= 0; index--) begin
      if (measured_frames[pair][index].start_ps <= record.active_ps)
        return measured_frames[pair][index].end_ps > record.active_ps ? index : -1;
    end
    return -1;
  endfunction

  // R12: a published frame's own measurement matches the entry it was
  // captured under, in lines and both polarities
  function automatic bit judge_publication(int index);
    source_frame     record;
    measured_frame_t measured;
    int              position;
    int              pair;
    record = frames[index];
    if (!record.publish_seen || record.measure_judged)
      return 1'b1;
    position = measured_index(record, pair);
    if (position < 0)
      return 1'b0;
    record.measure_judged = 1'b1;
    measured = measured_frames[pair][position];
    if (!measured.exact) begin
      publications_unjudged++;
      return 1'b1;
    end
    publications_judged++;
    if (measured.lines != record.entry_lines || measured.hsync_high != record.entry_hsync_high ||
        measured.vsync_high != record.entry_vsync_high)
      fail($sformatf("source frame %0d (%s, pattern frame %0d) was published, as %s, but its own measurement reads %0d lines, hsync active %s and vsync active %s, while the entry of %s that it was captured under holds %0d lines, hsync active %s and vsync active %s",
                     index, cases[record.case_index].name, record.frame, record.publish_evidence,
                     measured.lines, level_text(measured.hsync_high), level_text(measured.vsync_high),
                     record.entry_name, record.entry_lines, level_text(record.entry_hsync_high),
                     level_text(record.entry_vsync_high)));
    return 1'b1;
  endfunction

  function automatic void publication_seen(int index, string evidence);
    source_frame record;
    record = frames[index];
    if (record.publish_seen)
      return;
    record.publish_seen     = 1'b1;
    record.publish_evidence = evidence;
    trace_note($sformatf("frame %0d seen published: %s", index, evidence));
    if (!judge_publication(index))
      pending_judgements.push_back(index);
  endfunction

  // judged in place, since a local queue costs every cap_clk cycle
  function automatic void judge_pending();
    int position;
    position = 0;
    while (position < pending_judgements.size()) begin
      if (judge_publication(pending_judgements[position]))
        pending_judgements.delete(position);
      else
        position++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Hsync widths after a close word
  // ------------------------------------------------------------------------

  // Active hsync runs at the ADC port, newest last, with the core cycle of
  // the port sample that ends them and the cap_clk period there
  typedef struct {
    longint end_cycle;
    longint length_ps;
    longint cap_period_ps;
    bit     measured;
  } hsync_run_t;

  localparam int RUNS_KEPT = 16;

  hsync_run_t hsync_runs[$];

  // A close word of an entry with a width set waits at the head of the
  // write path until the block measures an hsync width. The width reaches
  // the controller through the port register and the synchronizer, is
  // judged two cycles later and releases the close word one cycle after
  // that, so the close word is taken CONFIRM_EARLY to CONFIRM_LATE core
  // cycles plus one cap_clk period after the run ends at the port.
  localparam int CONFIRM_EARLY = 3;
  localparam int CONFIRM_LATE  = 8;

  localparam int WIDTH_WAITING = 0;
  localparam int WIDTH_INSIDE  = 1;
  localparam int WIDTH_OUTSIDE = 2;

  // The first measured run that reaches the controller after the close word
  // was read decides. Its width lies inside or outside the entry's window
  // only if it does so with the error of the measurement on either side.
  function automatic int width_after_close(source_frame record, output longint early, output longint late);
    foreach (hsync_runs[index]) begin
      hsync_run_t run;
      real        capture_cycles;
      real        width;
      real        distance;
      real        margin;
      run = hsync_runs[index];
      if (!run.measured)
        continue;
      capture_cycles = real'(run.cap_period_ps) / 1000.0 / core_period_ns;
      early = run.end_cycle + longint'($floor(capture_cycles)) + CONFIRM_EARLY;
      late  = run.end_cycle + longint'($ceil(capture_cycles)) + CONFIRM_LATE;
      if (late < record.close_early)
        continue;
      if (early <= record.close_cycle)
        fail($sformatf("the hsync run that ends in cycle %0d may come before or after the close word of %s, read in cycles %0d to %0d",
                       run.end_cycle, cases[record.case_index].name, record.close_early, record.close_cycle));
      width    = real'(run.length_ps) / 1000.0 / core_period_ns;
      distance = width > real'(record.entry_sync_width) ? width - real'(record.entry_sync_width)
                                                        : real'(record.entry_sync_width) - width;
      margin   = capture_cycles + 1.0;
      if (distance + margin <= real'(record.entry_tolerance))
        return WIDTH_INSIDE;
      if (distance - margin > real'(record.entry_tolerance))
        return WIDTH_OUTSIDE;
      fail($sformatf("an hsync run of %.1f cycles lies too near the edge of the window %0d +- %0d of %s to be judged",
                     width, record.entry_sync_width, record.entry_tolerance, record.entry_name));
      return WIDTH_INSIDE;
    end
    return WIDTH_WAITING;
  endfunction

  // ------------------------------------------------------------------------
  // Scaler reference for source modes that have no expected frames
  // ------------------------------------------------------------------------

  // Settings as programmed; the reference follows the scaling rules of
  // the interface specification and is compared with the expected frames
  // of every case in the config run
  bit        use_model;
  int        model_h_active;
  int        model_v_active;
  int        model_h_offset;
  int        model_v_offset;
  int        model_htaps;
  bit [63:0] model_vcoef[64];
  bit [63:0] model_hcoef[64];

  function automatic int clamp_index(int index, int size);
    if (index < 0)
      return 0;
    if (index > size - 1)
      return size - 1;
    return index;
  endfunction

  function automatic bit [7:0] round_clamp(int sum);
    int value;
    value = (sum + 128) >>> 8;
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return 8'(value);
  endfunction

  function automatic int tap_coefficient(bit [63:0] word, int tap);
    bit [9:0] field;
    field = word[10*tap +: 10];
    return int'($signed(field));
  endfunction

  // The sample arrays of the reference stay outside the function, because
  // the simulator builds a function's arrays anew in every cycle of the
  // process that calls it, also in the cycles that do not call it
  bit [23:0] model_lines[];
  bit [23:0] model_row[];

  function automatic void build_model(source_frame record);
    test_case  source;
    int        width;
    int        height;
    longint    hstep;
    longint    vstep;
    longint    position;
    int        centre;
    int        phase;
    int        sum;
    source = cases[record.case_index];
    width  = source.src_width;
    height = source.src_height;
    hstep  = (longint'(width) << 16) / longint'(model_h_active);
    vstep  = (longint'(height) << 16) / longint'(model_v_active);
    model_lines = new[width * height];
    model_row   = new[width];
    for (int l = 0; l < height; l++)
      for (int c = 0; c < width; c++)
        model_lines[l * width + c] = sent_sample(record, l, c);
    record.model = new[model_h_active * model_v_active];
    for (int y = 0; y < model_v_active; y++) begin
      position = longint'(y) * vstep + longint'(model_v_offset);
      centre   = int'(position >> 16);
      phase    = int'((position >> 10) & 63);
      for (int c = 0; c < width; c++) begin
        for (int color = 0; color < 3; color++) begin
          sum = 0;
          for (int j = 0; j < 4; j++)
            sum += tap_coefficient(model_vcoef[phase], j) *
                   int'(model_lines[clamp_index(centre - 1 + j, height) * width + c][color*8 +: 8]);
          model_row[c][color*8 +: 8] = round_clamp(sum);
        end
      end
      for (int x = 0; x < model_h_active; x++) begin
        bit [23:0] pixel;
        position = longint'(x) * hstep + longint'(model_h_offset);
        centre   = int'(position >> 16);
        phase    = int'((position >> 10) & 63);
        for (int color = 0; color < 3; color++) begin
          sum = 0;
          for (int j = 0; j < model_htaps; j++)
            sum += tap_coefficient(model_hcoef[phase], j) *
                   int'(model_row[clamp_index(centre + j - (model_htaps - 1) / 2, width)][color*8 +: 8]);
          pixel[color*8 +: 8] = round_clamp(sum);
        end
        record.model[y * model_h_active + x] = pixel;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Frame buffer slots as seen on the AXI ports
  // ------------------------------------------------------------------------

  localparam int SLOT_EMPTY     = 0;
  localparam int SLOT_WRITING   = 1;
  localparam int SLOT_PUBLISHED = 2;
  localparam int SLOT_ABORTED   = 3;

  bit [31:0] slot_base[3]       = '{default: 0};
  int        slot_frame[3]      = '{-1, -1, -1};
  int        slot_state[3]      = '{default: 0};
  longint    slot_read_cycle[3] = '{-1, -1, -1};
  int        newest_frame       = -1;

  // Capture disabled (a mode loss, CONTROL or a core reset) and capture
  // resets; either aborts a frame that is still open
  longint disable_cycles[$];
  longint capture_reset_cycles[$];

  // Counted events. Publications and aborts are known to a window, whose
  // first cycles are kept beside the last ones.
  longint publish_cycles[$];
  longint publish_early_cycles[$];
  longint abort_cycles[$];
  longint abort_early_cycles[$];
  longint write_error_cycles[$];
  longint read_error_cycles[$];

  // first cycle after first, up to last, at which capture stopped, or -1
  function automatic longint capture_stop(longint first, longint last);
    longint stop;
    stop = -1;
    foreach (disable_cycles[index])
      if (disable_cycles[index] > first && disable_cycles[index] <= last && (stop < 0 || disable_cycles[index] < stop))
        stop = disable_cycles[index];
    foreach (capture_reset_cycles[index])
      if (capture_reset_cycles[index] > first && capture_reset_cycles[index] <= last &&
          (stop < 0 || capture_reset_cycles[index] < stop))
        stop = capture_reset_cycles[index];
    return stop;
  endfunction

  function automatic int slot_of(bit [31:0] address);
    for (int slot = 0; slot < 3; slot++) begin
      if (address >= slot_base[slot] && address < slot_base[slot] + SLOT_LINES * LINE_PITCH)
        return slot;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // Output frames as seen on the video port
  // ------------------------------------------------------------------------

  int     display_slot        = -1;
  int     display_frame       = -1;
  int     output_frames       = '0;
  longint output_end_cycle    = '0;
  longint take_cycle_estimate = '0;
  bit     raster_locked       = '0;
  int     raster_h            = '0;
  int     raster_v            = '0;
  int     displayed_frames[$];
  bit     substitution_lines[int];
  int     substitution_first[int];
  int     substitution_last[int];
  int     substituted_lines   = '0;
  longint underrun_cycles[$];

  function automatic void clear_counts();
    publish_cycles.delete();
    publish_early_cycles.delete();
    abort_cycles.delete();
    abort_early_cycles.delete();
    write_error_cycles.delete();
    read_error_cycles.delete();
    underrun_cycles.delete();
    substituted_lines = 0;
  endfunction

  function automatic void note_abort(longint early, longint late);
    abort_early_cycles.push_back(early);
    abort_cycles.push_back(late);
  endfunction

  // Events counted between a clear and a read of a counter; within a few
  // cycles of either point an event may or may not be counted yet. An
  // event known to a window counts for sure only if the whole window lies
  // inside.
  function automatic bit count_window_matches(ref longint early[$], ref longint late[$], input longint clear_cycle,
                                              input longint read_cycle, input int value, output int low, output int high);
    low  = 0;
    high = 0;
    foreach (late[index]) begin
      if (early[index] > clear_cycle + 4 && late[index] < read_cycle - 8)
        low++;
      if (late[index] > clear_cycle - 4 && early[index] <= read_cycle + 4)
        high++;
    end
    return value >= low && value <= high;
  endfunction

  function automatic bit count_matches(ref longint events[$], input longint clear_cycle, input longint read_cycle,
                                       input int value, output int low, output int high);
    return count_window_matches(events, events, clear_cycle, read_cycle, value, low, high);
  endfunction

endpackage
