// ==========================================================================
// frc_tb.sv  Self-checking testbench of the FRC block
// ==========================================================================

module frc_tb;

  import frc_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_clk;
  logic cap_rst_n  = 1'b1;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    core_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ------------------------------------------------------------------------
  // Block and its surroundings
  // ------------------------------------------------------------------------

  logic [23:0] adc_pixel0;
  logic [23:0] adc_pixel1;
  logic        adc_hsync;
  logic        adc_vsync;
  logic [11:0] pll_div;
  logic [4:0]  pll_phase;
  logic        pll_lock;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [23:0] vid_data;
  logic        vid_hsync;
  logic        vid_vsync;
  logic        vid_de;
  logic [31:0] cfg_req_data;
  logic        cfg_req_valid;
  logic        cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready;
  logic [7:0]  scan_out;

  int          source_h_total;
  longint      source_pixel_ps;
  longint      source_origin_ps;
  logic        overclock_allowed = 1'b1;

  frc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cap_clk       (cap_clk),
    .cap_rst_n     (cap_rst_n),
    .adc_pixel0    (adc_pixel0),
    .adc_pixel1    (adc_pixel1),
    .adc_hsync     (adc_hsync),
    .adc_vsync     (adc_vsync),
    .pll_div       (pll_div),
    .pll_phase     (pll_phase),
    .pll_lock      (pll_lock),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .vid_data      (vid_data),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .vid_de        (vid_de),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  pll_model u_pll (
    .pll_div           (pll_div),
    .pll_lock          (pll_lock),
    .cap_clk           (cap_clk),
    .source_h_total    (source_h_total),
    .source_pixel_ps   (source_pixel_ps),
    .source_origin_ps  (source_origin_ps),
    .overclock_allowed (overclock_allowed)
  );

  adc_source u_source (
    .cap_clk          (cap_clk),
    .cap_rst_n        (cap_rst_n),
    .pll_phase        (pll_phase),
    .adc_pixel0       (adc_pixel0),
    .adc_pixel1       (adc_pixel1),
    .adc_hsync        (adc_hsync),
    .adc_vsync        (adc_vsync),
    .source_h_total   (source_h_total),
    .source_pixel_ps  (source_pixel_ps),
    .source_origin_ps (source_origin_ps)
  );

  axi_memory u_memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  config_master u_config (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready)
  );

  video_monitor u_video (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .vid_data   (vid_data),
    .vid_hsync  (vid_hsync),
    .vid_vsync  (vid_vsync),
    .vid_de     (vid_de)
  );

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string    test_name;
  test_case main_case;
  longint   release_cycle          = '0;
  int       main_entry             = 2;
  int       second_entry           = 5;
  int       safe_divider           = '0;
  longint   pixel_ps               = 6060;
  longint   clear_cycle            = '0;
  longint   counter_clear_cycle[8] = '{default: 0};
  int       expected_overflows     = '0;
  int       locked_divider         = -1;

  // slots spread over the address space, not in slot order
  localparam bit [31:0] SLOT_BASES[3] = '{32'h2100_0000, 32'h0080_0000, 32'h1340_0000};

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic int hsync_period_cycles(test_case source);
    real line_ns;
    line_ns = real'(source.src_h_total) * real'(source.pixel_ps != 0 ? source.pixel_ps : pixel_ps) / 1000.0;
    return int'(line_ns / core_period_ns);
  endfunction

  function automatic longint line_cycles(test_case source);
    return longint'(hsync_period_cycles(source));
  endfunction

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  // A vsync edge inside the hsync pulse comes after the hsync edge of its
  // line, so the block counts line 0 from the next source line
  function automatic int line_shift(test_case source);
    return source.vsync_delay > 0 ? 1 : 0;
  endfunction

  task automatic write_mode_entry(int entry, test_case source, bit valid, int divider);
    bit [7:0] base;
    int       listed;
    base = REG_MODE + 8'(8 * entry);
    listed = core_period_ns < 7.4 ? source.hperiod_722 : source.hperiod_750;
    if (pixel_ps == 6060 && source.has_expected && listed != hsync_period_cycles(source))
      fail($sformatf("case %s lists hsync period %0d, the testbench derives %0d", source.name, listed, hsync_period_cycles(source)));
    u_config.write_register(base + 0, {16'd0, valid, 1'b0, source.src_vsync_high, source.src_hsync_high, 1'b0, 11'(source.src_v_total)});
    u_config.write_register(base + 1, 32'(hsync_period_cycles(source)));
    source.table_width     = 0;
    source.table_tolerance = 0;
    u_config.write_register(base + 2, 32'(divider));
    u_config.write_register(base + 3, {4'd0, 12'(source.src_width), 4'd0, 12'(source.src_h_start)});
    u_config.write_register(base + 4, {5'd0, 11'(source.src_height), 5'd0, 11'(source.src_v_start - line_shift(source))});
  endtask

  task automatic program_raster(test_case source);
    u_config.write_register(REG_OUT_H_TOTAL,      32'(source.out_h_total));
    u_config.write_register(REG_OUT_H_ACTIVE,     32'(source.out_h_active));
    u_config.write_register(REG_OUT_H_SYNC_START, 32'(source.out_h_sync_start));
    u_config.write_register(REG_OUT_H_SYNC_END,   32'(source.out_h_sync_end));
    u_config.write_register(REG_OUT_V_TOTAL,      32'(source.out_v_total));
    u_config.write_register(REG_OUT_V_ACTIVE,     32'(source.out_v_active));
    u_config.write_register(REG_OUT_V_SYNC_START, 32'(source.out_v_sync_start));
    u_config.write_register(REG_OUT_V_SYNC_END,   32'(source.out_v_sync_end));
    u_config.write_register(REG_OUT_POLARITY,     {30'd0, source.out_vsync_high, source.out_hsync_high});
    u_video.h_total      = source.out_h_total;
    u_video.h_active     = source.out_h_active;
    u_video.h_sync_start = source.out_h_sync_start;
    u_video.h_sync_end   = source.out_h_sync_end;
    u_video.v_total      = source.out_v_total;
    u_video.v_active     = source.out_v_active;
    u_video.v_sync_start = source.out_v_sync_start;
    u_video.v_sync_end   = source.out_v_sync_end;
    u_video.hsync_high   = source.out_hsync_high;
    u_video.vsync_high   = source.out_vsync_high;
    u_video.background   = 24'(source.background);
  endtask

  // A coefficient word is stored at the next blanking interval of its
  // direction, so its response must not come in the middle of active video
  task automatic load_coefficients(test_case source);
    int margin;
    margin = 32;
    for (int direction = 0; direction < 2; direction++) begin
      for (int phase = 0; phase < 64; phase++) begin
        bit [63:0] word;
        word = direction == 0 ? source.vcoef[phase] : source.hcoef[phase];
        u_config.write_register(REG_COEF_SELECT, {25'd0, direction[0], 6'(phase)});
        u_config.write_register(REG_COEF_DATA_LOW, word[31:0]);
        u_config.write_register(REG_COEF_DATA_HIGH, word[63:32]);
        if (raster_locked) begin
          if (direction == 0 && u_config.response_v >= 1 && u_config.response_v < source.out_v_active - 1)
            fail($sformatf("vertical coefficient stored during active line %0d", u_config.response_v));
          if (direction == 1 && u_config.response_v < source.out_v_active &&
              u_config.response_h >= margin && u_config.response_h < source.out_h_active - margin)
            fail($sformatf("horizontal coefficient stored at active pixel %0d of line %0d", u_config.response_h, u_config.response_v));
        end
      end
    end
  endtask

  task automatic configure(bit phase_search);
    program_raster(main_case);
    u_video.start();
    u_config.write_register(REG_BACKGROUND, 32'(main_case.background));
    for (int slot = 0; slot < 3; slot++) begin
      u_config.write_register(REG_SLOT_BASE0 + 8'(slot), SLOT_BASES[slot]);
      slot_base[slot] = SLOT_BASES[slot];
    end
    u_config.write_register(REG_SAFE_DIVIDER, 32'(safe_divider));
    u_config.write_register(REG_H_OFFSET, 32'(main_case.h_offset));
    u_config.write_register(REG_V_OFFSET, 32'(main_case.v_offset));
    u_config.write_register(REG_PHASE, 32'(sharp_phase));
    model_h_active = main_case.out_h_active;
    model_v_active = main_case.out_v_active;
    model_h_offset = main_case.h_offset;
    model_v_offset = main_case.v_offset;
    model_htaps    = main_case.htaps;
    model_vcoef    = main_case.vcoef;
    model_hcoef    = main_case.hcoef;
    wait_cycles(4);
    overclock_allowed = 1'b0;

    // Entry 0 differs in hsync polarity, entry 1 is not valid and entry 3
    // repeats the real one with another divider: only entry 2 may match
    write_mode_entry(0, main_case, 1'b1, main_case.src_h_total);
    u_config.write_register(REG_MODE + 0, {16'd0, 1'b1, 1'b0, main_case.src_vsync_high, ~main_case.src_hsync_high, 1'b0, 11'(main_case.src_v_total)});
    write_mode_entry(1, main_case, 1'b0, main_case.src_h_total);
    write_mode_entry(main_entry, main_case, 1'b1, main_case.src_h_total);
    write_mode_entry(3, main_case, 1'b1, main_case.src_h_total + 2);
    if (cases[1] != null)
      write_mode_entry(second_entry, cases[1], 1'b1, cases[1].src_h_total);

    // the PLL locks while the tables load; the source stays black until
    // both are done, so no frame is scaled with a table half loaded
    u_config.write_register(REG_CONTROL, {30'd0, phase_search, 1'b1});
    load_coefficients(main_case);
    note("configured");
  endtask

  // ------------------------------------------------------------------------
  // RTL assertions
  // ------------------------------------------------------------------------

  // The block's assertions are disabled by its own synchronized resets,
  // which random initial values can leave released before any reset has
  // acted. Concurrent assertions are held off from time zero and armed four
  // cap_clk edges after the core reset is released, when both sides of the
  // capture FIFO have taken their resets. The simulator applies the control
  // to every instance, whatever the scope given, and takes its types only
  // as literals: 4 off and 3 on, for concurrent assertions (1) of every
  // directive (7).
  bit assertions_armed = 1'b0;

  initial
    $assertcontrol(4, 1, 7, 0, dut);

  task automatic arm_assertions();
    fork
      begin
        repeat (4)
          @(posedge cap_clk);
        if (!assertions_armed) begin
          $assertcontrol(3, 1, 7, 0, dut);
          assertions_armed = 1'b1;
          note("RTL assertions armed");
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------

  // Both resets fall from high with the clocks running, so every
  // asynchronous reset sees its edge, also behind closed clock gates
  task automatic reset_block();
    wait_cycles(32);
    #(0.3 * core_period_ns);
    reset_done = 1'b1;
    core_rst_n = 1'b0;
    cap_rst_n  = 1'b0;
    u_video.stop();
    wait_cycles(12);
    #(1.3);
    cap_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    arm_assertions();
    wait_cycles(4);
  endtask

  // wait for the first output frame that shows a captured frame
  task automatic wait_for_output(int limit_frames);
    int start;
    start = output_frames;
    while (u_video.checked_frames == 0 || output_frames == start) begin
      @(posedge core_clk);
      if (output_frames - start > limit_frames) begin
        fail($sformatf("no captured frame shown after %0d output frames", limit_frames));
        finish_run();
      end
    end
  endtask

  task automatic wait_published(int limit_frames);
    int count;
    int start;
    count = publish_cycles.size();
    start = frames.size();
    while (publish_cycles.size() == count) begin
      @(posedge core_clk);
      if (frames.size() - start > limit_frames) begin
        fail($sformatf("no frame published in %0d source frames", limit_frames));
        finish_run();
      end
    end
  endtask

  task automatic wait_output_frames(int count);
    int target;
    target = output_frames + count;
    while (output_frames < target)
      @(posedge core_clk);
  endtask

  task automatic wait_source_frames(int count);
    int target;
    target = frames.size() + count;
    while (frames.size() < target)
      @(posedge core_clk);
  endtask

  // wait for a source line, counted from the vsync edge
  task automatic wait_source_line(int line);
    while (u_source.line_in_frame != line)
      @(posedge core_clk);
  endtask

  // Counters are compared over what the testbench saw since this point,
  // which lies early in an output frame whose reads have started, or in a
  // run that sets counter_line, in the blanking after the frame start
  int counter_line = 1;

  task automatic wait_output_line(int line);
    while (!(raster_locked && raster_v == line && raster_h < 8))
      @(posedge core_clk);
  endtask

  task automatic clear_counters();
    wait_output_line(counter_line);
    for (int address = 8'h30; address <= 8'h37; address++) begin
      u_config.write_register(8'(address), 32'h0);
      counter_clear_cycle[address - 8'h30] = u_config.response_cycle;
    end
    substituted_lines = 0;
    displayed_frames.delete();
    clear_cycle = core_cycle;
    u_video.active_cycles = 0;
    u_video.scaler_pixels = 0;
    u_video.checked_frames = 0;
  endtask

  task automatic check_counter_window(bit [7:0] address, string name, ref longint early[$], ref longint late[$]);
    bit [31:0] value;
    int        low;
    int        high;
    u_config.read_register(address, value);
    if (!count_window_matches(early, late, counter_clear_cycle[address - 8'h30], u_config.header_cycle, int'(value), low, high))
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_counter(bit [7:0] address, string name, ref longint events[$]);
    check_counter_window(address, name, events, events);
  endtask

  // A newest frame dropped when capture is disabled is not a skip, also when
  // the disable falls in its publication cycle
  function automatic bit disabled_between(longint first, longint last);
    foreach (disable_cycles[index])
      if (disable_cycles[index] >= first && disable_cycles[index] < last)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    int        repeated;
    int        skipped;
    int        shown[$];
    bit        background_seen;
    longint    published[$];
    longint    aborted[$];
    longint    aborted_early[$];
    wait_output_line(counter_line);
    check_counter_window(REG_COUNT_PUBLISHED, "COUNT_PUBLISHED", publish_early_cycles, publish_cycles);

    // A frame left open after its source frame ended was aborted, at the
    // first capture stop after its start if there was one
    aborted       = abort_cycles;
    aborted_early = abort_early_cycles;
    for (int slot = 0; slot < 3; slot++) begin
      source_frame record;
      longint      cycle;
      if (slot_state[slot] != SLOT_WRITING)
        continue;
      record = frames[slot_frame[slot]];
      if (!record.aborted && record.end_cycle >= 0 && record.end_cycle < core_cycle - 4000) begin
        cycle = capture_stop(record.start_cycle, core_cycle);
        if (cycle < 0)
          cycle = record.end_cycle;
        aborted.push_back(cycle);
        aborted_early.push_back(cycle);
      end
    end
    check_counter_window(REG_COUNT_ABORTED, "COUNT_ABORTED", aborted_early, aborted);
    check_counter(REG_COUNT_WRITE_ERROR, "COUNT_WRITE_ERROR", write_error_cycles);
    check_counter(REG_COUNT_READ_ERROR,  "COUNT_READ_ERROR",  read_error_cycles);
    check_counter(REG_COUNT_UNDERRUN,    "COUNT_UNDERRUN",    underrun_cycles);
    u_config.read_register(REG_COUNT_OVERFLOW, value);
    if (int'(value) != expected_overflows)
      fail($sformatf("COUNT_OVERFLOW is %0d, expected %0d", value, expected_overflows));

    // repeats among the frames taken since the counters were cleared
    shown = displayed_frames;
    shown.push_back(display_frame);
    repeated = 0;
    background_seen = 1'b0;
    foreach (shown[index]) begin
      if (shown[index] < 0)
        background_seen = 1'b1;
      else if (index >= 1 && shown[index] == shown[index - 1])
        repeated++;
    end
    u_config.read_register(REG_COUNT_REPEATED, value);
    if (!background_seen && int'(value) != repeated)
      fail($sformatf("COUNT_REPEATED is %0d, expected %0d", value, repeated));

    // published frames replaced before they were taken
    skipped = 0;
    foreach (frames[index]) begin
      if (frames[index].published)
        published.push_back(longint'(index));
    end
    for (int index = 0; index + 1 < published.size(); index++) begin
      source_frame replaced;
      source_frame replacing;
      replaced  = frames[published[index]];
      replacing = frames[published[index + 1]];
      if (replacing.publish_cycle > clear_cycle && !replaced.displayed &&
          !disabled_between(replaced.publish_cycle, replacing.publish_cycle))
        skipped++;
    end
    u_config.read_register(REG_COUNT_SKIPPED, value);
    if (int'(value) != skipped)
      fail($sformatf("COUNT_SKIPPED is %0d, expected %0d", value, skipped));
    note($sformatf("counters: published %0d, repeated %0d, skipped %0d, underrun lines %0d",
                   publish_cycles.size(), repeated, skipped, substituted_lines));
  endtask

  // Measurements of the frame before the current one; the source is read
  // in the middle of its active lines, far from both frame ends
  task automatic check_measurements(bit check_phase);
    bit [31:0]   value;
    source_frame record;
    longint      period;
    longint      sum;
    longint      step;
    wait_source_line(main_case.src_v_start + main_case.src_height / 2);
    record = frames[frames.size() - 2];
    if (record.case_index != 0 || record.junk_allowed) begin
      note("measurements not checked: the last frame was not captured at lock");
      return;
    end
    u_config.read_register(REG_MEAS_LINES, value);
    if (value != 32'(main_case.src_v_total))
      fail($sformatf("MEAS_LINES is %0d, expected %0d", value, main_case.src_v_total));
    u_config.read_register(REG_MEAS_HSYNC_PERIOD, value);
    period = longint'(real'(main_case.src_h_total) * real'(pixel_ps) / 1000.0 / core_period_ns);
    if (longint'(value) < period - 1 || longint'(value) > period + 2)
      fail($sformatf("MEAS_HSYNC_PERIOD is %0d, expected about %0d", value, period));
    u_config.read_register(REG_MEAS_SYNC_WIDTH, value);
    if (value != {5'd0, 11'(main_case.src_v_sync), 4'd0, 12'(main_case.src_h_sync / 2)})
      fail($sformatf("MEAS_SYNC_WIDTH is %08x, expected hsync %0d cycles and vsync %0d lines", value, main_case.src_h_sync / 2, main_case.src_v_sync));
    u_config.read_register(REG_MEAS_POLARITY, value);
    if (value != {30'd0, main_case.src_vsync_high, main_case.src_hsync_high})
      fail($sformatf("MEAS_POLARITY is %0d", value));
    if (record.first_pixel < 0) begin
      record.first_pixel = 4095;
      record.last_pixel  = 0;
      record.first_line  = 2047;
      record.last_line   = 0;
    end
    u_config.read_register(REG_MEAS_ACTIVE_H, value);
    if (value != {4'd0, 12'(record.last_pixel), 4'd0, 12'(record.first_pixel)})
      fail($sformatf("MEAS_ACTIVE_H is %08x, expected pixels %0d to %0d", value, record.first_pixel, record.last_pixel));
    u_config.read_register(REG_MEAS_ACTIVE_V, value);
    if (record.first_line != 2047) begin
      record.first_line -= line_shift(main_case);
      record.last_line  -= line_shift(main_case);
    end
    if (value != {5'd0, 11'(record.last_line), 5'd0, 11'(record.first_line)})
      fail($sformatf("MEAS_ACTIVE_V is %08x, expected lines %0d to %0d", value, record.first_line, record.last_line));
    for (int color = 0; color < 3; color++) begin
      sum = record.sum[2 - color];
      if (sum > 64'hFFFF_FFFF)
        sum = 64'hFFFF_FFFF;
      u_config.read_register(REG_MEAS_SUM_RED + 8'(color), value);
      if (longint'(value) != sum)
        fail($sformatf("MEAS_SUM register 0x%02x is %0d, expected %0d", REG_MEAS_SUM_RED + 8'(color), value, sum));
    end
    step = (longint'(main_case.src_width) << 16) / longint'(main_case.out_h_active);
    u_config.read_register(REG_HSTEP, value);
    if (longint'(value) != step)
      fail($sformatf("HSTEP is 0x%05x, expected 0x%05x", value, step));
    step = (longint'(main_case.src_height) << 16) / longint'(main_case.out_v_active);
    u_config.read_register(REG_VSTEP, value);
    if (longint'(value) != step)
      fail($sformatf("VSTEP is 0x%05x, expected 0x%05x", value, step));
    u_config.read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111 || value[5:3] != 3'(main_entry) || value[17] != 1'b1)
      fail($sformatf("STATUS is %08x: expected locked, matched, running, entry %0d and output valid", value, main_entry));
    if (check_phase && value[10:6] != pll_phase)
      fail($sformatf("STATUS phase %0d, port %0d", value[10:6], pll_phase));
    if (value[19:18] == value[23:22] || value[19:18] == value[21:20] || value[19:18] == 2'd3)
      fail($sformatf("STATUS slots W %0d N %0d R %0d", value[19:18], value[21:20], value[23:22]));
  endtask

  // capture_dropped_samples over the frames from the first written one to
  // the last one that ended well before now
  function automatic longint dropped_samples(output int counted);
    longint dropped;
    int     first;
    first   = -1;
    dropped = 0;
    counted = 0;
    foreach (frames[index]) begin
      if (first < 0 && frames[index].written)
        first = index;
      if (first >= 0 && frames[index].end_cycle >= 0 && frames[index].end_cycle < core_cycle - 4000 &&
          !frames[index].abort_expected) begin
        test_case source;
        source = cases[frames[index].case_index];
        dropped += longint'(source.src_width * source.src_height) - longint'(frames[index].correct_pixels / 3);
        counted++;
      end
    end
    return dropped;
  endfunction

  task automatic finish_run();
    note($sformatf("%0d output frames, %0d checked, %0d unchecked pixels, %0d source frames",
                   output_frames, u_video.checked_frames, u_video.unchecked_pixels, frames.size()));
    note($sformatf("publications held to their own measurement: %0d judged, %0d not exactly measured, %0d still open",
                   publications_judged, publications_unjudged, pending_judgements.size()));
    if (!assertions_armed)
      fail("the RTL assertions were never armed");
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Common start
  // ------------------------------------------------------------------------

  task automatic load_cases(string default_case, string default_second);
    string name;
    string second;
    if (!$value$plusargs("case=%s", name))
      name = default_case;
    cases[0] = new();
    cases[0].load(name);
    main_case = cases[0];
    if (!$value$plusargs("case2=%s", second))
      second = default_second;
    if (second != "") begin
      cases[1] = new();
      cases[1].load(second);
      if (cases[1].out_h_active != main_case.out_h_active || cases[1].out_v_active != main_case.out_v_active ||
          cases[1].h_offset != main_case.h_offset || cases[1].v_offset != main_case.v_offset ||
          cases[1].vcoef_name != main_case.vcoef_name || cases[1].hcoef_name != main_case.hcoef_name ||
          cases[1].background != main_case.background)
        fail($sformatf("cases %s and %s differ in output settings", name, second));
    end
    safe_divider = main_case.src_h_total;
    if (cases[1] != null && cases[1].src_h_total < safe_divider)
      safe_divider = cases[1].src_h_total;
    safe_divider = (safe_divider * 7 / 8) & ~1;
  endtask

  task automatic wait_capture_running(int limit_frames);
    bit [31:0] status;
    int        start;
    start = frames.size();
    do begin
      wait_cycles(64);
      u_config.read_register(REG_STATUS, status);
      if (frames.size() - start > limit_frames) begin
        fail($sformatf("capture not running %0d source frames after it was enabled", limit_frames));
        finish_run();
      end
    end while (!status[2]);
  endtask

  // Short source modes and a short raster from the offsets case, checked
  // against the testbench's scaler reference: a source frame takes 29 us
  // and an output frame 31 us, so a run needs few milliseconds
  function automatic test_case short_mode(test_case base, int h_total, int width, int v_total, int height);
    test_case mode;
    mode = new base;
    mode.name             = {base.name, "_short"};
    mode.src_h_total      = h_total;
    mode.src_h_sync       = h_total / 10;
    mode.src_h_start      = h_total / 6 & ~1;
    mode.src_width        = width;
    mode.src_v_total      = v_total;
    mode.src_v_sync       = 2;
    mode.src_v_start      = 3;
    mode.src_height       = height;
    mode.out_h_total      = 320;
    mode.out_h_active     = 192;
    mode.out_h_sync_start = 200;
    mode.out_h_sync_end   = 216;
    mode.out_v_total      = 13;
    mode.out_v_active     = 5;
    mode.out_v_sync_start = 6;
    mode.out_v_sync_end   = 9;
    mode.has_expected     = 1'b0;
    return mode;
  endfunction

  // Lines stay above 256 core cycles, because below that the match window
  // (nominal >> 8) + (nominal >> 10) is zero and one cycle of jitter drops
  // the mode
  task automatic load_short_modes();
    load_cases("offsets", "");
    cases[0] = short_mode(main_case, 400, 256, 12, 6);
    cases[1] = short_mode(main_case, 340, 192, 14, 8);
    main_case = cases[0];
    use_model = 1'b1;
    safe_divider = (cases[1].src_h_total * 7 / 8) & ~1;
  endtask

  // The capture front end takes the level of the shorter of the last high
  // and low runs of each sync as active, and counts vsync runs in line
  // starts. If the run before the first vsync edge holds fewer line starts
  // than the pulse, an active-low vsync is taken as active high for one
  // frame and the first frame is measured one frame late. The first line
  // start can be lost while the hsync level is learned, so the lead is the
  // pulse and two lines.
  function automatic longint source_lead(test_case source);
    longint lead_ps;
    lead_ps = longint'(source.src_v_sync + 2) * longint'(source.src_h_total) *
              (source.pixel_ps != 0 ? source.pixel_ps : pixel_ps);
    return lead_ps > 64'd20_000_000 ? lead_ps : 64'd20_000_000;
  endfunction

  // the pattern starts with the first frame that capture takes
  task automatic start_capture(bit phase_search);
    u_source.start(0, pixel_ps, 64'd20_000_000);
    reset_block();
    configure(phase_search);
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
  endtask

  // a point in the middle of the active lines of a source frame
  task automatic wait_mid_frame();
    wait_source_line(u_source.source.src_v_start + u_source.source.src_height / 2);
    while (u_source.pixel_in_line < u_source.source.src_h_start + u_source.source.src_width / 3)
      @(posedge core_clk);
  endtask

  always @(pll_div or pll_lock or pll_phase)
    trace_note($sformatf("pll_div %0d lock %b phase %0d", pll_div, pll_lock, pll_phase));

  // The entry in use follows the divider that the controller writes, and
  // its hsync width is the one in the table at the match
  always @(pll_div)
    for (int index = 0; index < 2; index++)
      if (cases[index] != null && int'(pll_div) == cases[index].src_h_total) begin
        entry_case       = index;
        entry_sync_width = cases[index].table_width;
        entry_tolerance  = cases[index].table_tolerance;
      end

  // A capture reset aborts the frame that is open. A core reset also
  // disables capture, and drops N like a disable.
  always @(negedge cap_rst_n)
    capture_reset_cycles.push_back(core_cycle);

  always @(negedge core_rst_n) begin
    disable_cycles.push_back(core_cycle);
    u_source.edges_unmeasured = 2;
  end

  // divider held from the first lock on, in runs without a mode change
  bit watch_divider = '0;

  always @(posedge core_clk) begin
    if (watch_divider && pll_lock && locked_divider < 0)
      locked_divider = int'(pll_div);
    if (watch_divider && locked_divider >= 0 && (int'(pll_div) != locked_divider || !pll_lock)) begin
      fail($sformatf("mode dropped: pll_div %0d, lock %b after lock at divider %0d", pll_div, pll_lock, locked_divider));
      watch_divider = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // workload: sustained capture and output, figures and activity for power
  // ------------------------------------------------------------------------

  // Every captured frame meets the memory's longest write stall: both write
  // channels held for the time in which the window fills 220 of the 256
  // FIFO words, the hold of the errors run, from the start of a window line
  // in the middle of the frame
  localparam int LONGEST_STALL_WORDS = 220;
  localparam int FIFO_WORDS          = 256;

  bit     probe_on            = '0;
  longint probe_words_start   = '0;
  longint probe_beats_start   = '0;
  longint backlog_peak        = '0;
  longint backlog_peak_ns     = '0;
  longint write_stall         = '0;
  longint write_stall_longest = '0;

  // Capture backlog: window words sent to the ADC port less the words that
  // have left on the AXI write channel, four words to three beats. It bounds
  // the capture FIFO's fill from above, because the words in the capture
  // registers and in the frame buffer's packing and write slice count too.
  always @(posedge core_clk) begin
    if (probe_on) begin
      longint backlog;
      backlog = (u_source.window_words - probe_words_start) - (u_memory.w_count - probe_beats_start) * 4 / 3;
      if (backlog > backlog_peak) begin
        backlog_peak    = backlog;
        backlog_peak_ns = now_ps() / 1000;
      end

      // cycles in a row in which a write address or beat waits for ready
      if ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready))
        write_stall++;
      else
        write_stall = 0;
      if (write_stall > write_stall_longest)
        write_stall_longest = write_stall;
    end
  end

  task automatic hold_writes_each_frame();
    forever begin
      wait_source_line(main_case.src_v_start + main_case.src_height / 2);
      while (u_source.pixel_in_line < main_case.src_h_start)
        @(posedge core_clk);
      u_memory.stall_writes = 1'b1;
      wait_cycles(fifo_words_cycles(LONGEST_STALL_WORDS));
      u_memory.stall_writes = 1'b0;
      wait_source_line(0);
    end
  endtask

  // Held outside the task, because a forked process that reads a task's own
  // variables keeps this module apart from the top in the sign-off bench
  // build, and its compile then takes minutes instead of seconds
  longint aligned_lead_ps  = '0;
  longint aligned_delay_ps = '0;

  // The first captured frame ends at the source's fifth vsync edge: the
  // first opens a frame, then come the match, the locked frame, the enable
  // and the captured frame. The source starts late enough that this frame
  // is published 10 us ahead of an output frame start, which saves waiting
  // for the take. The raster runs from the third edge after the core reset.
  // The source frame is longer than the output frame, so later frames can
  // still be repeated.
  task automatic start_aligned_capture();
    longint core_ps;
    longint frame_ps;
    longint raster_ps;
    longint take_ps;
    longint publish_ps;
    reset_block();
    core_ps    = longint'(core_period_ns * 1000.0);
    frame_ps   = longint'(main_case.src_v_total) * longint'(main_case.src_h_total) * pixel_ps;
    raster_ps  = longint'(main_case.out_v_total) * longint'(main_case.out_h_total) * core_ps;
    take_ps    = (release_cycle + 3 + longint'(main_case.out_v_active) * longint'(main_case.out_h_total)) * core_ps;
    aligned_lead_ps  = source_lead(main_case);
    publish_ps       = now_ps() + aligned_lead_ps + 5 * frame_ps + 64'd10_000_000;
    aligned_delay_ps = ((take_ps - publish_ps) % raster_ps + raster_ps) % raster_ps;
    fork
      begin
        #(real'(aligned_delay_ps) / 1000.0);
        u_source.start(0, pixel_ps, aligned_lead_ps);
      end
    join_none
    configure(1'b0);
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
  endtask

  task automatic run_workload();
    real    ratio;
    longint dropped;
    int     counted;
    longint window_edges;
    longint window_start_ps;
    load_cases("workload", "");
    start_aligned_capture();
    watch_divider = 1'b1;

    // capture starts with this frame
    probe_words_start = u_source.window_words;
    probe_beats_start = u_memory.w_count;
    probe_on = 1'b1;
    fork
      hold_writes_each_frame();
    join_none

    // The figures count from before the first captured frame is shown. The
    // counters are cleared and read two lines after the output frame start,
    // so that the run ends soon after its third checked frame.
    counter_line = main_case.out_v_active + 2;
    clear_counters();
    window_edges    = u_pll.rise_count;
    window_start_ps = u_pll.last_rise_ps;
    u_pll.clear_period_range();
    $display("FIGURE workload_start_ns %0d", now_ps() / 1000);

    // Read addresses refused from the last active line before the first
    // captured frame is taken, so that the first of its fetches, which
    // come back to back for four new lines, waits 24 cycles and the
    // following ones back up behind the full address slice. The blanking
    // leaves thousands of cycles for the fetch.
    wait_output_line(main_case.out_v_active - 1);
    u_memory.read_address_hold = 24;
    wait_for_output(8);
    check_measurements(1'b1);
    while (u_video.checked_frames < 3)
      @(posedge core_clk);
    check_counters();
    window_edges = u_pll.rise_count - window_edges;
    dropped = dropped_samples(counted);
    ratio = u_video.active_cycles == 0 ? 0.0 : real'(u_video.scaler_pixels) / real'(u_video.active_cycles);
    note($sformatf("%0d checked output frames, %0d source frames counted for drops", u_video.checked_frames, counted));
    if (u_video.checked_frames < 3 || counted < 2)
      fail("workload too short for its figures");
    u_pll.report_periods(16);
    note($sformatf("cap_clk in the counted window: %0d edges, %0d to %0d ps", window_edges, u_pll.shortest_ps, u_pll.longest_ps));
    note($sformatf("capture backlog at most %0d of %0d FIFO words, at %0d ns; longest write stall %0d cycles",
                   backlog_peak, FIFO_WORDS, backlog_peak_ns, write_stall_longest));
    $display("FIGURE workload_end_ns %0d", now_ps() / 1000);
    $display("FIGURE workload_cap_clk_ns %.4f", real'(u_pll.last_rise_ps - window_start_ps) / real'(window_edges) / 1000.0);
    $display("FIGURE workload_backlog_words %0d", backlog_peak);
    $display("FIGURE workload_write_stall_cycles %0d", write_stall_longest);
    $display("FIGURE output_pixels_per_cycle %.6f", ratio);
    $display("FIGURE capture_dropped_samples %0d", dropped);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // resets (R1, R2): the capture reset alone, then the core reset alone,
  // each in mid-traffic
  // ------------------------------------------------------------------------

  task automatic wait_axi_traffic(int limit);
    // a write burst part sent and read bursts open, or at least writes
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge core_clk);
      if (u_memory.w_count % 16 >= 3 && u_memory.w_count % 16 <= 12 && u_memory.reads_open >= 1)
        return;
    end
    note("no cycle with reads open inside a write burst; reset with writes only");
    while (!(u_memory.w_count % 16 >= 3 && u_memory.w_count % 16 <= 12))
      @(posedge core_clk);
  endtask

  task automatic check_reset_values(bit [7:0] first, bit [7:0] last);
    bit [31:0] value;
    for (int address = first; address <= last; address++) begin
      register_t info;
      info = register_info(8'(address));
      if (!info.exists || !info.readable) begin
        u_config.read_register(8'(address), value, 1'b1);
      end else begin
        u_config.read_register(8'(address), value);
        if (value != info.reset)
          fail($sformatf("register 0x%02x reads %08x after reset, expected %08x", address, value, info.reset));
      end
    end
  endtask

  // core reset with a write burst part sent and read bursts open, and a
  // read request waiting at the port as the reset ends
  task automatic reset_core_in_traffic();
    bit [31:0] value;
    wait_mid_frame();
    wait_axi_traffic(20000);
    frames[active_frame].abort_expected = 1'b1;
    note($sformatf("core reset with %0d write beats of the burst sent and %0d read bursts open",
                   u_memory.w_count % 16, u_memory.reads_open));
    overclock_allowed = 1'b1;
    watch_divider = 1'b0;
    u_source.check_phase = 1'b0;
    #(0.37 * core_period_ns);
    core_rst_n = 1'b0;
    u_video.stop();
    wait_cycles(7);
    #(0.41 * core_period_ns);
    u_config.request_gap_percent = 0;
    u_config.queue_read(REG_ID);
    wait_cycles(3);
    core_rst_n = 1'b1;
    u_config.wait_idle();
    value = u_config.read_data;
    u_config.request_gap_percent = 20;
    if (value != 32'h4652_4301)
      fail($sformatf("ID reads %08x in the first request after reset", value));
    if (pll_div != 12'h2A0)
      fail($sformatf("pll_div %0d after reset, expected the reset SAFE_DIVIDER 672", pll_div));
    check_reset_values(8'h01, 8'h18);
    check_reset_values(8'h30, 8'h47);

    // the block starts again from its registers
    configure(1'b0);
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
    wait_for_output(8);
  endtask

  // capture reset with writes held back, so the FIFO is part full and
  // bursts are open; capture resumes at the next frame start
  task automatic reset_cap_in_traffic();
    int          aborted;
    source_frame next;
    wait_mid_frame();
    u_memory.stall_writes = 1'b1;
    wait_cycles(40);
    aborted = active_frame;
    frames[aborted].abort_expected = 1'b1;
    note($sformatf("capture reset in source line %0d with %0d write beats of the burst sent",
                   u_source.line_in_frame, u_memory.w_count % 16));
    #(0.29 * core_period_ns);
    cap_rst_n = 1'b0;
    wait_cycles(3);
    u_memory.stall_writes = 1'b0;
    @(posedge cap_clk);
    @(posedge cap_clk);
    #(3.3);
    cap_rst_n = 1'b1;
    wait_source_frames(1);
    wait_mid_frame();
    next = frames[aborted + 1];
    if (!next.written)
      fail("capture did not resume at the first frame start after the capture reset");
    wait_output_frames(2);
    if (frames[aborted].published)
      fail("the frame cut by the capture reset was published");
  endtask

  task automatic run_resets(bit capture_side, bit core_side);
    load_short_modes();
    start_capture(1'b0);
    watch_divider = 1'b1;
    wait_for_output(8);
    if (capture_side) begin
      clear_counters();
      reset_cap_in_traffic();
      check_counters();
      wait_published(24);
    end
    if (core_side) begin
      reset_core_in_traffic();
      clear_counters();
      wait_output_frames(2);
      check_counters();
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // mode_change (R4, R5): the source line rate rises, then vsync stops
  // ------------------------------------------------------------------------

  task automatic run_mode_change();
    longint    switch_cycle;
    longint    deadline;
    longint    safe_cycle;
    longint    lock_cycle;
    longint    writes_at_safe;
    int        output_at_safe;
    bit        new_frame_shown;
    bit [31:0] value;
    test_case  after;
    load_short_modes();
    after = cases[1];
    start_capture(1'b0);
    wait_for_output(8);
    clear_counters();
    wait_output_frames(1);
    wait_mid_frame();

    // old divider at the new line rate: cap_clk runs too fast until the
    // controller writes the safe divider
    overclock_allowed = 1'b1;
    switch_cycle = core_cycle;
    u_source.start(1, pixel_ps);
    deadline = switch_cycle + 3 * line_cycles(after) + 100;
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d %0d cycles after the line rate rose, expected the safe divider %0d",
                     pll_div, deadline - switch_cycle, safe_divider));
      while (int'(pll_div) != safe_divider)
        @(posedge core_clk);
    end
    safe_cycle = core_cycle;
    output_at_safe = displayed_frames.size();
    note($sformatf("safe divider written %0d cycles after the change", safe_cycle - switch_cycle));
    wait_cycles(8);
    overclock_allowed = 1'b0;

    // nothing is written from the safe divider until a whole locked frame
    wait_cycles(200);
    writes_at_safe = u_memory.aw_count;
    while (!(pll_lock && int'(pll_div) == after.src_h_total)) begin
      @(posedge core_clk);
      if (core_cycle - safe_cycle > 4 * longint'(after.src_v_total) * line_cycles(after)) begin
        fail("no relock at the new divider");
        finish_run();
      end
    end
    // Capture is enabled at the end of the first whole frame after the lock
    // and starts at the frame start after that, so at least two frame ends
    // pass before the first write
    lock_cycle = core_cycle;
    while (core_cycle < lock_cycle + 5 * longint'(after.src_v_total) * line_cycles(after) / 2)
      @(posedge core_clk);
    if (u_memory.aw_count != writes_at_safe)
      fail($sformatf("%0d write bursts between the safe divider and the frame start after a whole locked frame",
                     u_memory.aw_count - writes_at_safe));
    u_config.read_register(REG_HSTEP, value);
    if (value != 32'((longint'(after.src_width) << 16) / longint'(main_case.out_h_active)))
      fail($sformatf("HSTEP %0d for the new mode", value));
    u_config.read_register(REG_VSTEP, value);
    if (value != 32'((longint'(after.src_height) << 16) / longint'(main_case.out_v_active)))
      fail($sformatf("VSTEP %0d for the new mode", value));

    // background until the first frame of the new mode
    wait_capture_running(24);
    u_source.start_pattern();
    for (int count = 0; count < 12 && !new_frame_shown; count++) begin
      wait_output_frames(1);
      if (displayed_frames.size() > 0 && displayed_frames[$] >= 0 && frames[displayed_frames[$]].case_index == 1)
        new_frame_shown = 1'b1;
    end
    if (!new_frame_shown)
      fail("no frame of the new mode shown");
    wait_output_frames(1);
    for (int index = output_at_safe + 1; index < displayed_frames.size(); index++) begin
      if (displayed_frames[index] >= 0 && frames[displayed_frames[index]].case_index != 1)
        fail($sformatf("output frame %0d after the mode change shows an old-mode frame", index));
    end
    check_counters();

    stop_vsync(after);
    stop_syncs(after, 1'b0, 1'b0);
    finish_run();
  endtask

  // Frame timeout: vsync stops after the window of a frame while hsync runs
  // on (DPMS suspend). The whole frame waits for its close word, and twice
  // the entry's line count of hsync periods after the last frame
  // measurement the mode is lost. The frame is aborted, and the output
  // shows the background from the next output frame start.
  task automatic stop_vsync(test_case mode);
    measured_frame_t last;
    longint          due;
    longint          deadline;
    int              held;
    int              first_value;
    int              shown_from;
    clear_counters();
    wait_source_line(mode.src_v_start + mode.src_height + 1);
    held = active_frame;
    if (!frames[held].written)
      fail($sformatf("source frame %0d, before vsync stops, was not captured", held));
    u_source.vsync_stopped = 1'b1;
    first_value = divider_values.size();
    last = u_source.last_measured(mode.src_hsync_high, mode.src_vsync_high);
    due  = last.end_cycle + longint'(2.0 * real'(mode.src_v_total * mode.src_h_total) * real'(pixel_ps) / 1000.0 / core_period_ns);
    note($sformatf("vsync stops in source line %0d, %0d cycles after the last frame measurement",
                   u_source.line_in_frame, core_cycle - last.end_cycle));

    // The loss comes with the last of those hsync periods. One period
    // early is allowed for the edge that brought the last measurement.
    deadline = due + 64;
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d %0d hsync periods after the last frame measurement, expected the safe divider %0d",
                     pll_div, 2 * mode.src_v_total, safe_divider));
      finish_run();
    end
    if (core_cycle < due - line_cycles(mode))
      fail($sformatf("frame timeout %0d cycles after the last frame measurement, expected %0d hsync periods of %0d cycles",
                     core_cycle - last.end_cycle, 2 * mode.src_v_total, line_cycles(mode)));
    note($sformatf("frame timeout %0d cycles after the last frame measurement", core_cycle - last.end_cycle));
    disable_cycles.push_back(core_cycle);

    // background from the output frame after the loss, for as long as
    // vsync stays away
    shown_from = displayed_frames.size() + 1;
    wait_output_frames(3);
    for (int frame = shown_from; frame < displayed_frames.size(); frame++)
      if (displayed_frames[frame] >= 0)
        fail($sformatf("output frame %0d after the frame timeout shows source frame %0d, not the background",
                       frame, displayed_frames[frame]));
    if (frames[held].published || frames[held].publish_seen)
      fail($sformatf("source frame %0d, whole when vsync stopped, was published", held));

    // vsync back: match, relock and capture
    u_source.vsync_stopped = 1'b0;
    wait_capture_running(12);
    check_entry(second_entry, {mode.name, " after the frame timeout"});
    wait_new_mode_shown(1, 24);
    wait_output_frames(1);
    if (!dividers_are(first_value, '{safe_divider, mode.src_h_total}))
      fail($sformatf("pll_div took the values%s after the frame timeout, expected %0d %0d",
                     divider_text(first_value), safe_divider, mode.src_h_total));
    if (frames[held].published || frames[held].publish_seen)
      fail($sformatf("source frame %0d, whole when vsync stopped, was published after vsync returned", held));
    check_counters();
  endtask

  // Unplugged source (design review W3): both syncs stop, and with no sync
  // edge there is no width, no frame measurement and no frame timeout, and
  // the PLL model keeps its lock. Only the hsync period, which reads 0xFFFF
  // 65,535 cycles after the last active edge, can end the mode, and the
  // specification bounds the loss at 0.5 ms from that edge.
  function automatic string activity_text(bit active);
    return active ? "active" : "inactive";
  endfunction

  task automatic stop_syncs(test_case mode, bit hsync_active, bit vsync_active);
    string     name;
    longint    last_edge;
    longint    early;
    longint    deadline;
    longint    writes_at_loss;
    int        published_at_loss;
    int        open_frame;
    int        shown_from;
    bit [31:0] value;
    name = {mode.name, " with hsync stopped ", activity_text(hsync_active), " and vsync ", activity_text(vsync_active)};
    wait_captured_frame();
    if (!vsync_active)
      wait_source_line(mode.src_v_start + 1);
    u_source.stop_hsync_active = hsync_active;
    u_source.stop_vsync_active = vsync_active;
    u_source.stop_requested    = 1'b1;
    while (!u_source.syncs_stopped)
      @(posedge core_clk);
    open_frame = u_source.record_index;
    last_edge  = u_source.hsync_active_cycle;
    note($sformatf("%s: stopped in source line %0d of frame %0d, %0d cycles after the last active hsync edge",
                   name, u_source.line_in_frame, open_frame, u_source.stop_cycle - last_edge));

    // safe divider between the saturated period and 0.5 ms
    early    = last_edge + 65535;
    deadline = last_edge + longint'($ceil(500000.0 / core_period_ns));
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("%s: pll_div is %0d 0.5 ms after the last active hsync edge, expected the safe divider %0d",
                     name, pll_div, safe_divider));
      finish_run();
    end
    if (core_cycle < early)
      fail($sformatf("%s: loss %0d cycles after the last active hsync edge, before the period could saturate",
                     name, core_cycle - last_edge));
    note($sformatf("%s: safe divider written %0d cycles after the last active hsync edge", name, core_cycle - last_edge));
    disable_cycles.push_back(core_cycle);
    published_at_loss = publish_cycles.size();
    shown_from = displayed_frames.size() + 1;
    wait_cycles(4);
    writes_at_loss = u_memory.aw_count;

    // capture disabled, nothing published, background shown
    u_config.read_register(REG_STATUS, value);
    if (value[2])
      fail($sformatf("%s: STATUS is %08x after the loss, capture still runs", name, value));
    wait_output_frames(2);
    for (int frame = shown_from; frame < displayed_frames.size(); frame++)
      if (displayed_frames[frame] >= 0)
        fail($sformatf("%s: output frame %0d after the loss shows source frame %0d, not the background",
                       name, frame, displayed_frames[frame]));
    u_config.read_register(REG_STATUS, value);
    if (value[23:22] != 2'd3)
      fail($sformatf("%s: STATUS is %08x, expected the background with read slot 3", name, value));
    if (publish_cycles.size() != published_at_loss)
      fail($sformatf("%s: %0d frames published after the loss", name, publish_cycles.size() - published_at_loss));
    if (u_memory.aw_count != writes_at_loss)
      fail($sformatf("%s: %0d write bursts after the loss", name, u_memory.aw_count - writes_at_loss));
    for (int index = open_frame; index < frames.size(); index++)
      if (frames[index].published || frames[index].publish_seen || frame_shown(index))
        fail($sformatf("%s: source frame %0d, open when the syncs stopped, was published", name, index));
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // sync_coincident (R6): vsync on the hsync edge, phase search
  // ------------------------------------------------------------------------

  task automatic run_sync_coincident();
    bit [31:0] value;
    longint    best_sum;
    int        best;
    int        first;
    int        phase_frame[32];
    load_short_modes();

    // an output frame of twice the source frame, so about half of the
    // published frames are skipped and the counters pass 16
    main_case.out_v_total = 26;

    // a pixel clock 0.1% slow moves the phase of the frame edges against
    // core_clk from frame to frame
    pixel_ps = 6067;
    u_source.start(0, pixel_ps, 64'd5_000_000);
    u_source.hold_pattern = 1'b1;
    u_source.pattern_requested = 1'b1;
    reset_block();
    configure(1'b1);
    watch_divider = 1'b1;
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    clear_counters();
    for (int phase = 0; phase < 32; phase++)
      phase_frame[phase] = -1;

    // 32 steps, one per frame, each read on its own frame
    for (int count = 0; count < 40; count++) begin
      wait_source_frames(1);
      wait_mid_frame();
      if (count % 8 == 0) begin
        u_config.read_register(REG_MEAS_LINES, value);
        if (value != 32'(main_case.src_v_total))
          fail($sformatf("MEAS_LINES %0d, expected %0d", value, main_case.src_v_total));
      end
      u_config.read_register(REG_STATUS, value);
      if (!value[1])
        fail("mode_matched low during the phase search");
      if (value[16])
        break;
    end
    if (!value[16])
      fail("phase search not done after 40 frames");
    // the search frames run at phases 0 to 31 in turn; the phase is 0 from
    // reset, so the frame before the first step is the one for phase 0
    first = -1;
    foreach (frames[index]) begin
      if (first < 0 && index >= 1 && frames[index].phase == 1)
        first = index - 1;
    end
    for (int phase = 0; phase < 32 && first >= 0 && first + phase < frames.size(); phase++) begin
      if (frames[first + phase].phase != phase || frames[first + phase].phase_mixed)
        fail($sformatf("source frame %0d of the search ran at phase %0d, expected %0d", phase, frames[first + phase].phase, phase));
      else
        phase_frame[phase] = first + phase;
    end
    best = -1;
    best_sum = -1;
    for (int phase = 0; phase < 32; phase++) begin
      longint sum;
      if (phase_frame[phase] < 0) begin
        fail($sformatf("no frame captured at phase %0d", phase));
        continue;
      end
      sum = frames[phase_frame[phase]].sum[0] + frames[phase_frame[phase]].sum[1] + frames[phase_frame[phase]].sum[2];
      if (sum > best_sum) begin
        best_sum = sum;
        best = phase;
      end
    end
    note($sformatf("phase search: best phase %0d (sharp %0d), block reports %0d", best, sharp_phase, value[15:11]));
    if (int'(value[15:11]) != best || best != sharp_phase)
      fail($sformatf("best_phase %0d, expected %0d", value[15:11], best));
    wait_cycles(16);
    if (int'(pll_phase) != best)
      fail($sformatf("pll_phase %0d after the search, expected %0d", pll_phase, best));

    // capture starts at a frame end, so at most one step comes before
    // the first captured frame
    foreach (frames[index]) begin
      if (frames[index].written) begin
        if (frames[index].phase > 1)
          fail($sformatf("first captured frame ran at phase %0d; the search stepped before capture started", frames[index].phase));
        break;
      end
    end

    // sharp frames from here on
    u_source.hold_pattern = 1'b0;
    u_source.start_pattern();
    wait_source_frames(1);
    wait_output_frames(2);
    check_counters();
    restart_phase_search();
    finish_run();
  endtask

  // A search that starts again from a manual phase must begin at phase 0.
  // CONTROL is written in the vertical blanking, because with phase_search
  // clear the phase follows PHASE at once.
  localparam int MANUAL_PHASE  = 23;
  localparam int RESTART_STEPS = 3;

  task automatic restart_phase_search();
    bit [31:0] value;
    int        restart;
    u_config.write_register(REG_PHASE, 32'(MANUAL_PHASE));
    wait_source_line(main_case.src_v_start + main_case.src_height + 1);
    restart = frames.size() - 1;
    u_config.write_register(REG_CONTROL, 32'h1);
    wait_cycles(4);
    u_config.read_register(REG_STATUS, value);
    if (int'(pll_phase) != MANUAL_PHASE || int'(value[10:6]) != MANUAL_PHASE || value[16])
      fail($sformatf("pll_phase %0d, STATUS phase %0d and search done %b with phase_search clear, expected PHASE %0d and not done",
                     pll_phase, value[10:6], value[16], MANUAL_PHASE));

    // one step a frame from phase 0, from the frame after the set
    u_config.write_register(REG_CONTROL, 32'h3);
    if (u_source.line_in_frame < main_case.src_v_start + main_case.src_height || frames.size() - 1 != restart)
      fail("phase_search was not set again in the vertical blanking of one source frame");
    note($sformatf("phase_search set again at phase %0d in source frame %0d", MANUAL_PHASE, restart));
    wait_source_frames(RESTART_STEPS);
    wait_source_line(main_case.src_v_start + main_case.src_height + 1);
    for (int step = 1; step <= RESTART_STEPS; step++) begin
      if (frames[restart + step].phase != step - 1)
        fail($sformatf("source frame %0d after phase_search was set again from phase %0d ran at phase %0d, expected %0d",
                       step, MANUAL_PHASE, frames[restart + step].phase, step - 1));
      else if (frames[restart + step].phase_mixed)
        fail($sformatf("the phase changed inside the window of source frame %0d after phase_search was set again", step));
    end
    u_config.read_register(REG_STATUS, value);
    if (int'(value[10:6]) != RESTART_STEPS - 1 || value[16])
      fail($sformatf("STATUS phase %0d and search done %b, expected phase %0d in a search",
                     value[10:6], value[16], RESTART_STEPS - 1));

    // cleared in mid-search, in the same blanking, the phase returns to PHASE
    u_config.write_register(REG_CONTROL, 32'h1);
    wait_cycles(4);
    if (int'(pll_phase) != MANUAL_PHASE)
      fail($sformatf("pll_phase %0d after phase_search was cleared in a search, expected PHASE %0d", pll_phase, MANUAL_PHASE));
  endtask

  // ------------------------------------------------------------------------
  // slot_collision (R3): publication in the cycle of the output frame start
  // ------------------------------------------------------------------------

  task automatic run_slot_collision();
    int     offset;
    int     step;
    int     hits;
    int     held;
    bit     taken;
    longint target;
    longint blanking;
    longint window_end;
    longint close_end;
    load_short_modes();

    // The window ends with the source frame, so the close word follows its
    // last line and the last response can be held over the whole gap to
    // the next window
    main_case.src_v_start = main_case.src_v_total - main_case.src_height;
    start_capture(1'b0);
    watch_divider = 1'b1;
    wait_for_output(8);
    clear_counters();

    // The last write response of a frame is held so that the publication
    // meets the raster's frame start. It is held past the frame's close
    // word, which comes at the frame end, so that the response sets the
    // cycle of the publication. The offset is searched for the cycle at
    // which the reader stops taking the frame, which is the shared cycle.
    blanking = longint'(main_case.src_v_total - main_case.src_height) * line_cycles(main_case);
    offset = 0;
    step   = 4;
    for (int count = 0; count < 24 && hits < 5; count++) begin
      wait_source_line(main_case.src_v_start + main_case.src_height - 1);
      window_end = core_cycle + line_cycles(main_case);
      close_end  = core_cycle + longint'(main_case.src_v_total - main_case.src_v_start - main_case.src_height + 1) *
                   line_cycles(main_case) + 32;
      target = core_cycle + u_video.cycles_to_frame_start() - u_video.PORT_DELAY - 2 + longint'(offset);
      if (target > close_end && target < window_end + blanking) begin
        held = active_frame;
        u_memory.last_response_cycle = target;
        u_memory.hold_last_response  = 1'b1;
        hits++;
        while (!(core_cycle > target + 4 && display_frame >= 0))
          @(posedge core_clk);
        taken = display_frame == held;
        note($sformatf("publication at offset %0d from the estimated frame start: %s", offset, taken ? "taken" : "repeat"));
        offset = taken ? offset + step : offset - step;
        if (step > 1)
          step = step / 2;
        u_memory.hold_last_response = 1'b0;
      end
      wait_source_line(0);
    end
    u_memory.hold_last_response = 1'b0;
    if (hits < 4)
      fail($sformatf("only %0d publications placed at an output frame start", hits));
    wait_output_frames(2);
    check_counters();
    lose_lock_at_publication();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // slot_collision (P4): lock lost between the close word and the publication
  // ------------------------------------------------------------------------

  // The last write response of a frame is held past its close word, so the
  // publication falls two cycles after the cycle that transfers it. pll_lock
  // falls so that capture is first disabled (pll_div shows SAFE_DIVIDER) one
  // cycle before the publication cycle, and then in that cycle itself. The
  // disable one cycle early must abort the frame and keep W. In the
  // publication cycle the publication wins: the frame is counted as
  // published, W moves, and N is dropped at once, so the frame is never
  // shown. The lock loss is placed from the latencies of the loss and of the
  // response that the previous try measured: three cycles from the fall of
  // pll_lock to the disable, and one from the release of the response to
  // its transfer, at first.
  localparam int LOCK_LOSS_TRIES = 4;

  task automatic lose_lock_at_publication();
    int          latency;
    int          response_delay;
    bit          done[2];
    bit [31:0]   status_before;
    bit [31:0]   status_after;
    bit [31:0]   published_before;
    bit [31:0]   aborted_before;
    bit [31:0]   value;
    longint      held_cycle;
    longint      drop_cycle;
    longint      loss_cycle;
    longint      publish_cycle;
    int          offset;
    int          held;
    int          caught[$];
    bit          published;
    source_frame record;
    latency        = 3;
    response_delay = 1;
    watch_divider  = 1'b0;
    clear_counters();
    for (int attempt = 0; attempt < LOCK_LOSS_TRIES && !(done[0] && done[1]); attempt++) begin
      int target;
      target = done[0] ? 0 : -1;

      // A captured frame in its last window line. After a relock, capture
      // starts at the frame start after the enable.
      wait_capture_running(24);
      wait_source_line(main_case.src_v_start + main_case.src_height - 1);
      if (!frames[active_frame].written) begin
        wait_source_frames(1);
        wait_source_line(main_case.src_v_start + main_case.src_height - 1);
      end
      held   = active_frame;
      record = frames[held];
      if (!record.written) begin
        fail($sformatf("source frame %0d, before the lock loss, was not captured", held));
        continue;
      end
      u_config.read_register(REG_STATUS, status_before);
      u_config.read_register(REG_COUNT_PUBLISHED, published_before);
      u_config.read_register(REG_COUNT_ABORTED, aborted_before);

      // the publication cycle is the second after the transfer
      held_cycle = core_cycle + line_cycles(main_case) + 64;
      u_memory.last_response_cycle = held_cycle;
      u_memory.hold_last_response  = 1'b1;
      drop_cycle = held_cycle + response_delay + 2 + target - latency;
      while (core_cycle < drop_cycle)
        @(negedge core_clk);
      u_pll.lose_lock();
      while (int'(pll_div) != safe_divider && core_cycle < drop_cycle + 64)
        @(negedge core_clk);
      loss_cycle = core_cycle;
      disable_cycles.push_back(loss_cycle);
      while (record.whole_cycle < 0 && core_cycle < held_cycle + 64)
        @(negedge core_clk);
      u_memory.hold_last_response = 1'b0;
      if (int'(pll_div) != safe_divider || record.whole_cycle < 0) begin
        fail($sformatf("lock loss: pll_div %0d, last response of source frame %0d %s 64 cycles on",
                       pll_div, held, record.whole_cycle < 0 ? "not taken" : "taken"));
        finish_run();
      end
      latency        = int'(loss_cycle - drop_cycle);
      response_delay = int'(record.whole_cycle - held_cycle);
      publish_cycle  = record.whole_cycle + 2;
      offset         = int'(loss_cycle - publish_cycle);

      // the outcome at the ports and in the registers
      wait_cycles(16);
      u_config.read_register(REG_STATUS, status_after);
      u_config.read_register(REG_COUNT_PUBLISHED, value);
      published = status_after[19:18] != status_before[19:18];
      note($sformatf("lock loss disables capture %0d cycles from the publication cycle of source frame %0d: %s",
                     offset, held, published ? "published" : "aborted"));
      if (offset == -1 || offset == 0)
        done[offset + 1] = 1'b1;
      if (published)
        caught.push_back(held);
      if (published != (offset >= 0))
        fail($sformatf("capture disabled %0d cycles from the publication cycle, but the frame was %s (W %0d, then %0d)",
                       offset, published ? "published" : "aborted", status_before[19:18], status_after[19:18]));
      if (int'(value - published_before) != (offset >= 0 ? 1 : 0))
        fail($sformatf("COUNT_PUBLISHED rose by %0d with capture disabled %0d cycles from the publication cycle",
                       value - published_before, offset));
      u_config.read_register(REG_COUNT_ABORTED, value);
      if (int'(value - aborted_before) != (offset >= 0 ? 0 : 1))
        fail($sformatf("COUNT_ABORTED rose by %0d with capture disabled %0d cycles from the publication cycle",
                       value - aborted_before, offset));
      if (status_after[21:20] != 2'd3)
        fail($sformatf("STATUS is %08x after the lock loss, expected no newest slot", status_after));
      wait_cycles(8);
      if (record.published != (offset >= 0))
        fail($sformatf("the testbench's slot model %s source frame %0d, capture disabled %0d cycles from its publication cycle",
                       record.published ? "published" : "aborted", held, offset));
    end
    if (!(done[0] && done[1]))
      fail($sformatf("lock loss not placed one cycle before and in the publication cycle in %0d tries", LOCK_LOSS_TRIES));

    // A frame published as capture was disabled would be taken at the next
    // output frame start, so two output frames show that it never is
    wait_output_frames(2);
    foreach (caught[index])
      if (frames[caught[index]].displayed)
        fail($sformatf("source frame %0d, published in the cycle that capture was disabled, was shown", caught[index]));
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // errors: FIFO overflow, AXI error responses and an underrun in turn
  // ------------------------------------------------------------------------

  // cycles in which the active lines of the source fill the given number
  // of FIFO words, one word per capture cycle of a window line
  function automatic int fifo_words_cycles(int words);
    real line_share;
    line_share = real'(main_case.src_width) / real'(main_case.src_h_total);
    return int'(real'(words) * 2.0 * real'(pixel_ps) / 1000.0 / core_period_ns / line_share);
  endfunction

  task automatic run_errors();
    int overflowed;
    int failed;
    load_short_modes();
    start_capture(1'b0);
    watch_divider = 1'b1;
    wait_for_output(8);
    clear_counters();

    // writes held back for about 220 of the 256 FIFO words: no overflow
    wait_source_line(main_case.src_v_start + 1);
    u_memory.stall_writes = 1'b1;
    wait_cycles(fifo_words_cycles(LONGEST_STALL_WORDS));
    u_memory.stall_writes = 1'b0;
    wait_source_frames(1);

    // Writes held back until the capture FIFO overflows, while two read
    // beats answer with errors: background on the lines that use them
    wait_source_line(main_case.src_v_start + 1);
    overflowed = active_frame;
    frames[overflowed].abort_expected = 1'b1;
    u_memory.stall_writes = 1'b1;
    u_memory.read_errors_pending = 2;
    u_memory.read_error_burst    = 4;
    u_memory.read_error_line     = 0;
    wait_source_line(main_case.src_v_start + main_case.src_height);
    u_memory.stall_writes = 1'b0;
    expected_overflows = 1;

    // a write error aborts the next frame, while held read data makes
    // late lines whose rest is background
    wait_source_frames(1);
    wait_mid_frame();
    if (frames[overflowed].published)
      fail("the frame with a FIFO overflow was published");
    if (!frames[overflowed + 1].written)
      fail("capture did not resume at the frame after the overflow");
    failed = active_frame;
    u_memory.write_errors_pending = 1;
    wait_output_line(2);
    u_video.late_substitution = 1'b1;
    u_memory.read_delay_pending = 3 * main_case.out_h_total;
    wait_output_frames(1);
    u_video.late_substitution = 1'b0;
    if (underrun_cycles.size() == 0)
      fail("held read data gave no late line");
    wait_source_frames(1);
    wait_mid_frame();
    if (frames[failed].published)
      fail("the frame with a write error was published");
    if (read_error_cycles.size() != 2)
      fail($sformatf("%0d read errors given, expected 2", read_error_cycles.size()));
    wait_output_frames(1);
    check_counters();
    check_error_span();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // irregular: windows that the source lines and frames cut short
  // ------------------------------------------------------------------------

  function automatic int written_frames();
    int count;
    count = 0;
    foreach (frames[index])
      if (frames[index].written)
        count++;
    return count;
  endfunction

  // Every frame started in the window must end with an abort word, so
  // frames are counted as aborted and none is published
  task automatic check_cut_frames(string name, int written_before);
    bit [31:0] value;
    int        written;
    int        aborted;
    written = written_frames() - written_before;
    if (written < 2)
      fail($sformatf("%s: only %0d frames started in the window", name, written));
    if (publish_cycles.size() != 0)
      fail($sformatf("%s: %0d frames published", name, publish_cycles.size()));
    u_config.read_register(REG_COUNT_PUBLISHED, value);
    if (value != 0)
      fail($sformatf("%s: COUNT_PUBLISHED is %0d, expected 0", name, value));
    u_config.read_register(REG_COUNT_ABORTED, value);
    aborted = int'(value);
    if (aborted < written - 1 || aborted > written + 1)
      fail($sformatf("%s: COUNT_ABORTED is %0d after %0d frames started", name, aborted, written));
    u_config.read_register(REG_COUNT_OVERFLOW, value);
    if (value != 0)
      fail($sformatf("%s: COUNT_OVERFLOW is %0d, expected 0", name, value));
    u_config.read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111 || value[5:3] != 3'(main_entry) || value[17] || value[23:20] != 4'hF)
      fail($sformatf("%s: STATUS is %08x, expected running on entry %0d with no frame published", name, value, main_entry));
    note($sformatf("%s: %0d frames started, %0d aborted", name, written, aborted));
  endtask

  task automatic enter_window(int height, int width);
    u_config.write_register(REG_CONTROL, 32'h0);
    wait_cycles(16);
    main_case.src_height = height;
    main_case.src_width  = width;
    write_mode_entry(main_entry, main_case, 1'b1, main_case.src_h_total);
    clear_counters();
    u_config.write_register(REG_CONTROL, 32'h1);
    wait_capture_running(24);
  endtask

  task automatic run_irregular();
    int        height;
    int        width;
    int        written;
    int        overflowed;
    bit [31:0] offset;
    load_short_modes();
    height = main_case.src_height;
    width  = main_case.src_width;

    // The vsync edge comes inside the hsync pulse, so the frame is measured
    // during an active hsync run
    main_case.vsync_delay = main_case.src_h_sync / 4 * 2;

    // window lines past the end of the frame: the vsync edge cuts it
    main_case.src_height = main_case.src_v_total - main_case.src_v_start + 2;
    u_source.mark_abort = 1'b1;
    start_capture(1'b0);
    clear_counters();
    written = written_frames();
    wait_source_frames(8);
    check_cut_frames("window below the frame", written);

    // window pixels past the end of the line: the next hsync edge cuts it
    // inside a window line, where the data of the cut group is not known
    u_source.mark_abort = 1'b0;
    u_source.mark_junk  = 1'b1;
    enter_window(height, (main_case.src_h_total - main_case.src_h_start + 24) & ~7);
    written = written_frames();
    wait_source_frames(8);
    check_cut_frames("window past the line end", written);

    // the regular window again: frames publish and measure as sent
    u_source.mark_junk = 1'b0;
    enter_window(height, width);
    wait_for_output(8);
    clear_counters();
    wait_output_frames(1);
    check_measurements(1'b1);

    // V_OFFSET written after an output frame start applies from the next
    // frame start, so the frame that follows keeps the old offset
    wait_output_line(main_case.out_v_active + 1);
    offset = main_case.v_offset + 32'h6000;
    u_config.write_register(REG_V_OFFSET, offset);
    wait_output_frames(1);
    model_v_offset = int'(offset);
    foreach (frames[index])
      frames[index].model.delete();
    wait_output_frames(2);
    check_counters();

    // An overflow one window line later than in the errors run, so the
    // FIFO pointers meet in the other half of the pointer range
    clear_counters();
    wait_source_line(main_case.src_v_start + 2);
    overflowed = active_frame;
    frames[overflowed].abort_expected = 1'b1;
    u_memory.stall_writes = 1'b1;
    wait_source_line(main_case.src_v_start + main_case.src_height);
    u_memory.stall_writes = 1'b0;
    expected_overflows = 1;
    wait_source_frames(1);
    wait_mid_frame();
    if (frames[overflowed].published)
      fail("the frame with a FIFO overflow was published");
    if (!frames[overflowed + 1].written)
      fail("capture did not resume at the frame after the overflow");
    wait_output_frames(2);
    check_counters();
    check_single_pixel_lines();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // config: reset values, access rules, back-pressure, coefficient loads
  // ------------------------------------------------------------------------

  // The scaler reference against the expected frames of each case, for
  // frame 0 of the pattern
  task automatic check_model(string name);
    test_case    source;
    source_frame record;
    int          mismatches;
    source = new();
    source.load(name);
    cases[0] = source;
    model_h_active = source.out_h_active;
    model_v_active = source.out_v_active;
    model_h_offset = source.h_offset;
    model_v_offset = source.v_offset;
    model_htaps    = source.htaps;
    model_vcoef    = source.vcoef;
    model_hcoef    = source.hcoef;
    record = new();
    record.case_index = 0;
    record.frame      = 0;
    build_model(record);
    mismatches = 0;
    for (int y = 0; y < source.out_v_active; y++) begin
      for (int x = 0; x < source.out_h_active; x++) begin
        if (record.model[y * source.out_h_active + x] != source.expected_pixel(0, y, x)) begin
          if (mismatches == 0)
            fail($sformatf("scaler reference gives %06x at (%0d, %0d) of case %s, expected.hex %06x",
                           record.model[y * source.out_h_active + x], x, y, name, source.expected_pixel(0, y, x)));
          mismatches++;
        end
      end
    end
    if ((longint'(source.src_width) << 16) / longint'(source.out_h_active) != longint'(source.hstep) ||
        (longint'(source.src_height) << 16) / longint'(source.out_v_active) != longint'(source.vstep))
      fail($sformatf("case %s lists other steps than the testbench derives", name));
    note($sformatf("scaler reference on case %s: %0d of %0d pixels differ", name, mismatches, source.out_h_active * source.out_v_active));
  endtask

  task automatic run_config();
    test_case  tall;
    bit [31:0] value;
    bit [31:0] pattern;
    bit [7:0]  holes[14] = '{8'h0B, 8'h0F, 8'h19, 8'h1F, 8'h2B, 8'h2F, 8'h3B, 8'h3F, 8'h45, 8'h4E, 8'h7D, 8'h80, 8'hC3, 8'hFF};
    bit [7:0]  read_only[5] = '{REG_ID, REG_STATUS, REG_MEAS_LINES, REG_MEAS_SUM_RED, REG_VSTEP};
    check_model("workload");
    check_model("small");
    check_model("identity");
    check_model("offsets");
    load_cases("offsets", "");
    u_config.response_ready_percent = 30;

    // no source: every register holds its reset value
    wait_cycles(32);
    #(0.3 * core_period_ns);
    reset_done = 1'b1;
    core_rst_n = 1'b0;
    cap_rst_n  = 1'b0;
    wait_cycles(10);
    cap_rst_n  = 1'b1;
    u_config.request_gap_percent = 0;
    u_config.queue_read(REG_ID);
    wait_cycles(2);
    #(0.2 * core_period_ns);
    core_rst_n = 1'b1;
    arm_assertions();
    u_config.wait_idle();
    value = u_config.read_data;
    u_config.request_gap_percent = 20;
    if (value != 32'h4652_4301)
      fail($sformatf("ID reads %08x", value));
    check_reset_values(8'h00, 8'hFF);
    if (pll_div != 12'h2A0 || pll_phase != 5'd0)
      fail($sformatf("pll_div %0d and pll_phase %0d after reset", pll_div, pll_phase));

    // read and write fields
    for (int address = 0; address < 256; address++) begin
      register_t info;
      info = register_info(8'(address));
      if (!info.exists || !info.readable || !info.writable || info.counter)
        continue;
      // a pattern and its complement reach every bit both ways
      pattern = $urandom();
      for (int turn = 0; turn < 2; turn++) begin
        u_config.write_register(8'(address), pattern);
        u_config.read_register(8'(address), value);
        if (value != (pattern & info.mask))
          fail($sformatf("register 0x%02x reads %08x after writing %08x, expected %08x", address, value, pattern, pattern & info.mask));
        pattern = ~pattern;
      end
      if (address == REG_CONTROL)
        u_config.write_register(8'(address), 32'h0);
    end

    // PLL port follows SAFE_DIVIDER and PHASE while capture is off
    u_config.write_register(REG_CONTROL, 32'h0);
    u_config.write_register(REG_SAFE_DIVIDER, 32'h345);
    u_config.write_register(REG_PHASE, 32'h15);
    wait_cycles(8);
    if (pll_div != 12'h345 || pll_phase != 5'h15)
      fail($sformatf("pll_div %03x and pll_phase %02x, expected SAFE_DIVIDER 345 and PHASE 15", pll_div, pll_phase));

    // errors: holes, writes to read-only registers, read of the write-only one
    foreach (holes[index]) begin
      u_config.write_register(holes[index], $urandom(), 1'b1);
      u_config.read_register(holes[index], value, 1'b1);
    end
    foreach (read_only[index]) begin
      bit [31:0] previous;
      u_config.read_register(read_only[index], previous);
      u_config.write_register(read_only[index], ~previous, 1'b1);
      u_config.read_register(read_only[index], value);
      if (value != previous)
        fail($sformatf("read-only register 0x%02x changed by a write", read_only[index]));
    end
    u_config.read_register(REG_COEF_DATA_HIGH, value, 1'b1);
    for (int address = 8'h30; address <= 8'h37; address++)
      u_config.write_register(8'(address), $urandom());

    // coefficient words wait for blanking
    program_raster(main_case);
    u_video.start();
    while (!raster_locked)
      @(posedge core_clk);
    u_config.response_ready_percent = 75;
    load_coefficients(main_case);

    // a raster of more than 1024 lines, with the shortest lines allowed, one
    // active pixel and 64 of blanking, to keep it quick
    tall = new main_case;
    tall.out_h_total      = 65;
    tall.out_h_active     = 1;
    tall.out_h_sync_start = 5;
    tall.out_h_sync_end   = 13;
    tall.out_v_total      = 1040;
    tall.out_v_active     = 1024;
    tall.out_v_sync_start = 1028;
    tall.out_v_sync_end   = 1032;
    u_video.stop();
    program_raster(tall);
    u_video.start();
    while (!raster_locked)
      @(posedge core_clk);
    wait_output_frames(1);
    while (raster_v < tall.out_v_sync_end + 2)
      @(posedge core_clk);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // PLL port and capture as seen at the ports
  // ------------------------------------------------------------------------

  // every value of pll_div since the last core reset, with pll_lock as the
  // PLL model left it once the value had reached it
  int     divider_values[$];
  bit     divider_locks[$];
  int     lock_rise_frame = -1;
  int     lock_falls      = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      divider_values.delete();
      divider_locks.delete();
    end else if (reset_done && (divider_values.size() == 0 || int'(pll_div) != divider_values[$])) begin
      divider_values.push_back(int'(pll_div));
      divider_locks.push_back(pll_lock);
    end
  end

  always @(posedge pll_lock)
    lock_rise_frame = frames.size() - 1;

  always @(negedge pll_lock)
    lock_falls++;

  function automatic string divider_text(int first);
    string text;
    text = "";
    for (int index = first; index < divider_values.size(); index++)
      text = {text, $sformatf(" %0d", divider_values[index])};
    return text;
  endfunction

  function automatic bit dividers_are(int first, int expected[$]);
    if (divider_values.size() - first != expected.size())
      return 1'b0;
    foreach (expected[index])
      if (divider_values[first + index] != expected[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_written(int from);
    for (int index = from; index < frames.size(); index++)
      if (frames[index].written)
        return index;
    return -1;
  endfunction

  function automatic longint frame_cycles(test_case source);
    return longint'(source.src_v_total) * line_cycles(source);
  endfunction

  // Core reset alone, with cap_rst_n high from time zero, so the capture
  // domain runs from whatever state the simulator gives it
  task automatic reset_core_alone();
    wait_cycles(32);
    #(0.3 * core_period_ns);
    reset_done = 1'b1;
    core_rst_n = 1'b0;
    u_video.stop();
    wait_cycles(12);
    #(2.1);
    core_rst_n = 1'b1;
    arm_assertions();
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------------------
  // Modes at their own line rates
  // ------------------------------------------------------------------------

  // Pixels per line, sync width and window of a real mode at its own pixel
  // period, with one sync line and two window lines in a frame
  function automatic test_case scaled_mode(test_case base, string name, longint mode_pixel_ps,
                                           int h_total, int h_sync, int h_start, int width,
                                           int v_total, bit hsync_high, bit vsync_high);
    test_case mode;
    mode = new base;
    mode.name           = name;
    mode.pixel_ps       = mode_pixel_ps;
    mode.src_h_total    = h_total;
    mode.src_h_sync     = h_sync;
    mode.src_h_start    = h_start;
    mode.src_width      = width;
    mode.src_v_total    = v_total;
    mode.src_v_sync     = 1;
    mode.src_v_start    = 1;
    mode.src_height     = 2;
    mode.src_hsync_high = hsync_high;
    mode.src_vsync_high = vsync_high;
    mode.has_expected   = 1'b0;
    return mode;
  endfunction

  // two output lines, so an output frame is short against a source frame
  function automatic void narrow_raster(test_case mode, int h_active);
    mode.out_h_total      = h_active + 64;
    mode.out_h_active     = h_active;
    mode.out_h_sync_start = h_active + 8;
    mode.out_h_sync_end   = h_active + 32;
    mode.out_v_total      = 10;
    mode.out_v_active     = 2;
    mode.out_v_sync_start = 3;
    mode.out_v_sync_end   = 6;
    mode.v_offset         = 32'h8000;
  endfunction

  task automatic start_scaled(test_case old_mode, test_case new_mode, bit capture_reset);
    cases[0]     = old_mode;
    cases[1]     = new_mode;
    main_case    = old_mode;
    use_model    = 1'b1;
    pixel_ps     = old_mode.pixel_ps;
    safe_divider = (new_mode.src_h_total * 7 / 8) & ~1;
    u_source.start(0, pixel_ps, source_lead(old_mode));
    if (capture_reset)
      reset_block();
    else
      reset_core_alone();
    configure(1'b0);
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
  endtask

  task automatic wait_new_mode_shown(int index, int limit_frames);
    for (int count = 0; count < limit_frames; count++) begin
      wait_output_frames(1);
      if (displayed_frames.size() > 0 && displayed_frames[$] >= 0 &&
          frames[displayed_frames[$]].case_index == index && !frames[displayed_frames[$]].junk_allowed)
        return;
    end
    fail($sformatf("no frame of mode %s shown in %0d output frames", cases[index].name, limit_frames));
    finish_run();
  endtask

  task automatic check_steps(test_case source);
    bit [31:0] value;
    u_config.read_register(REG_HSTEP, value);
    if (value != 32'((longint'(source.src_width) << 16) / longint'(main_case.out_h_active)))
      fail($sformatf("HSTEP is 0x%05x for mode %s", value, source.name));
    u_config.read_register(REG_VSTEP, value);
    if (value != 32'((longint'(source.src_height) << 16) / longint'(main_case.out_v_active)))
      fail($sformatf("VSTEP is 0x%05x for mode %s", value, source.name));
  endtask

  task automatic check_entry(int entry, string name);
    bit [31:0] value;
    u_config.read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111 || int'(value[5:3]) != entry)
      fail($sformatf("%s: STATUS is %08x, expected locked, matched and running on entry %0d", name, value, entry));
  endtask

  // ------------------------------------------------------------------------
  // same_rate: a mode change at one line rate, as a server entering its BIOS
  // ------------------------------------------------------------------------

  // The loss comes from the frame that the block closed last with the old
  // entry's polarities. Its registers must show the same frame as the
  // testbench's count, which the publication check relies on.
  task automatic check_loss_measurement(test_case old_entry);
    measured_frame_t measured;
    bit [31:0]       value;
    measured = u_source.last_measured(old_entry.src_hsync_high, old_entry.src_vsync_high);
    u_config.read_register(REG_MEAS_LINES, value);
    if (int'(value) != measured.lines)
      fail($sformatf("MEAS_LINES is %0d after the loss, the testbench counted %0d lines", value, measured.lines));
    u_config.read_register(REG_MEAS_POLARITY, value);
    if (value != {30'd0, measured.vsync_high, measured.hsync_high})
      fail($sformatf("MEAS_POLARITY is %0d after the loss, the testbench measured hsync active %s and vsync active %s",
                     value, level_text(measured.hsync_high), level_text(measured.vsync_high)));
    note($sformatf("loss at a frame of %0d lines, hsync active %s, vsync active %s, against %0d lines of %s",
                   measured.lines, level_text(measured.hsync_high), level_text(measured.vsync_high),
                   old_entry.src_v_total, old_entry.name));
  endtask

  // The source changes at its frame end, so hsync keeps its period and only
  // the frame measurement shows the change. The frames sent before that
  // measurement can be captured whole with the old entry's settings, and
  // only their close words keep them from being published.
  task automatic change_at_same_rate(int index, int entry);
    test_case mode;
    test_case old_entry;
    longint   change_cycle;
    longint   deadline;
    int       first_value;
    int       shown_from;
    mode = cases[index];
    old_entry = cases[entry_case];
    u_source.switch_at_frame_end(index, mode.pixel_ps);
    change_cycle = core_cycle;
    first_value  = divider_values.size();
    note($sformatf("source changes to %s", mode.name));

    // loss at the first frame measurement of the new mode
    deadline = change_cycle + frame_cycles(mode) + 3 * line_cycles(mode);
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d one frame of %s after the change, expected the safe divider %0d",
                     pll_div, mode.name, safe_divider));
      finish_run();
    end
    note($sformatf("safe divider written %0d cycles after the change", core_cycle - change_cycle));
    disable_cycles.push_back(core_cycle);
    check_loss_measurement(old_entry);
    shown_from = displayed_frames.size() + 1;

    // the new entry matches and its divider is written once
    deadline = core_cycle + 5 * frame_cycles(mode);
    while (!(pll_lock && int'(pll_div) == mode.src_h_total)) begin
      @(posedge core_clk);
      if (core_cycle > deadline) begin
        fail($sformatf("no lock at divider %0d of %s", mode.src_h_total, mode.name));
        finish_run();
      end
    end
    wait_capture_running(8);
    check_entry(entry, mode.name);
    check_steps(mode);
    wait_new_mode_shown(index, 40);
    wait_output_frames(1);
    if (!dividers_are(first_value, '{safe_divider, mode.src_h_total}))
      fail($sformatf("pll_div took the values%s after the change, expected %0d %0d",
                     divider_text(first_value), safe_divider, mode.src_h_total));

    // from the output frame after the loss, background or the new mode
    for (int frame = shown_from; frame < displayed_frames.size(); frame++) begin
      if (displayed_frames[frame] >= 0 && (frames[displayed_frames[frame]].case_index != index ||
                                           frames[displayed_frames[frame]].junk_allowed))
        fail($sformatf("output frame %0d after the loss shows source frame %0d, not a frame of %s",
                       frame, displayed_frames[frame], mode.name));
    end
  endtask

  // 640x480 at 60 Hz (hsync and vsync active low) and 720x400 at 70 Hz
  // (vsync active high), scaled to 4 and 3 lines per frame. Their pixel
  // periods are 9 and 8 times 2206 ps, half the real ones, so both lines
  // take 15.8832 us. The two modes keep one line rate, which is all that
  // the case needs, in half the simulated time, and their source frames
  // stay longer than the output frame.
  //
  // Frame starts follow the old entry's vsync polarity, so the block's last
  // frame before the change also spans the new mode's first vsync pulse and
  // is one line longer than the entry in both directions. With the text
  // mode's vsync active low the frame edges stay where the source puts
  // them, and the first frame of the new mode is captured with the old
  // window. Every publication is held to its own measurement (design
  // review R12).
  task automatic run_same_rate();
    test_case old_mode;
    test_case new_mode;
    test_case text_low;
    load_cases("offsets", "");
    old_mode = scaled_mode(main_case, "vga_640x480", 19854, 800, 96, 144, 640, 4, 1'b0, 1'b0);
    new_mode = scaled_mode(main_case, "text_720x400", 17648, 900, 108, 162, 720, 3, 1'b0, 1'b1);
    narrow_raster(old_mode, 384);
    narrow_raster(new_mode, 384);
    start_scaled(old_mode, new_mode, 1'b1);
    clear_counters();
    change_at_same_rate(1, second_entry);
    change_at_same_rate(0, main_entry);

    // same frame edges: the new mode's first frame fits the old window
    // when it is taller
    text_low = scaled_mode(old_mode, "text_720x400_vsync_low", 17648, 900, 108, 162, 720, 3, 1'b0, 1'b0);
    narrow_raster(text_low, 384);
    cases[1] = text_low;
    write_mode_entry(second_entry, text_low, 1'b1, text_low.src_h_total);
    change_at_same_rate(1, second_entry);
    change_at_same_rate(0, main_entry);
    check_counters();
    run_width_pair(old_mode);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Modes that only the hsync width tells apart (design review P3)
  // ------------------------------------------------------------------------

  // The pair, its table values and the model's verdicts come from the
  // reference model. Keys of the core period in use end in 750 or 722.
  string width_keys[string];

  task automatic load_width_keys();
    int    fd;
    string line;
    string key;
    string value;
    fd = $fopen({case_directory, "/mode_width/modes.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/mode_width/modes.txt", case_directory));
      finish_run();
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s", key, value) == 2)
        width_keys[key] = value;
    end
    $fclose(fd);
  endtask

  function automatic int width_key(string key);
    if (!width_keys.exists(key)) begin
      fail($sformatf("mode_width/modes.txt has no key %s", key));
      return 0;
    end
    return width_keys[key].atoi();
  endfunction

  function automatic string core_suffix();
    return core_period_ns < 7.4 ? "722" : "750";
  endfunction

  function automatic test_case width_mode(test_case base, string role);
    test_case mode;
    mode = scaled_mode(base, width_keys[{role, "_name"}], longint'(width_key({role, "_pixel_ps"})),
                       width_key({role, "_h_total"}), width_key({role, "_h_sync"}), width_key({role, "_h_start"}),
                       width_key({role, "_width"}), width_key("v_total"), width_key("hsync_high") != 0,
                       width_key("vsync_high") != 0);
    narrow_raster(mode, 384);
    return mode;
  endfunction

  // the whole entry, then MODE_HPERIOD with the model's period and width
  task automatic write_width_entry(test_case mode, string role, bit width_set);
    int entry;
    int period;
    int width;
    entry  = width_key({role, "_entry"});
    period = width_key({role, "_hperiod_", core_suffix()});
    width  = width_set ? width_key({role, "_hwidth_", core_suffix()}) : 0;
    if (period != hsync_period_cycles(mode))
      fail($sformatf("the model gives %s an hsync period of %0d cycles, the testbench %0d",
                     mode.name, period, hsync_period_cycles(mode)));
    write_mode_entry(entry, mode, 1'b1, mode.src_h_total);
    u_config.write_register(REG_MODE + 8'(8 * entry) + 8'd1, {4'd0, 12'(width), 16'(period)});
    mode.table_width     = width;
    mode.table_tolerance = width_set ? (period >> 7) + 2 : 0;
    if (width_set && mode.table_tolerance != width_key({role, "_tolerance_", core_suffix()}))
      fail($sformatf("the model gives %s a width tolerance of %0d cycles, the testbench %0d",
                     mode.name, width_key({role, "_tolerance_", core_suffix()}), mode.table_tolerance));
  endtask

  // COUNT_PUBLISHED is read back to back until it has risen count times.
  // A read returns the count of the cycle after its header, so each rise
  // places a publication between two headers, which must overlap the
  // window of a publication of the frame buffer model. That shows at the
  // port whether a close word waited for an hsync width or was taken at
  // once.
  localparam int COUNT_MARGIN = 4;

  task automatic poll_publications(int count, longint limit, string name);
    bit [31:0] value;
    bit [31:0] last;
    longint    low;
    longint    high;
    longint    deadline;
    int        matched;
    int        window;
    int        seen;
    deadline = core_cycle + limit;
    matched  = publish_cycles.size() - 1;
    seen     = 0;
    u_config.read_register(REG_COUNT_PUBLISHED, last);
    low = u_config.header_cycle;
    while (seen < count && core_cycle < deadline) begin
      u_config.read_register(REG_COUNT_PUBLISHED, value);
      high = u_config.header_cycle;
      if (value != last) begin
        wait_cycles(COUNT_MARGIN);
        window = -1;
        for (int index = matched + 1; index < publish_cycles.size() && window < 0; index++)
          if (publish_early_cycles[index] <= high + COUNT_MARGIN && publish_cycles[index] >= low - COUNT_MARGIN)
            window = index;
        if (window < 0)
          fail($sformatf("%s: COUNT_PUBLISHED rose from %0d to %0d between cycles %0d and %0d, where the frame buffer model publishes no frame%s",
                         name, last, value, low, high,
                         publish_cycles.size() > matched + 1
                           ? $sformatf(" (next window %0d to %0d)", publish_early_cycles[matched + 1], publish_cycles[matched + 1])
                           : ""));
        else
          matched = window;
        seen += int'(value - last);
        last = value;
      end
      low = high;
    end
    if (seen < count)
      fail($sformatf("%s: COUNT_PUBLISHED rose %0d times in %0d cycles, expected %0d", name, seen, limit, count));
  endtask

  // The new entry matches and its divider follows the safe one. From the
  // output frame after the loss only background or frames of the new mode
  // are shown, and with wait_shown set one of them is.
  task automatic recover_on_entry(int index, int entry, int first_value, int shown_from, string name, bit wait_shown);
    test_case mode;
    longint   deadline;
    mode = cases[index];
    deadline = core_cycle + 5 * frame_cycles(mode);
    while (!(pll_lock && int'(pll_div) == mode.src_h_total)) begin
      @(posedge core_clk);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: no lock at divider %0d of %s", name, mode.src_h_total, mode.name));
        finish_run();
      end
    end
    wait_capture_running(8);
    check_entry(entry, name);
    check_steps(mode);
    if (wait_shown)
      wait_new_mode_shown(index, 24);
    if (!dividers_are(first_value, '{safe_divider, mode.src_h_total}))
      fail($sformatf("%s: pll_div took the values%s, expected %0d %0d",
                     name, divider_text(first_value), safe_divider, mode.src_h_total));
    for (int frame = shown_from; frame < displayed_frames.size(); frame++) begin
      if (displayed_frames[frame] >= 0 && (frames[displayed_frames[frame]].case_index != index ||
                                           frames[displayed_frames[frame]].junk_allowed))
        fail($sformatf("%s: output frame %0d shows source frame %0d, not a frame of %s",
                       name, frame, displayed_frames[frame], mode.name));
    end
  endtask

  // a frame in progress that capture writes, so that a change tears it
  task automatic wait_captured_frame();
    while (u_source.record_index < 0 || !frames[u_source.record_index].written)
      @(posedge core_clk);
  endtask

  function automatic bit frame_shown(int index);
    foreach (displayed_frames[frame])
      if (displayed_frames[frame] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // The source changes at a pixel of a line of a frame that capture writes.
  // The loss must come loss cycles after the change, within the old
  // entry's tolerance and 24 cycles for the compare, and the torn frame
  // must be neither published nor shown.
  task automatic tear_frame(int index, int entry, int line, int pixel, int loss, int tolerance, string name);
    test_case mode;
    longint   change_cycle;
    longint   early;
    longint   late;
    int       first_value;
    int       shown_from;
    int       torn;
    mode = cases[index];
    first_value = divider_values.size();
    wait_captured_frame();
    u_source.switch_at_line(index, mode.pixel_ps, line, pixel);
    change_cycle = core_cycle;
    torn         = u_source.record_index;
    note($sformatf("source changes to %s at pixel %0d of line %0d, in source frame %0d", mode.name, pixel, line, torn));

    early = change_cycle + loss - tolerance;
    late  = change_cycle + loss + tolerance + 24;
    while (int'(pll_div) != safe_divider && core_cycle < late)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("%s: pll_div is %0d %0d cycles after the change, expected the safe divider %0d at the end of the first hsync pulse of the new mode",
                     name, pll_div, core_cycle - change_cycle, safe_divider));
      finish_run();
    end
    if (core_cycle < early)
      fail($sformatf("%s: loss %0d cycles after the change, before the first hsync pulse of the new mode ended",
                     name, core_cycle - change_cycle));
    note($sformatf("%s: safe divider written %0d cycles after the change", name, core_cycle - change_cycle));
    disable_cycles.push_back(core_cycle);
    shown_from = displayed_frames.size() + 1;

    recover_on_entry(index, entry, first_value, shown_from, name, 1'b1);
    if (frames[torn].published || frames[torn].publish_seen)
      fail($sformatf("%s: source frame %0d, which holds pixels of both modes, was published", name, torn));
    if (frame_shown(torn))
      fail($sformatf("%s: source frame %0d, which holds pixels of both modes, was shown", name, torn));
  endtask

  // With a width in both entries the first pulse of the new mode that ends
  // while capture runs is a loss, so the frame in progress is aborted
  task automatic change_width(int index, string role, string old_role, int line, string place);
    string suffix;
    suffix = core_suffix();
    if (width_key({"loss_", old_role, "_", role, "_set_", suffix}) != 1)
      fail($sformatf("%s in %s: the model finds no loss, so the case tests nothing", cases[index].name, place));
    tear_frame(index, width_key({"match_", role, "_set_", suffix}), line, 0,
               width_key({role, "_hwidth_", suffix}), width_key({old_role, "_tolerance_", suffix}),
               $sformatf("%s in %s", cases[index].name, place));
  endtask

  // Design review W2: the entry in use ends its window at the frame's last
  // line, and the source changes inside that line. The first pulse of the
  // new mode starts at the vsync edge that writes the frame's close word,
  // so only a close word that waits for that pulse's width keeps the torn
  // frame from being published.
  task automatic change_in_last_line(int index, string role, string old_role);
    test_case entry_mode;
    string    suffix;
    string    name;
    int       line;
    int       pixel;
    suffix     = core_suffix();
    entry_mode = cases[entry_case];
    line       = width_key("late_line");
    pixel      = width_key("late_pixel");
    name       = $sformatf("%s from pixel %0d of the last line", cases[index].name, pixel);
    if (width_key({"late_published_", old_role, "_", role, "_set_", suffix}) != 0)
      fail($sformatf("%s: the model publishes the torn frame, so the case tests nothing", name));
    if (entry_mode.table_width == 0 || line != entry_mode.src_v_total - 1 ||
        entry_mode.src_v_start + entry_mode.src_height != entry_mode.src_v_total)
      fail($sformatf("%s: the entry of %s in use has no width or a window that ends before line %0d",
                     name, entry_mode.name, line));
    poll_publications(1, 2 * frame_cycles(entry_mode), {entry_mode.name, " before the change"});
    tear_frame(index, width_key({"match_", role, "_set_", suffix}), line, pixel,
               width_key({"late_loss_", old_role, "_", role, "_", suffix}),
               width_key({old_role, "_tolerance_", suffix}), name);
  endtask

  // 640x480 at 60 Hz and 720x480 at 59.94 Hz at one line time, equal line
  // counts and polarities. With both widths unset the first entry takes
  // both modes, as in release 1.2: the torn frame is published and the
  // other mode is captured at the first entry's divider and window. With
  // both widths set each change is a loss: inside the active lines, in the
  // last line of a window that ends there, and in the vertical blanking,
  // where the frame that the next vsync edge would close is aborted
  // although its active lines are whole. The pair's frames are shorter
  // than an output frame, so some published frames are skipped.
  task automatic run_width_pair(test_case base);
    test_case  first;
    test_case  second;
    test_case  late;
    string     suffix;
    int        first_value;
    int        shown_from;
    int        torn;
    int        wrong;
    longint    deadline;
    load_width_keys();
    suffix = core_suffix();
    first  = width_mode(base, "first");
    second = width_mode(base, "second");
    cases[1] = first;
    write_width_entry(first, "first", 1'b0);
    write_width_entry(second, "second", 1'b0);

    // a third of the line time at the same divider: a loss at the first
    // short period, then the first mode's entry
    first_value = divider_values.size();
    u_source.start(1, first.pixel_ps);
    note($sformatf("source changes to %s with both widths unset", first.name));
    deadline = core_cycle + 2 * line_cycles(first) + 64;
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d two lines after the change to %s, expected the safe divider %0d",
                     pll_div, first.name, safe_divider));
      finish_run();
    end
    disable_cycles.push_back(core_cycle);
    shown_from = displayed_frames.size() + 1;
    recover_on_entry(1, width_key({"match_first_unset_", suffix}), first_value, shown_from, first.name, 1'b0);
    cases[0] = second;

    // widths unset: no loss, the torn frame is published
    if (width_key({"loss_first_second_unset_", suffix}) != 0 ||
        width_key({"match_second_unset_", suffix}) != width_key("first_entry"))
      fail("the model does not give release 1.2 behaviour with the widths unset");
    junk_publication_allowed = 1'b1;
    first_value = divider_values.size();
    wait_captured_frame();
    u_source.switch_at_line(0, second.pixel_ps, 2);
    torn = u_source.record_index;
    note($sformatf("source changes to %s at line 2 with both widths unset, in source frame %0d", second.name, torn));
    deadline = core_cycle + 3 * frame_cycles(second);
    poll_publications(1, 2 * frame_cycles(second), {second.name, " with both widths unset"});
    while (!frames[torn].publish_seen && core_cycle < deadline)
      @(posedge core_clk);
    if (!frames[torn].publish_seen)
      fail($sformatf("source frame %0d, torn with both widths unset, was not published", torn));

    // the other mode stays on the first entry
    wrong = torn + 1;
    while (!(frames.size() > wrong && frames[wrong].publish_seen) && core_cycle < deadline)
      @(posedge core_clk);
    if (frames.size() <= wrong || !(frames[wrong].case_index == 0 && frames[wrong].written &&
                                    frames[wrong].publish_seen && frames[wrong].entry_name == first.name))
      fail($sformatf("source frame %0d of %s was not captured and published on the entry of %s", wrong, second.name, first.name));
    check_entry(width_key({"match_second_unset_", suffix}), {second.name, " with both widths unset"});
    if (divider_values.size() != first_value)
      fail($sformatf("pll_div took the values%s with both widths unset, expected no change", divider_text(first_value)));
    note($sformatf("widths unset: source frame %0d published, %s captured on entry %0d in frame %0d",
                   torn, second.name, width_key("first_entry"), wrong));

    // Widths set. A write to the entry in use need not act before the next
    // match, so a capture disable makes the controller match again.
    write_width_entry(first, "first", 1'b1);
    write_width_entry(second, "second", 1'b1);
    first_value = divider_values.size();
    shown_from  = displayed_frames.size() + 1;
    u_config.write_register(REG_CONTROL, 32'h0);
    disable_cycles.push_back(u_config.response_cycle);
    u_config.write_register(REG_CONTROL, 32'h1);
    wait_cycles(64);
    junk_publication_allowed = 1'b0;
    recover_on_entry(0, width_key({"match_second_set_", suffix}), first_value, shown_from,
                     {second.name, " after the widths were set"}, 1'b0);

    // The first mode's entry moves its window to the last two lines. Entry
    // 6 is in use, so the write acts at the first mode's next match.
    late = width_mode(base, "first");
    late.name        = {first.name, "_late"};
    late.src_v_start = width_key("late_v_start");
    cases[1] = late;
    write_width_entry(late, "first", 1'b1);

    change_width(1, "first", "second", 2, "the active lines");
    change_in_last_line(0, "second", "first");
    change_width(1, "first", "second", 3, "the vertical blanking");
    check_counters();
    short_pulse_after_capture_reset(late);
    stop_syncs(late, 1'b1, 1'b1);
  endtask

  // A capture reset in line 1, then a pulse of half the width in line 3.
  // The edge of line 2 is skipped and the edge of line 3 only starts the
  // period count, so no width runs from it and the short pulse is no loss.
  // The line 4 pulse is the first width compared.
  task automatic short_pulse_after_capture_reset(test_case mode);
    string     name;
    int        first_value;
    bit [31:0] value;
    name = {mode.name, " with a short hsync pulse after a capture reset"};
    first_value = divider_values.size();
    wait_source_line(1);
    while (u_source.pixel_in_line < mode.src_h_total / 2)
      @(posedge core_clk);
    u_source.odd_pulse_pixels = mode.src_h_sync / 2;
    u_source.odd_pulse_line   = 3;
    cap_rst_n = 1'b0;
    @(posedge cap_clk);
    @(posedge cap_clk);
    #(3.3);
    cap_rst_n = 1'b1;
    wait_source_line(4);
    wait_source_line(0);
    if (divider_values.size() != first_value || int'(pll_div) != mode.src_h_total)
      fail($sformatf("%s: pll_div took the values%s, expected no loss", name, divider_text(first_value)));
    u_config.read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111)
      fail($sformatf("%s: STATUS is %08x, expected locked, matched and running", name, value));
    note($sformatf("%s: no loss", name));
  endtask

  // ------------------------------------------------------------------------
  // pll_relock: a late lock detector, and a divider that needs no relock
  // ------------------------------------------------------------------------

  task automatic run_pll_relock();
    longint frame_ps;
    int     first;
    int     enable_frame;
    int     values;
    int     falls;
    load_short_modes();
    frame_ps = longint'(main_case.src_h_total) * longint'(main_case.src_v_total) * pixel_ps;

    // The loop locks at any divider. After a change its detector holds
    // pll_lock high for a third of a frame, and the loop relocks a sixth
    // of a frame after the drop.
    u_pll.lock_any_divider  = 1'b1;
    u_pll.detector_delay_ps = frame_ps / 3;
    u_pll.lock_delay_ps     = frame_ps / 6;
    u_source.start(0, pixel_ps, 64'd20_000_000);
    reset_block();
    configure(1'b0);

    // The entry's divider is written while the stale lock is still high.
    // The drop that follows restarts the wait for a locked frame.
    wait_capture_running(12);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
    wait_published(8);
    first = first_written(0);
    note($sformatf("late detector: lock rose in source frame %0d, capture took frame %0d", lock_rise_frame, first));
    if (first < lock_rise_frame + 3)
      fail($sformatf("capture took source frame %0d, but pll_lock rose last in frame %0d; a whole locked frame must pass first",
                     first, lock_rise_frame));
    wait_source_frames(3);
    if (!dividers_are(0, '{672, safe_divider, main_case.src_h_total}))
      fail($sformatf("pll_div took the values%s after reset, expected 672 %0d %0d",
                     divider_text(0), safe_divider, main_case.src_h_total));
    else if (!divider_locks[2])
      fail("pll_lock was low when the entry's divider was written, so the late detector was not exercised");
    check_entry(main_entry, "late detector");
    wait_for_output(8);

    // An entry divider equal to SAFE_DIVIDER: pll_div keeps its value and
    // pll_lock never falls, and capture starts after one locked frame
    u_config.write_register(REG_CONTROL, 32'h0);
    disable_cycles.push_back(u_config.response_cycle);
    u_config.write_register(REG_SAFE_DIVIDER, 32'(main_case.src_h_total));
    wait_source_frames(2);
    if (!pll_lock || int'(pll_div) != main_case.src_h_total)
      fail($sformatf("pll_div %0d, lock %b with capture disabled, expected the new SAFE_DIVIDER %0d and lock",
                     pll_div, pll_lock, main_case.src_h_total));
    values = divider_values.size();
    falls  = lock_falls;
    wait_mid_frame();
    u_config.write_register(REG_CONTROL, 32'h1);
    enable_frame = frames.size() - 1;
    wait_published(8);
    first = first_written(enable_frame);
    note($sformatf("divider kept: enabled in source frame %0d, capture took frame %0d", enable_frame, first));
    if (first < enable_frame + 3)
      fail($sformatf("capture took source frame %0d after the enable in frame %0d; a whole locked frame after the match must pass first",
                     first, enable_frame));
    wait_for_output(8);
    if (divider_values.size() != values || lock_falls != falls)
      fail($sformatf("pll_div took the values%s and pll_lock fell %0d times after the enable, expected neither",
                     divider_text(values), lock_falls - falls));
    check_entry(main_entry, "divider kept");
    check_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // burst_abort: a write burst cut after six beats
  // ------------------------------------------------------------------------

  // The memory holds the seventh beat of a burst until the test has acted,
  // so exactly six beats of an accepted address are in
  task automatic cut_burst(output longint burst);
    u_memory.hold_data_at_beat = 6;
    do
      @(negedge core_clk);
    while (!(u_memory.data_held && u_memory.aw_count * 16 > u_memory.w_count));
    burst = u_memory.w_count / 16;
  endtask

  // with wready high from the event on, the rest of the burst follows at once
  task automatic close_burst(longint burst, longint event_cycle, string name);
    u_memory.hold_data_at_beat = -1;
    u_memory.data_held         = 1'b0;
    u_memory.w_ready_percent   = 100;
    while (u_memory.w_count < 16 * (burst + 1) && core_cycle < event_cycle + 64)
      @(negedge core_clk);
    if (u_memory.w_count < 16 * (burst + 1))
      fail($sformatf("%s: the cut burst has %0d of 16 beats 64 cycles after the event",
                     name, u_memory.w_count - 16 * burst));
    else
      note($sformatf("%s: last beat of the cut burst taken %0d cycles after the event", name, core_cycle - event_cycle));
    u_memory.w_ready_percent = 90;
  endtask

  task automatic check_whole_bursts(string name);
    if (u_memory.w_count != 16 * u_memory.aw_count)
      fail($sformatf("%s: %0d write beats for %0d write addresses", name, u_memory.w_count, u_memory.aw_count));
  endtask

  task automatic run_burst_abort();
    longint burst;
    longint event_cycle;
    longint allowed;
    int     aborted;
    load_short_modes();
    start_capture(1'b0);
    wait_for_output(8);
    clear_counters();

    // capture reset alone, held past the deadline of the burst
    wait_mid_frame();
    cut_burst(burst);
    aborted = active_frame;
    frames[aborted].abort_expected = 1'b1;
    #(0.21 * core_period_ns);
    cap_rst_n   = 1'b0;
    event_cycle = core_cycle;
    close_burst(burst, event_cycle, "capture reset");
    while (core_cycle < event_cycle + 150)
      @(negedge core_clk);
    cap_rst_n = 1'b1;
    check_whole_bursts("capture reset");
    allowed = u_memory.aw_count;
    wait_source_frames(1);
    if (u_memory.aw_count != allowed)
      fail($sformatf("%0d write bursts of the frame cut by the capture reset", u_memory.aw_count - allowed));
    wait_mid_frame();
    if (!frames[aborted + 1].written)
      fail("capture did not resume at the frame start after the capture reset");
    wait_published(4);
    if (frames[aborted].published)
      fail("the frame cut by the capture reset was published");
    wait_output_frames(1);
    check_counters();

    // A line rate 2% low leaves the matched window: a mode loss. Capture
    // stays disabled while the source runs at that rate.
    clear_counters();
    wait_mid_frame();
    cut_burst(burst);
    aborted = active_frame;
    frames[aborted].abort_expected = 1'b1;
    overclock_allowed = 1'b1;
    u_source.start(0, pixel_ps * 102 / 100);
    event_cycle = core_cycle;
    while (int'(pll_div) != safe_divider && core_cycle < event_cycle + 2 * line_cycles(main_case))
      @(negedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d two lines after the line rate fell, expected the safe divider %0d", pll_div, safe_divider));
      finish_run();
    end
    note($sformatf("mode loss %0d cycles after the line rate fell", core_cycle - event_cycle));
    disable_cycles.push_back(core_cycle);

    // a write address presented before the loss may still be taken
    event_cycle = core_cycle;
    allowed = u_memory.aw_count + (axi_awvalid ? 1 : 0);
    close_burst(burst, event_cycle, "mode loss");
    wait_cycles(8);
    overclock_allowed = 1'b0;
    wait_source_frames(2);
    check_whole_bursts("mode loss");

    // back to the entry's line rate: match, relock and capture
    overclock_allowed = 1'b1;
    u_source.start(0, pixel_ps);
    wait_cycles(8);
    overclock_allowed = 1'b0;
    wait_capture_running(12);
    if (u_memory.aw_count > allowed)
      fail($sformatf("%0d write addresses issued while capture was disabled after the loss", u_memory.aw_count - allowed));
    u_source.start_pattern();
    wait_published(8);
    if (frames[aborted].published)
      fail("the frame cut by the mode loss was published");
    wait_output_frames(2);
    check_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // overspeed: the old divider at a higher line rate, no capture reset
  // ------------------------------------------------------------------------

  // 1600x1200 at 60 Hz (2160 pixels, 75 kHz) changes to 1280x1024 at 85 Hz
  // (1728 pixels, 91.1 kHz), both scaled to a few lines per frame. Until
  // the safe divider takes effect the PLL runs at 2160 x 91.1 kHz / 2,
  // 98.4 MHz. cap_rst_n stays high from time zero on.
  task automatic run_overspeed();
    test_case old_mode;
    test_case new_mode;
    longint   change_cycle;
    longint   deadline;
    int       first_value;
    load_cases("offsets", "");
    old_mode = scaled_mode(main_case, "uxga_1600x1200", 6173, 2160, 192, 496, 1600, 5, 1'b1, 1'b1);
    new_mode = scaled_mode(main_case, "sxga_1280x1024_85", 6352, 1728, 160, 384, 1280, 4, 1'b1, 1'b1);
    narrow_raster(old_mode, 832);
    narrow_raster(new_mode, 832);
    start_scaled(old_mode, new_mode, 1'b0);
    wait_for_output(24);
    clear_counters();
    wait_source_frames(1);
    wait_mid_frame();

    overclock_allowed = 1'b1;
    first_value  = divider_values.size();
    change_cycle = core_cycle;
    u_source.start(1, new_mode.pixel_ps);
    repeat (4)
      @(posedge cap_clk);
    if (u_pll.period_ps >= 12120)
      fail($sformatf("cap_clk period %0d ps after the change; the old divider should overspeed it", u_pll.period_ps));
    deadline = change_cycle + 3 * line_cycles(new_mode) + 100;
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("pll_div is %0d three lines after the line rate rose, expected the safe divider %0d", pll_div, safe_divider));
      finish_run();
    end
    note($sformatf("safe divider written %0d cycles after the change", core_cycle - change_cycle));
    disable_cycles.push_back(core_cycle);
    wait_cycles(8);
    overclock_allowed = 1'b0;

    // recovery without a capture reset
    deadline = core_cycle + 6 * frame_cycles(new_mode);
    while (!(pll_lock && int'(pll_div) == new_mode.src_h_total)) begin
      @(posedge core_clk);
      if (core_cycle > deadline) begin
        fail($sformatf("no lock at divider %0d of %s", new_mode.src_h_total, new_mode.name));
        finish_run();
      end
    end
    wait_capture_running(12);
    check_entry(second_entry, new_mode.name);
    check_steps(new_mode);
    u_source.start_pattern();
    wait_new_mode_shown(1, 40);
    wait_output_frames(1);
    if (!dividers_are(first_value, '{safe_divider, new_mode.src_h_total}))
      fail($sformatf("pll_div took the values%s after the change, expected %0d %0d",
                     divider_text(first_value), safe_divider, new_mode.src_h_total));
    check_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------------------

  initial begin
    longint limit_us;
    real    period_ns;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ns = period_ns;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 20000;
    fork
      begin
        #(real'(limit_us) * 1000.0);
        fail($sformatf("watchdog: run %s did not finish in %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    note($sformatf("run %s, core_clk %.3f ns", test_name, core_period_ns));
    case (test_name)
      "workload":        run_workload();
      "resets":          run_resets(1'b1, 1'b1);
      "reset_core":      run_resets(1'b0, 1'b1);
      "reset_cap":       run_resets(1'b1, 1'b0);
      "mode_change":     run_mode_change();
      "sync_coincident": run_sync_coincident();
      "slot_collision":  run_slot_collision();
      "errors":          run_errors();
      "config":          run_config();
      "irregular":       run_irregular();
      "same_rate":       run_same_rate();
      "pll_relock":      run_pll_relock();
      "burst_abort":     run_burst_abort();
      "overspeed":       run_overspeed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // errors: one bad beat in each of four neighbouring lines
  // ------------------------------------------------------------------------

  // The bad beats lie in group 10 of source lines 2 to 5, which sit in four
  // different line buffers. Each line keeps an exact span of one group, so
  // a background pixel whose taps lie far from group 10 is an error.
  task automatic check_error_span();
    int given;
    clear_counters();
    expected_overflows = 0;
    given = read_error_cycles.size();
    u_memory.read_error_burst = 2;
    u_memory.read_error_sources = '{2, 3, 4, 5};
    wait_output_frames(2);
    if (read_error_cycles.size() != given + 4)
      fail($sformatf("%0d of 4 bad beats given in source lines 2 to 5", read_error_cycles.size() - given));
    if (substituted_lines == 0)
      fail("no output line substituted after bad beats in source lines 2 to 5");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // irregular: lines of one active pixel
  // ------------------------------------------------------------------------

  // The steps of the match stay as they are, so each output line shows the
  // pixel at H_OFFSET of its own source line position. The line start then
  // falls in the second cycle of the line before. The register is written
  // in vertical blanking, where it moves no edge of the video port.
  task automatic check_single_pixel_lines();
    wait_output_line(main_case.out_v_active + 1);
    u_config.write_register(REG_OUT_H_ACTIVE, 32'd1);
    u_video.h_active = 1;
    model_h_active = 1;
    foreach (frames[index])
      frames[index].model.delete();
    clear_counters();
    expected_overflows = 0;
    wait_output_frames(2);
    if (u_video.checked_frames < 2)
      fail($sformatf("%0d output frames of one-pixel lines checked, expected 2", u_video.checked_frames));
    check_counters();
  endtask

endmodule
