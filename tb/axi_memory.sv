// ==========================================================================
// axi_memory.sv  AXI4 slave memory with protocol and frame checks
// ==========================================================================

module axi_memory (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  import frc_tb_pkg::*;

  localparam int MAX_READS = 8;

  // ------------------------------------------------------------------------
  // Settings, changed by the tests
  // ------------------------------------------------------------------------

  int     aw_ready_percent     = 85;
  int     w_ready_percent      = 90;
  int     r_gap_percent        = 5;
  int     b_latency_min        = 2;
  int     b_latency_max        = 24;
  int     r_latency_min        = 8;
  int     r_latency_max        = 40;
  bit     stall_writes         = '0;
  int     write_errors_pending = '0;
  int     read_errors_pending  = '0;
  int     read_delay_pending   = '0;
  int     read_error_burst     = '0;
  int     read_error_line      = -1;
  int     read_error_sources[$];
  bit     hold_last_response   = '0;
  longint last_response_cycle  = '0;

  // read addresses refused until one has waited this many cycles
  int     read_address_hold    = '0;

  // write data held after this beat of a burst, until the test releases it
  int     hold_data_at_beat    = -1;
  bit     data_held            = '0;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  typedef struct {
    bit [31:0] address;
    int        slot;
    int        frame;
    int        line;
    int        burst;
    bit        last;
    bit        error;
  } write_burst_t;

  typedef struct {
    write_burst_t burst;
    longint       ready_cycle;
  } response_t;

  typedef struct {
    bit [31:0] address;
    int        slot;
    int        line;
    longint    ready_cycle;
  } read_burst_t;

  bit [63:0]    memory[longint];
  write_burst_t write_addresses[$];
  bit [63:0]    write_beats[$];
  response_t    responses[$];
  read_burst_t  reads[$];

  longint       cycles_out_of_reset   = '0;
  int           read_beat             = '0;
  int           reads_open            = '0;
  longint       aw_count              = '0;
  longint       w_count               = '0;
  int           write_bursts_total[3] = '{default: 0};
  int           write_bursts_acked[3] = '{default: 0};
  bit           write_error_seen[3]   = '{default: 0};
  int           next_line[3]          = '{default: 0};
  int           next_burst[3]         = '{default: 0};
  int           last_frame_written    = -1;
  int           last_frame_slot       = -1;
  bit           last_frame_failed     = '0;

  // output frame and slot of the last read from an unpublished slot
  int           unpublished_read_frame = -1;
  int           unpublished_read_slot  = -1;

  // counted events, for the figures and the counters
  longint       beats_written = '0;
  longint       beats_read    = '0;

  // previous cycle, for the stability checks
  logic         aw_waiting      = '0;
  logic [31:0]  aw_address_held = '0;
  logic         w_waiting       = '0;
  logic [64:0]  w_payload_held  = '0;
  logic         ar_waiting      = '0;
  logic [31:0]  ar_address_held = '0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Write address: order of bursts inside a frame and the slot rules
  // ------------------------------------------------------------------------

  function automatic write_burst_t accept_write_address(bit [31:0] address);
    write_burst_t burst;
    source_frame  record;
    int           offset;
    burst.address = address;
    burst.slot    = slot_of(address);
    burst.frame   = -1;
    if (burst.slot < 0) begin
      fail($sformatf("write burst at 0x%08x lies in no slot", address));
      return burst;
    end
    offset      = int'(address - slot_base[burst.slot]);
    burst.line  = offset / LINE_PITCH;
    burst.burst = (offset % LINE_PITCH) / 128;

    if (burst.line == 0 && burst.burst == 0) begin
      // first burst of a frame
      follow_open_frame();
      if (last_frame_written >= 0 && slot_state[last_frame_slot] == SLOT_WRITING)
        last_frame_failed = 1'b1;
      if (last_frame_written >= 0 && slot_state[last_frame_slot] == SLOT_PUBLISHED &&
          slot_frame[last_frame_slot] == last_frame_written)
        resolve_publication(burst.slot);
      if (last_frame_failed && last_frame_slot >= 0 && burst.slot != last_frame_slot) begin
        fail($sformatf("frame after an abort starts in slot %0d, not in the kept slot %0d", burst.slot, last_frame_slot));
        if (last_frame_written >= 0)
          publication_seen(last_frame_written, $sformatf("the next frame starts in slot %0d, not in its slot %0d", burst.slot, last_frame_slot));
      end
      if (raster_locked && (burst.slot == display_slot || slot_read_cycle[burst.slot] > output_end_cycle))
        fail($sformatf("capture starts a frame in slot %0d while the output reads it", burst.slot));
      if (newest_frame >= 0 && slot_state[burst.slot] == SLOT_PUBLISHED && slot_frame[burst.slot] == newest_frame)
        fail($sformatf("capture starts a frame in slot %0d, which holds the newest published frame", burst.slot));
      // At a wrong divider capture may see frames anywhere; they count as
      // the source frame of the moment, which is never published
      if ((active_frame < 0 || frames[active_frame].written) && frames.size() > 0 && frames[frames.size() - 1].junk_allowed)
        active_frame = frames.size() - 1;
      if (active_frame < 0 || frames[active_frame].written) begin
        fail($sformatf("frame starts in slot %0d with no new source frame in its active lines", burst.slot));
      end else begin
        if (slot_state[burst.slot] == SLOT_WRITING && slot_frame[burst.slot] >= 0)
          if (!frames[slot_frame[burst.slot]].aborted)
            abort_frame(burst.slot, core_cycle, core_cycle, "left open at the next frame start");
        record = frames[active_frame];
        record.written     = 1'b1;
        record.start_cycle = core_cycle;
        trace_note($sformatf("frame %0d (f %0d) starts in slot %0d", active_frame, record.frame, burst.slot));
        take_entry(record);
        slot_frame[burst.slot]         = active_frame;
        slot_state[burst.slot]         = SLOT_WRITING;
        write_bursts_total[burst.slot] = record.entry_height * record.entry_bursts_per_line();
        write_bursts_acked[burst.slot] = 0;
        write_error_seen[burst.slot]   = 1'b0;
        next_line[burst.slot]          = 0;
        next_burst[burst.slot]         = 0;
        last_frame_written             = active_frame;
        last_frame_slot                = burst.slot;
        last_frame_failed              = 1'b0;
      end
    end

    if (slot_state[burst.slot] != SLOT_WRITING) begin
      fail($sformatf("write burst at 0x%08x outside a frame in slot %0d", address, burst.slot));
      return burst;
    end
    if (burst.line != next_line[burst.slot] || burst.burst != next_burst[burst.slot]) begin
      fail($sformatf("write burst at line %0d burst %0d of slot %0d, expected line %0d burst %0d",
                     burst.line, burst.burst, burst.slot, next_line[burst.slot], next_burst[burst.slot]));
    end
    burst.frame = slot_frame[burst.slot];
    record = frames[burst.frame];
    next_burst[burst.slot] = burst.burst + 1;
    next_line[burst.slot]  = burst.line;
    if (next_burst[burst.slot] == record.entry_bursts_per_line()) begin
      next_burst[burst.slot] = 0;
      next_line[burst.slot]  = burst.line + 1;
    end
    burst.last = burst.line == record.entry_height - 1 && burst.burst == record.entry_bursts_per_line() - 1;
    if (burst.line >= record.entry_height)
      fail($sformatf("write burst at line %0d beyond the %0d lines of the frame", burst.line, record.entry_height));
    if (write_errors_pending > 0 && burst.line >= 1) begin
      burst.error = 1'b1;
      write_errors_pending--;
      record.abort_expected = 1'b1;
    end
    return burst;
  endfunction

  // The window and the measurement a frame is held to are those of the
  // entry in use, which need not be the source's own mode
  function automatic void take_entry(source_frame record);
    test_case entry;
    entry = cases[entry_case];
    record.entry_name       = entry.name;
    record.entry_width      = entry.src_width;
    record.entry_height     = entry.src_height;
    record.entry_lines      = entry.src_v_total;
    record.entry_hsync_high = entry.src_hsync_high;
    record.entry_vsync_high = entry.src_vsync_high;
    record.entry_sync_width = entry_sync_width;
    record.entry_tolerance  = entry_tolerance;
  endfunction

  // A publication moves W, and nothing else moves it outside a core reset,
  // so the next frame shows whether the last whole frame was published: it
  // starts in another slot if so, and in the same slot if not
  function automatic void resolve_publication(int slot);
    source_frame record;
    longint      stop;
    record = frames[last_frame_written];
    if (slot != last_frame_slot) begin
      publication_seen(last_frame_written, $sformatf("the next frame starts in slot %0d, not in its slot %0d", slot, last_frame_slot));
      return;
    end

    // Not published: allowed only for a capture stop that met the
    // publication window, since a frame stays open until it is published.
    // Either way the frame is taken as aborted, so that the slot checks that
    // follow see the block's state and repeat no error.
    stop = capture_stop(record.publish_early - 4, record.publish_cycle + 1);
    if (stop < 0) begin
      fail($sformatf("source frame %0d was due for publication in cycles %0d to %0d, but the next frame starts in the same slot %0d, so it was never published",
                     last_frame_written, record.publish_early, record.publish_cycle, slot));
      note_abort(record.publish_early, core_cycle);
    end else begin
      trace_note($sformatf("frame %0d in slot %0d aborted by the capture stop in cycle %0d", last_frame_written, slot, stop));
      note_abort(stop, stop);
    end
    foreach (publish_cycles[index])
      if (publish_cycles[index] == record.publish_cycle && publish_early_cycles[index] == record.publish_early) begin
        publish_cycles.delete(index);
        publish_early_cycles.delete(index);
        break;
      end
    record.published     = 1'b0;
    record.aborted       = 1'b1;
    record.publish_early = -1;
    record.publish_cycle = -1;
    slot_state[slot]     = SLOT_ABORTED;
    if (newest_frame == last_frame_written)
      newest_frame = -1;
    last_frame_failed = 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Publication: every response OKAY and a close word that matches
  // ------------------------------------------------------------------------

  // An open frame is aborted in the given window, or at the first stop of
  // capture after its start if that comes first
  function automatic void abort_frame(int slot, longint early, longint late, string cause);
    source_frame record;
    longint      stop;
    record = frames[slot_frame[slot]];
    stop   = capture_stop(record.start_cycle, late);
    if (stop >= 0 && stop < early) begin
      early = stop;
      late  = stop;
    end
    trace_note($sformatf("frame %0d aborted in slot %0d in cycles %0d to %0d: %s", slot_frame[slot], slot, early, late, cause));
    note_abort(early, late);
    record.aborted    = 1'b1;
    last_frame_failed = 1'b1;
  endfunction

  function automatic void publish_frame(int slot);
    source_frame record;
    record = frames[slot_frame[slot]];
    if (record.junk_allowed && !junk_publication_allowed)
      fail($sformatf("source frame %0d was published in slot %0d although it was not captured at a locked, matched divider",
                     record.frame, slot));
    trace_note($sformatf("frame %0d published in slot %0d in cycles %0d to %0d", slot_frame[slot], slot,
                         record.publish_early, record.publish_cycle));
    slot_state[slot] = SLOT_PUBLISHED;
    record.published = 1'b1;
    newest_frame     = slot_frame[slot];
    publish_early_cycles.push_back(record.publish_early);
    publish_cycles.push_back(record.publish_cycle);
  endfunction

  // The frame in W takes its close word from the measurement of the vsync
  // edge that ends it, and is published at the second edge after the later
  // of that word and its last response. A close word that differs from the
  // entry, or a capture stop before the publication, aborts it. Where the
  // entry has a width set, the close word is taken only with the first
  // hsync width after it, and a width outside the window is a loss.
  function automatic void follow_open_frame();
    source_frame     record;
    measured_frame_t measured;
    int              position;
    int              pair;
    int              slot;
    int              verdict;
    longint          early;
    longint          late;
    longint          stop;
    slot = last_frame_slot;
    if (last_frame_written < 0 || slot < 0 || slot_state[slot] != SLOT_WRITING || slot_frame[slot] != last_frame_written)
      return;
    record = frames[last_frame_written];
    if (record.aborted)
      return;

    // close word
    if (record.close_cycle < 0) begin
      position = measured_index(record, pair);
      if (position < 0)
        return;
      measured = measured_frames[pair][position];
      close_window(measured, early, late);
      record.close_early = early;
      record.close_cycle = late;
      record.close_match = measured.lines == record.entry_lines && measured.hsync_high == record.entry_hsync_high &&
                           measured.vsync_high == record.entry_vsync_high;
      trace_note($sformatf("frame %0d closed with %0d lines, hsync active %s, vsync active %s, read in cycles %0d to %0d",
                           last_frame_written, measured.lines, level_text(measured.hsync_high),
                           level_text(measured.vsync_high), early, late));
      if (!record.close_match) begin
        abort_frame(slot, early, late, "close word differs from the entry");
        if (record.whole_cycle >= 0)
          slot_state[slot] = SLOT_ABORTED;
        return;
      end
    end

    // close word held for a width
    if (record.entry_tolerance > 0 && !record.width_known) begin
      verdict = width_after_close(record, early, late);
      if (verdict == WIDTH_WAITING) begin
        stop = capture_stop(record.start_cycle, core_cycle - 1);
        if (stop >= 0) begin
          abort_frame(slot, stop, stop, "capture stopped before the publication");
          if (record.whole_cycle >= 0)
            slot_state[slot] = SLOT_ABORTED;
        end
        return;
      end
      record.width_known = 1'b1;
      if (verdict == WIDTH_INSIDE)
        trace_note($sformatf("frame %0d: hsync width in the window after its close word, cycles %0d to %0d",
                             last_frame_written, early, late));
      if (verdict == WIDTH_OUTSIDE) begin
        abort_frame(slot, early, late + 4, "hsync width outside the entry's window after the close word");
        if (record.whole_cycle >= 0)
          slot_state[slot] = SLOT_ABORTED;
        return;
      end
      record.close_early = early;
      record.close_cycle = late;
    end
    if (record.whole_cycle < 0)
      return;

    // publication
    if (record.publish_cycle < 0) begin
      record.publish_early = (record.whole_cycle > record.close_early ? record.whole_cycle : record.close_early) + 2;
      record.publish_cycle = (record.whole_cycle > record.close_cycle ? record.whole_cycle : record.close_cycle) + 2;
    end
    // A stop aborts the frame only from a cycle before its publication
    // cycle, because the publication wins a stop in its own cycle
    if (core_cycle < record.publish_early)
      return;
    stop = capture_stop(record.start_cycle, core_cycle - 1);
    if (stop >= 0) begin
      abort_frame(slot, stop, stop, "capture stopped before the publication");
      record.publish_early = -1;
      record.publish_cycle = -1;
      slot_state[slot]     = SLOT_ABORTED;
      return;
    end
    publish_frame(slot);
  endfunction

  // ------------------------------------------------------------------------
  // Write data: every beat against the source frame
  // ------------------------------------------------------------------------

  function automatic void store_burst(write_burst_t burst);
    source_frame record;
    bit [63:0]   beat;
    bit [63:0]   expected;
    bit [31:0]   address;
    int          offset;
    int          line;
    int          word;
    int          group;
    int          color;
    int          line_words;
    for (int index = 0; index < 16; index++) begin
      beat    = write_beats.pop_front();
      address = burst.address + 32'(8 * index);
      memory[longint'(address >> 3)] = beat;
      beats_written++;
      if (burst.frame < 0)
        continue;
      record     = frames[burst.frame];
      offset     = int'(address - slot_base[burst.slot]);
      line       = offset / LINE_PITCH;
      word       = (offset % LINE_PITCH) / 8;
      line_words = record.entry_width * 3 / 8;
      expected   = '0;
      if (word < line_words) begin
        group = word / 3;
        color = 2 - word % 3;
        for (int k = 0; k < 8; k++) begin
          bit [23:0] pixel;
          pixel = sent_sample(record, line, group * 8 + k);
          expected[8*k +: 8] = pixel[color*8 +: 8];
        end
      end
      if (beat == expected) begin
        if (word < line_words)
          record.correct_pixels += 8;
      end else if (record.junk_allowed) begin
        // not a predictable frame: it must never be published
      end else if (record.abort_expected && beat == '0) begin
        // padding of a burst cut by an abort
      end else begin
        fail($sformatf("DRAM word at 0x%08x (slot %0d line %0d word %0d, source frame %0d) is %016x, expected %016x",
                       address, burst.slot, line, word, record.frame, beat, expected));
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Write response: the frame is whole at its last one
  // ------------------------------------------------------------------------

  function automatic void write_response_taken(write_burst_t burst);
    source_frame record;
    if (burst.error)
      write_error_cycles.push_back(core_cycle);
    if (burst.slot < 0 || burst.frame < 0 || slot_frame[burst.slot] != burst.frame || slot_state[burst.slot] != SLOT_WRITING)
      return;
    if (burst.error)
      write_error_seen[burst.slot] = 1'b1;
    write_bursts_acked[burst.slot]++;
    if (write_bursts_acked[burst.slot] != write_bursts_total[burst.slot])
      return;
    record = frames[burst.frame];
    if (record.aborted) begin
      slot_state[burst.slot] = SLOT_ABORTED;
      return;
    end
    if (write_error_seen[burst.slot]) begin
      abort_frame(burst.slot, core_cycle, core_cycle, "write error");
      slot_state[burst.slot] = SLOT_ABORTED;
      return;
    end
    trace_note($sformatf("frame %0d whole in slot %0d", burst.frame, burst.slot));
    record.whole_cycle = core_cycle;
  endfunction

  // ------------------------------------------------------------------------
  // Read address: the reader takes only published, unwritten slots
  // ------------------------------------------------------------------------

  function automatic read_burst_t accept_read_address(bit [31:0] address);
    read_burst_t  burst;
    source_frame  record;
    int           offset;
    burst.address     = address;
    burst.slot        = slot_of(address);
    burst.ready_cycle = core_cycle + longint'(random_range(r_latency_min, r_latency_max));
    if (read_delay_pending > 0) begin
      burst.ready_cycle += longint'(read_delay_pending);
      read_delay_pending = 0;
    end
    if (burst.slot < 0) begin
      fail($sformatf("read burst at 0x%08x lies in no slot", address));
      return burst;
    end
    offset     = int'(address - slot_base[burst.slot]);
    burst.line = offset / LINE_PITCH;
    // The reader reads only published slots, so the frame in the slot is
    // held to its own measurement all the same. The error is given once
    // per output frame and slot, so that one bad take does not end the run.
    if (slot_state[burst.slot] != SLOT_PUBLISHED) begin
      if (slot_frame[burst.slot] >= 0)
        publication_seen(slot_frame[burst.slot], $sformatf("read burst at 0x%08x from its slot %0d", address, burst.slot));
      if (unpublished_read_frame != output_frames || unpublished_read_slot != burst.slot)
        fail($sformatf("read burst at 0x%08x from slot %0d, which holds no published frame (state %0d)",
                       address, burst.slot, slot_state[burst.slot]));
      unpublished_read_frame = output_frames;
      unpublished_read_slot  = burst.slot;
      return burst;
    end
    record = frames[slot_frame[burst.slot]];
    if (burst.line >= record.entry_height || (offset % LINE_PITCH) / 128 >= record.entry_bursts_per_line())
      fail($sformatf("read burst at 0x%08x beyond the %0dx%0d frame in slot %0d",
                     address, record.entry_width, record.entry_height, burst.slot));
    if (!record.publish_seen)
      publication_seen(slot_frame[burst.slot], $sformatf("read burst at 0x%08x from its slot %0d", address, burst.slot));
    slot_read_cycle[burst.slot] = core_cycle;
    if (!raster_locked) begin
      // the output frame is not known yet
    end else if (display_slot < 0) begin
      display_slot  = burst.slot;
      display_frame = slot_frame[burst.slot];
      trace_note($sformatf("output frame %0d shows frame %0d from slot %0d", output_frames, display_frame, display_slot));
      record.displayed = 1'b1;
      check_take(record);
    end else if (burst.slot != display_slot) begin
      fail($sformatf("reader moves from slot %0d to slot %0d inside one output frame", display_slot, burst.slot));
    end
    return burst;
  endfunction

  // The take happens at the raster's frame start, which lies a fixed
  // distance after the last active pixel seen on the video port. A
  // publication counts as before or after it only with its whole window.
  function automatic void check_take(source_frame record);
    if (newest_frame >= 0 && display_frame < newest_frame &&
        frames[newest_frame].publish_cycle < take_cycle_estimate - 12)
      fail($sformatf("output frame shows source frame %0d although frame %0d was published before the frame start",
                     record.frame, frames[newest_frame].frame));
    if (record.publish_early > take_cycle_estimate + 12)
      fail($sformatf("output frame shows source frame %0d, published after the frame start", record.frame));
  endfunction

  function automatic void read_beat_error(read_burst_t burst);
    source_frame record;
    int        height;
    int        vstep;
    longint    position;
    int        centre;
    int        tap;
    int        group;
    read_error_cycles.push_back(core_cycle);
    if (burst.slot < 0 || slot_frame[burst.slot] < 0)
      return;
    group = (int'((burst.address - slot_base[burst.slot]) % LINE_PITCH) / 8 + read_beat) / 3;
    trace_note($sformatf("read error in slot %0d line %0d group %0d", burst.slot, burst.line, group));
    record = frames[slot_frame[burst.slot]];
    height = record.entry_height;
    vstep  = int'((longint'(height) << 16) / longint'(model_v_active));
    for (int y = 0; y < model_v_active; y++) begin
      position = longint'(y) * longint'(vstep) + longint'(model_v_offset);
      centre   = int'(position >> 16);
      for (int j = -1; j <= 2; j++) begin
        tap = centre + j;
        if (tap < 0)
          tap = 0;
        if (tap > height - 1)
          tap = height - 1;
        if (tap == burst.line) begin
          if (!substitution_lines.exists(y) || substitution_first[y] > 8 * group)
            substitution_first[y] = 8 * group;
          if (!substitution_lines.exists(y) || substitution_last[y] < 8 * group + 7)
            substitution_last[y] = 8 * group + 7;
          substitution_lines[y] = 1'b1;
        end
      end
    end
  endfunction

  // one bad beat in each listed source line, in burst read_error_burst or later
  function automatic bit source_error_due(read_burst_t burst);
    if (burst.slot < 0 || int'((burst.address - slot_base[burst.slot]) % LINE_PITCH) / 128 < read_error_burst)
      return 1'b0;
    foreach (read_error_sources[index]) begin
      if (read_error_sources[index] == burst.line) begin
        read_error_sources.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------------

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n || !reset_done) begin
      // the interconnect port is reset with the block
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= 2'd0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= 2'd0;
      axi_rlast   <= 1'b0;
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      reads.delete();
      read_beat  = 0;
      reads_open = 0;
      aw_count   = 0;
      w_count    = 0;
      aw_waiting <= 1'b0;
      w_waiting  <= 1'b0;
      ar_waiting <= 1'b0;

      // after reset W = 0 and no slot holds a frame
      for (int slot = 0; slot < 3; slot++) begin
        slot_state[slot]      = SLOT_EMPTY;
        slot_frame[slot]      = -1;
        slot_read_cycle[slot] = -1;
      end
      newest_frame       = -1;
      display_slot       = -1;
      display_frame      = -1;
      last_frame_written = -1;
      last_frame_slot    = 0;
      last_frame_failed  = 1'b1;
      clear_counts();
    end else begin
      write_burst_t burst;
      response_t    response;

      // write address
      if (axi_awvalid && axi_awready) begin
        write_addresses.push_back(accept_write_address(axi_awaddr));
        aw_count++;
      end
      axi_awready <= !stall_writes && chance(aw_ready_percent);

      // write data, stored once its address is known
      if (axi_wvalid && axi_wready) begin
        write_beats.push_back(axi_wdata);
        w_count++;
        if (w_count > (aw_count + 1) * 16)
          fail("write data leads its address by more than one burst");
        if (hold_data_at_beat >= 0 && w_count % 16 == longint'(hold_data_at_beat))
          data_held = 1'b1;
      end
      axi_wready <= !stall_writes && !data_held && chance(w_ready_percent);
      if (write_addresses.size() > 0 && write_beats.size() >= 16) begin
        burst = write_addresses.pop_front();
        store_burst(burst);
        response.burst       = burst;
        response.ready_cycle = core_cycle + longint'(random_range(b_latency_min, b_latency_max));
        if (burst.last && hold_last_response && last_response_cycle > response.ready_cycle)
          response.ready_cycle = last_response_cycle;
        responses.push_back(response);
      end

      // write response, in order
      if (axi_bvalid && axi_bready) begin
        response = responses.pop_front();
        write_response_taken(response.burst);
      end
      follow_open_frame();
      if (axi_bvalid && !axi_bready) begin
        // held until taken
      end else if (responses.size() > 0 && responses[0].ready_cycle <= core_cycle) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= responses[0].burst.error ? 2'b10 : 2'b00;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp  <= 2'b00;
      end

      // read data, in order
      if (axi_rvalid && axi_rready) begin
        beats_read++;
        if (read_beat == 15) begin
          void'(reads.pop_front());
          read_beat = 0;
          reads_open--;
        end else begin
          read_beat++;
        end
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        if (reads_open >= MAX_READS)
          fail($sformatf("read burst accepted with %0d bursts already open", reads_open));
        reads.push_back(accept_read_address(axi_araddr));
        reads_open++;
      end
      if (read_address_hold > 0) begin
        axi_arready <= 1'b0;
        if (axi_arvalid)
          read_address_hold--;
      end else begin
        axi_arready <= chance(aw_ready_percent);
      end

      if (axi_rvalid && !axi_rready) begin
        // held until taken
      end else if (reads.size() > 0 && reads[0].ready_cycle <= core_cycle && !chance(r_gap_percent)) begin
        axi_rvalid <= 1'b1;
        axi_rlast  <= read_beat == 15;
        if (read_errors_pending > 0 && reads[0].slot >= 0 &&
            int'((reads[0].address - slot_base[reads[0].slot]) % LINE_PITCH) / 128 >= read_error_burst &&
            (read_error_line < 0 || (raster_locked && raster_v == read_error_line))) begin
          read_errors_pending--;
          axi_rresp <= read_errors_pending % 2 == 0 ? 2'b10 : 2'b11;
          axi_rdata <= 64'hDEAD_BEEF_0BAD_F00D;
          read_beat_error(reads[0]);
        end else if (source_error_due(reads[0])) begin
          axi_rresp <= 2'b10;
          axi_rdata <= 64'hDEAD_BEEF_0BAD_F00D;
          read_beat_error(reads[0]);
        end else begin
          longint key;
          key = longint'((reads[0].address + 32'(8 * read_beat)) >> 3);
          axi_rresp <= 2'b00;
          axi_rdata <= memory.exists(key) ? memory[key] : 64'd0;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
        axi_rresp  <= 2'b00;
      end

      // stability of held requests
      aw_waiting      <= axi_awvalid && !axi_awready;
      aw_address_held <= axi_awaddr;
      w_waiting       <= axi_wvalid && !axi_wready;
      w_payload_held  <= {axi_wlast, axi_wdata};
      ar_waiting      <= axi_arvalid && !axi_arready;
      ar_address_held <= axi_araddr;
    end
  end

  // ------------------------------------------------------------------------
  // Protocol checks on the master's outputs
  // ------------------------------------------------------------------------

  int unsigned w_beat_in_burst = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cycles_out_of_reset <= 0;
    else
      cycles_out_of_reset <= cycles_out_of_reset + 1;
  end

  always @(posedge core_clk) begin
    if (!reset_done) begin
      // not judged before the first reset
    end else if (!core_rst_n || cycles_out_of_reset < 2) begin
      // R2: every valid and ready output low in reset and its two release cycles
      if (axi_awvalid || axi_wvalid || axi_bready || axi_arvalid || axi_rready)
        fail($sformatf("AXI valid or ready output high in reset (aw %b w %b b %b ar %b r %b)",
                       axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready));
      w_beat_in_burst = 0;
    end else begin
      // R11: read data is always taken, from the first cycle after release
      if (!axi_rready && cycles_out_of_reset >= 3)
        fail("axi_rready low outside reset");

      if (axi_awvalid && (axi_awlen != 8'd15 || axi_awsize != 3'd3 || axi_awburst != 2'd1 || axi_awaddr[6:0] != 7'd0))
        fail($sformatf("write burst at 0x%08x with len %0d size %0d burst %0d", axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
      if (axi_arvalid && (axi_arlen != 8'd15 || axi_arsize != 3'd3 || axi_arburst != 2'd1 || axi_araddr[6:0] != 7'd0))
        fail($sformatf("read burst at 0x%08x with len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
      if (axi_wvalid && axi_wstrb != 8'hFF)
        fail($sformatf("write strobes %02x", axi_wstrb));

      if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_address_held))
        fail("axi_awvalid or its address changed before axi_awready");
      if (w_waiting && (!axi_wvalid || {axi_wlast, axi_wdata} != w_payload_held))
        fail("axi_wvalid or its data changed before axi_wready");
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_address_held))
        fail("axi_arvalid or its address changed before axi_arready");

      if (axi_wvalid && axi_wready) begin
        if (axi_wlast != (w_beat_in_burst == 15))
          fail($sformatf("axi_wlast %b on beat %0d of a burst", axi_wlast, w_beat_in_burst + 1));
        w_beat_in_burst = (w_beat_in_burst + 1) % 16;
      end
    end
  end

endmodule
