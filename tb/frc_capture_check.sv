// ==========================================================================
// frc_capture_check.sv  Capture measurement around capture resets and held hsync
// ==========================================================================

module frc_capture_check;

  import frc_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_clk;
  logic cap_rst_n  = 1'b1;

  initial begin
    forever begin
      #(core_period_ns / 2.0);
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
  logic        source_hsync;
  logic        source_vsync;
  logic        hsync_held   = 1'b0;
  logic        vsync_driven = 1'b0;
  logic        vsync_level  = 1'b0;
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

  // The source model has no control over its sync levels, so hsync is
  // held and vsync driven here, between the model and the block's port
  assign adc_hsync = hsync_held ? 1'b1 : source_hsync;
  assign adc_vsync = vsync_driven ? vsync_level : source_vsync;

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
    .adc_hsync        (source_hsync),
    .adc_vsync        (source_vsync),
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
  // Testbench state the surroundings share
  // ------------------------------------------------------------------------

  int safe_divider = '0;

  always @(negedge cap_rst_n)
    capture_reset_cycles.push_back(core_cycle);

  always @(negedge core_rst_n) begin
    disable_cycles.push_back(core_cycle);
    u_source.edges_unmeasured = 2;
  end

  // Both source modes share one divider, so the entry in use is the one
  // of the mode that the source sends when the controller writes it
  always @(pll_div)
    if (cases[u_source.case_index] != null && int'(pll_div) == cases[u_source.case_index].src_h_total)
      entry_case = u_source.case_index;

  // Dividers since reset. A loss writes SAFE_DIVIDER and disables capture
  // on the same edge.
  int divider_values[$];

  always @(posedge core_clk) begin
    if (reset_done && core_rst_n && (divider_values.size() == 0 || int'(pll_div) != divider_values[$])) begin
      if (divider_values.size() > 0 && int'(pll_div) == safe_divider)
        disable_cycles.push_back(core_cycle);
      divider_values.push_back(int'(pll_div));
      trace_note($sformatf("pll_div %0d", pll_div));
    end
  end

  function automatic string divider_text(int first);
    string text;
    text = "";
    for (int index = first; index < divider_values.size(); index++)
      text = {text, $sformatf(" %0d", divider_values[index])};
    return text;
  endfunction

  // divider and lock held while a step that must not lose the mode runs
  string  held_step    = "";
  int     held_divider = -1;
  bit     loss_seen    = '0;

  always @(posedge core_clk) begin
    if (held_step != "" && (int'(pll_div) != held_divider || !pll_lock)) begin
      fail($sformatf("%s: pll_div went from %0d to %0d with lock %b, so the capture reset was taken as a mode loss",
                     held_step, held_divider, pll_div, pll_lock));
      loss_seen = 1'b1;
      held_step = "";
    end
  end

  task automatic hold_mode(string step);
    held_divider = int'(pll_div);
    loss_seen    = 1'b0;
    held_step    = step;
  endtask

  task automatic release_mode();
    held_step = "";
  endtask

  // Concurrent assertions are held off until both sides of the capture
  // FIFO have taken their resets, as in the sign-off bench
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
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------------
  // Source modes
  // ------------------------------------------------------------------------

  // 24 lines of 160 capture cycles at 12.16 ns, hsync 8 capture cycles and
  // vsync 2 lines, a window of 128 x 16 from pixel 40 of line 4, scaled to
  // a raster of 192 x 8 whose frame is shorter than the source's
  localparam longint PIXEL_PS   = 6080;
  localparam int     MAIN_ENTRY = 0;
  localparam int     LOW_ENTRY  = 1;
  localparam bit [31:0] SLOT_BASES[3] = '{32'h2100_0000, 32'h0080_0000, 32'h1340_0000};

  test_case main_case;

  function automatic test_case capture_mode(test_case base, string name, bit vsync_high);
    test_case mode;
    mode = new base;
    mode.name             = name;
    mode.src_h_total      = 320;
    mode.src_h_sync       = 16;
    mode.src_h_start      = 40;
    mode.src_width        = 128;
    mode.src_v_total      = 24;
    mode.src_v_sync       = 2;
    mode.src_v_start      = 4;
    mode.src_height       = 16;
    mode.src_hsync_high   = 1'b1;
    mode.src_vsync_high   = vsync_high;
    mode.out_h_total      = 320;
    mode.out_h_active     = 192;
    mode.out_h_sync_start = 200;
    mode.out_h_sync_end   = 216;
    mode.out_v_total      = 16;
    mode.out_v_active     = 8;
    mode.out_v_sync_start = 9;
    mode.out_v_sync_end   = 12;
    mode.has_expected     = 1'b0;
    return mode;
  endfunction

  task automatic load_modes();
    test_case base;
    base = new();
    base.load("offsets");
    cases[0]     = capture_mode(base, "vsync_high", 1'b1);
    cases[1]     = capture_mode(base, "vsync_low", 1'b0);
    main_case    = cases[0];
    use_model    = 1'b1;
    safe_divider = (main_case.src_h_total * 7 / 8) & ~1;
  endtask

  function automatic int hsync_period_cycles(test_case source);
    real line_ns;
    line_ns = real'(source.src_h_total) * real'(PIXEL_PS) / 1000.0;
    return int'(line_ns / core_period_ns);
  endfunction

  function automatic longint frame_pixels(test_case source);
    return longint'(source.src_h_total) * longint'(source.src_v_total);
  endfunction

  function automatic longint frame_cycles(test_case source);
    return longint'(source.src_v_total) * longint'(hsync_period_cycles(source));
  endfunction

  // pixel of the frame that the source sends at this cap_clk edge
  function automatic longint source_position(test_case source);
    return ((now_ps() - source_origin_ps) / source_pixel_ps) % frame_pixels(source);
  endfunction

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Both resets fall from high with the clocks running, as in the sign-off
  // bench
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
    arm_assertions();
    wait_cycles(4);
  endtask

  task automatic program_raster();
    u_config.write_register(REG_OUT_H_TOTAL,      32'(main_case.out_h_total));
    u_config.write_register(REG_OUT_H_ACTIVE,     32'(main_case.out_h_active));
    u_config.write_register(REG_OUT_H_SYNC_START, 32'(main_case.out_h_sync_start));
    u_config.write_register(REG_OUT_H_SYNC_END,   32'(main_case.out_h_sync_end));
    u_config.write_register(REG_OUT_V_TOTAL,      32'(main_case.out_v_total));
    u_config.write_register(REG_OUT_V_ACTIVE,     32'(main_case.out_v_active));
    u_config.write_register(REG_OUT_V_SYNC_START, 32'(main_case.out_v_sync_start));
    u_config.write_register(REG_OUT_V_SYNC_END,   32'(main_case.out_v_sync_end));
    u_config.write_register(REG_OUT_POLARITY,     {30'd0, main_case.out_vsync_high, main_case.out_hsync_high});
    u_video.h_total      = main_case.out_h_total;
    u_video.h_active     = main_case.out_h_active;
    u_video.h_sync_start = main_case.out_h_sync_start;
    u_video.h_sync_end   = main_case.out_h_sync_end;
    u_video.v_total      = main_case.out_v_total;
    u_video.v_active     = main_case.out_v_active;
    u_video.v_sync_start = main_case.out_v_sync_start;
    u_video.v_sync_end   = main_case.out_v_sync_end;
    u_video.hsync_high   = main_case.out_hsync_high;
    u_video.vsync_high   = main_case.out_vsync_high;
    u_video.background   = 24'(main_case.background);
  endtask

  task automatic write_mode_entry(int entry, test_case source);
    bit [7:0] base;
    base = REG_MODE + 8'(8 * entry);
    u_config.write_register(base + 0, {16'd0, 1'b1, 1'b0, source.src_vsync_high, source.src_hsync_high, 1'b0, 11'(source.src_v_total)});
    u_config.write_register(base + 1, 32'(hsync_period_cycles(source)));
    u_config.write_register(base + 2, 32'(source.src_h_total));
    u_config.write_register(base + 3, {4'd0, 12'(source.src_width), 4'd0, 12'(source.src_h_start)});
    u_config.write_register(base + 4, {5'd0, 11'(source.src_height), 5'd0, 11'(source.src_v_start)});
  endtask

  task automatic load_coefficients();
    for (int direction = 0; direction < 2; direction++) begin
      for (int phase = 0; phase < 64; phase++) begin
        bit [63:0] word;
        word = direction == 0 ? main_case.vcoef[phase] : main_case.hcoef[phase];
        u_config.write_register(REG_COEF_SELECT, {25'd0, direction[0], 6'(phase)});
        u_config.write_register(REG_COEF_DATA_LOW, word[31:0]);
        u_config.write_register(REG_COEF_DATA_HIGH, word[63:32]);
      end
    end
  endtask

  // The phase is set by hand at the sharp one. The PLL locks while the
  // tables load, and the source stays black until both are in.
  task automatic configure();
    program_raster();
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
    write_mode_entry(MAIN_ENTRY, cases[0]);
    write_mode_entry(LOW_ENTRY, cases[1]);
    u_config.write_register(REG_CONTROL, 32'h1);
    load_coefficients();
    note("configured");
  endtask

  // ------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------

  task automatic wait_source_frames(int count);
    int target;
    target = frames.size() + count;
    while (frames.size() < target)
      @(posedge core_clk);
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

  task automatic wait_safe_divider(longint limit, string step);
    longint deadline;
    deadline = core_cycle + limit;
    while (int'(pll_div) != safe_divider && core_cycle < deadline)
      @(posedge core_clk);
    if (int'(pll_div) != safe_divider) begin
      fail($sformatf("%s: pll_div is %0d %0d cycles on, expected SAFE_DIVIDER %0d", step, pll_div, limit, safe_divider));
      finish_run();
    end
  endtask

  // A frame counts as published once the ports show it, by the next frame
  // starting in another slot or by a read from its slot, and as shown once
  // the reader has taken it
  task automatic wait_shown(int index, int limit_frames, string step);
    int start;
    start = frames.size();
    while (!(frames[index].publish_seen && frames[index].displayed)) begin
      @(posedge core_clk);
      if (frames.size() - start > limit_frames) begin
        fail($sformatf("%s: source frame %0d was %s %0d source frames on", step, index,
                       !frames[index].written ? "not captured" :
                       !frames[index].publish_seen ? "captured but not published" : "published but not shown",
                       limit_frames));
        return;
      end
    end
  endtask

  task automatic check_status(int entry, string step);
    bit [31:0] value;
    u_config.read_register(REG_STATUS, value);
    if (value[2:0] != 3'b111 || int'(value[5:3]) != entry)
      fail($sformatf("%s: STATUS is %08x, expected locked, matched and running on entry %0d", step, value, entry));
  endtask

  // capture running and a frame of the pattern shown
  task automatic start_capture();
    u_source.start(0, PIXEL_PS, 64'd20_000_000);
    reset_block();
    configure();
    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();
    wait_for_output(8);
    note($sformatf("capture runs on entry %0d and shows source frames", MAIN_ENTRY));
  endtask

  // ------------------------------------------------------------------------
  // capture_reset_near_vsync
  // ------------------------------------------------------------------------

  // The reset is released 240 capture cycles (1.5 lines) before the next
  // vsync pulse, which is less than the pulse's 2 lines
  localparam int RESET_GAP   = 240;
  localparam int RESET_EDGES = 6;

  // cap_rst_n falls after the first cap_clk edge at or past two pixels per
  // low edge before the release pixel of the frame, is low for that many
  // rising edges and rises after the last. With mark_cut set, the frame
  // that the reset cuts is marked, so that the zero beats of its padded
  // burst are taken as an abort.
  longint release_position = -1;

  task automatic capture_reset_at(longint release_pixel, int low_edges, bit mark_cut = 1'b0);
    test_case source;
    longint   target;
    longint   position;
    longint   previous;
    longint   edges;
    source   = cases[u_source.case_index];
    target   = (release_pixel - 2 * longint'(low_edges) + frame_pixels(source)) % frame_pixels(source);
    previous = frame_pixels(source);
    edges    = 0;
    forever begin
      @(posedge cap_clk);
      position = source_position(source);
      if (position >= target && previous < target)
        break;
      previous = position;
      edges++;
      if (edges > frame_pixels(source)) begin
        fail("cap_clk never reached the pixel of the capture reset");
        finish_run();
      end
    end
    #(3.3);
    if (mark_cut && active_frame >= 0 && !frames[active_frame].published)
      frames[active_frame].abort_expected = 1'b1;
    cap_rst_n = 1'b0;
    repeat (low_edges)
      @(posedge cap_clk);
    release_position = source_position(source);
    #(3.3);
    cap_rst_n = 1'b1;
  endtask

  // At the locked divider the reset falls gap + 6 capture cycles before
  // the source's vsync edge and ends gap cycles before it. At another
  // divider the release moves by a few pixels, and it must still lie
  // between one and two lines before the edge.
  task automatic capture_reset_before_vsync(int gap);
    test_case source;
    source = cases[u_source.case_index];
    capture_reset_at(frame_pixels(source) - 2 * longint'(gap), RESET_EDGES);
    if (frame_pixels(source) - release_position <= source.src_h_total ||
        frame_pixels(source) - release_position >= longint'(source.src_v_sync * source.src_h_total))
      fail($sformatf("the capture reset ended %0d pixels before the vsync edge, outside the vsync width of %0d lines",
                     frame_pixels(source) - release_position, source.src_v_sync));
  endtask

  // The first vsync edge after the reset opens a frame, and the next one
  // closes it with the frame's own measurement
  task automatic reset_while_running(int entry);
    test_case  mode;
    string     step;
    int        opened;
    bit [31:0] value;
    mode = cases[u_source.case_index];
    step = $sformatf("capture reset %0d capture cycles before an active-%s vsync pulse, capture running",
                     RESET_GAP, level_text(mode.src_vsync_high));
    wait_capture_running(12);
    hold_mode(step);
    capture_reset_before_vsync(RESET_GAP);
    wait_source_frames(1);
    opened = frames.size() - 1;
    wait_source_frames(1);
    wait_cycles(64);

    // measurement of the frame that the reset opened
    u_config.read_register(REG_MEAS_POLARITY, value);
    if (value != {30'd0, mode.src_vsync_high, mode.src_hsync_high})
      fail($sformatf("%s: MEAS_POLARITY is 0x%0x after the frame that the reset opened, expected 0x%0x",
                     step, value, {mode.src_vsync_high, mode.src_hsync_high}));
    u_config.read_register(REG_MEAS_SYNC_WIDTH, value);
    if (int'(value[26:16]) != mode.src_v_sync)
      fail($sformatf("%s: vsync width of %0d lines after the frame that the reset opened, expected %0d",
                     step, value[26:16], mode.src_v_sync));

    wait_shown(opened, 4, step);
    release_mode();
    if (!loss_seen)
      check_status(entry, step);
    note($sformatf("%s: reset ended %0d pixels before the vsync edge, source frame %0d opened, pll_div%s",
                   step, frame_pixels(mode) - release_position, opened, divider_text(0)));
  endtask

  // The source changes at its frame end to the mode with vsync active
  // low. The first frame measurement of that mode is a loss, and its own
  // entry matches after it.
  task automatic switch_to_vsync_low();
    int first;
    wait_capture_running(12);
    first = frames.size();
    u_source.switch_at_frame_end(1, PIXEL_PS);
    wait_safe_divider(2 * frame_cycles(cases[1]), "source changed to vsync active low");
    wait_capture_running(12);
    while (output_frames == 0 || displayed_frames.size() == 0 || displayed_frames[$] < 0 ||
           frames[displayed_frames[$]].case_index != 1 || frames[displayed_frames[$]].junk_allowed) begin
      @(posedge core_clk);
      if (frames.size() - first > 16) begin
        fail("no frame with vsync active low shown 16 source frames after the change");
        finish_run();
      end
    end
    check_status(LOW_ENTRY, "source changed to vsync active low");
    note($sformatf("capture runs on entry %0d and shows source frames", LOW_ENTRY));
  endtask

  // Capture is disabled, so the controller searches for a match, and line
  // and frame starts follow the measured polarities. The reset falls in
  // this search and capture is enabled again at once. Every frame
  // measurement up to the match (M0) must be one of the source's frames,
  // and the match must be the source's own entry.
  int match_frame = -1;

  task automatic reset_in_mode_search(int entry);
    test_case  mode;
    string     step;
    int        first;
    bit [31:0] lines;
    bit [31:0] polarity;
    bit [31:0] widths;
    bit [31:0] value;
    bit        measured_wrong;
    longint    deadline;
    mode = cases[u_source.case_index];
    step = $sformatf("capture reset %0d capture cycles before an active-%s vsync pulse, in the mode search",
                     RESET_GAP, level_text(mode.src_vsync_high));
    wait_capture_running(12);
    u_config.write_register(REG_CONTROL, 32'h0);
    wait_safe_divider(64, "capture disabled");
    first = divider_values.size();
    capture_reset_before_vsync(RESET_GAP);
    u_config.write_register(REG_CONTROL, 32'h1);

    // measurements up to the match
    measured_wrong = 1'b0;
    deadline = core_cycle + 4 * frame_cycles(mode);
    while (int'(pll_div) == safe_divider && core_cycle < deadline) begin
      u_config.read_register(REG_MEAS_LINES, lines);
      u_config.read_register(REG_MEAS_POLARITY, polarity);
      u_config.read_register(REG_MEAS_SYNC_WIDTH, widths);
      if (!measured_wrong && (int'(lines) != mode.src_v_total || polarity != {30'd0, mode.src_vsync_high, mode.src_hsync_high} ||
                              int'(widths[26:16]) != mode.src_v_sync)) begin
        fail($sformatf("%s: MEAS_LINES %0d, MEAS_POLARITY 0x%0x and vsync width %0d lines before the match, expected %0d, 0x%0x and %0d",
                       step, lines, polarity, widths[26:16], mode.src_v_total,
                       {mode.src_vsync_high, mode.src_hsync_high}, mode.src_v_sync));
        measured_wrong = 1'b1;
      end
      for (int cycle = 0; cycle < 200 && int'(pll_div) == safe_divider; cycle++)
        @(posedge core_clk);
    end
    match_frame = frames.size() - 1;
    u_config.read_register(REG_STATUS, value);
    if (divider_values.size() != first + 1 || int'(pll_div) != mode.src_h_total || int'(value[5:3]) != entry) begin
      fail($sformatf("%s: pll_div took the values%s and STATUS is %08x, expected a match of entry %0d with divider %0d",
                     step, divider_text(first), value, entry, mode.src_h_total));
      finish_run();
    end
    note($sformatf("%s: reset ended %0d pixels before the vsync edge, entry %0d matched in source frame %0d",
                   step, frame_pixels(mode) - release_position, entry, match_frame));
  endtask

  // The match of the mode search (M0) has written the divider. The next
  // measurement (M1) starts the frame of steady lock, and the reset falls
  // in that frame. The first report after it must not restart the match
  // with SAFE_DIVIDER, and capture must start and publish.
  task automatic reset_in_lock_wait(int entry);
    test_case mode;
    string    step;
    int       reset_frame;
    mode = cases[u_source.case_index];
    step = $sformatf("capture reset %0d capture cycles before an active-%s vsync pulse, in the lock wait",
                     RESET_GAP, level_text(mode.src_vsync_high));
    if (frames.size() - 1 != match_frame) begin
      fail($sformatf("%s: the match was seen too late to place the reset in the frame of steady lock", step));
      finish_run();
    end
    wait_source_frames(1);
    if (!pll_lock)
      fail($sformatf("%s: pll_lock is low at M1", step));
    hold_mode(step);
    reset_frame = frames.size() - 1;
    capture_reset_before_vsync(RESET_GAP);

    // capture starts at a report that matches, and the frame after it is
    // captured, published and shown
    wait_capture_running(8);
    wait_source_frames(1);
    wait_shown(frames.size() - 1, 4, step);
    release_mode();
    if (!loss_seen)
      check_status(entry, step);
    note($sformatf("%s: reset ended %0d pixels before the vsync edge of source frame %0d, capture took frame %0d, pll_div%s",
                   step, frame_pixels(mode) - release_position, reset_frame + 1, first_written(reset_frame), divider_text(0)));
  endtask

  function automatic int first_written(int from);
    for (int index = from; index < frames.size(); index++)
      if (frames[index].written)
        return index;
    return -1;
  endfunction

  task automatic run_capture_reset_near_vsync();
    load_modes();
    start_capture();
    reset_while_running(MAIN_ENTRY);
    reset_in_mode_search(MAIN_ENTRY);
    reset_in_lock_wait(MAIN_ENTRY);
    switch_to_vsync_low();
    reset_while_running(LOW_ENTRY);
    reset_in_mode_search(LOW_ENTRY);
    reset_in_lock_wait(LOW_ENTRY);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // hsync_period_saturation
  // ------------------------------------------------------------------------

  // hsync rises again two pixels after the 16-pixel pulse of a line has
  // ended and stays high. The last low run is then the shorter, so the
  // next frame measurement turns the measured hsync polarity to active low.
  localparam int HOLD_LINE   = 2;
  localparam int HOLD_PIXEL  = 18;
  localparam int SATURATION  = 65535;
  localparam int LATE_READ   = 65551;
  localparam int EARLY_READ  = 60000;

  longint last_edge_cycle = -1;

  task automatic hold_hsync_high();
    test_case source;
    longint   target;
    longint   edges;
    source = cases[u_source.case_index];
    target = longint'(HOLD_LINE) * longint'(source.src_h_total) + HOLD_PIXEL;
    edges  = 0;
    do begin
      @(posedge cap_clk);
      edges++;
      if (edges > frame_pixels(source)) begin
        fail($sformatf("cap_clk never met pixel %0d of line %0d, so the PLL is not aligned to the source", HOLD_PIXEL, HOLD_LINE));
        finish_run();
      end
    end while (source_position(source) != target);
    hsync_held <= 1'b1;
    last_edge_cycle = core_cycle;
  endtask

  // The read returns the value of the cycle after its header, which is
  // placed in the given cycle with no gap before the request
  task automatic read_period_at(longint cycle, output bit [31:0] value, output longint sampled);
    u_config.request_gap_percent = 0;
    while (core_cycle < cycle - 2)
      @(posedge core_clk);
    u_config.read_register(REG_MEAS_HSYNC_PERIOD, value);
    sampled = u_config.header_cycle + 1 - last_edge_cycle;
    u_config.request_gap_percent = 20;
  endtask

  task automatic run_hsync_period_saturation();
    bit [31:0] value;
    longint    sampled;
    string     step;
    load_modes();
    start_capture();
    step = $sformatf("hsync held high from pixel %0d of line %0d", HOLD_PIXEL, HOLD_LINE);
    hold_hsync_high();
    note($sformatf("%s in core cycle %0d", step, last_edge_cycle));

    // the short last period is a loss at once
    wait_safe_divider(64, step);
    note($sformatf("%s: SAFE_DIVIDER written %0d cycles after the last active hsync edge", step, core_cycle - last_edge_cycle));

    read_period_at(last_edge_cycle + EARLY_READ, value, sampled);
    note($sformatf("MEAS_HSYNC_PERIOD reads %0d, %0d cycles after the last active hsync edge", value, sampled));
    if (sampled < EARLY_READ || sampled > EARLY_READ + 16)
      fail($sformatf("the early read of MEAS_HSYNC_PERIOD took its value %0d cycles after the last active hsync edge, planned %0d",
                     sampled, EARLY_READ));
    if (value == 32'hFFFF)
      fail($sformatf("MEAS_HSYNC_PERIOD is saturated %0d cycles after the last active hsync edge, before %0d cycles",
                     sampled, SATURATION));

    read_period_at(last_edge_cycle + LATE_READ, value, sampled);
    note($sformatf("MEAS_HSYNC_PERIOD reads %0d, %0d cycles after the last active hsync edge", value, sampled));
    if (sampled < LATE_READ || sampled > LATE_READ + 16)
      fail($sformatf("the late read of MEAS_HSYNC_PERIOD took its value %0d cycles after the last active hsync edge, planned %0d",
                     sampled, LATE_READ));
    if (value != 32'hFFFF)
      fail($sformatf("MEAS_HSYNC_PERIOD is not saturated %0d cycles after the last active hsync edge: it reads %0d, expected 65535",
                     sampled, value));

    // the measurement that turned the polarity came before the late read
    u_config.read_register(REG_MEAS_POLARITY, value);
    if (value[0] != 1'b0)
      fail($sformatf("MEAS_POLARITY is 0x%0x with hsync held high, expected hsync active low", value));
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // capture_reset_near_hsync
  // ------------------------------------------------------------------------

  // Capture stays disabled, so SAFE_DIVIDER is in force. It is set to the
  // source's divider, which keeps lines of 160 capture cycles with an
  // hsync pulse of 8. A cut low run read as complete is shorter than the
  // pulse, or ties with it, for a reset that ends 2 to 9 capture cycles
  // before the pulse, so the gap of 4 has margin on both sides.
  localparam int CUT_LINE          = 8;
  localparam int CUT_GAP           = 4;
  localparam int TOGGLE_PIXEL      = 24;
  localparam int TOGGLE_SPACING    = 4;
  localparam int VSYNC_TRANSITIONS = 6;

  task automatic wait_pixel(longint target, string step);
    test_case source;
    longint   edges;
    source = cases[u_source.case_index];
    edges  = 0;
    do begin
      @(posedge cap_clk);
      edges++;
      if (edges > frame_pixels(source)) begin
        fail($sformatf("%s: cap_clk never met pixel %0d of the frame, so the PLL is not aligned to the source", step, target));
        finish_run();
      end
    end while (source_position(source) != target);
  endtask

  // first frame measurement after the block reset
  task automatic measure_source();
    bit [31:0] lines;
    bit [31:0] polarity;
    longint    deadline;
    u_source.start(0, PIXEL_PS, 64'd20_000_000);
    reset_block();
    u_config.write_register(REG_SAFE_DIVIDER, 32'(safe_divider));
    wait_cycles(8);
    overclock_allowed = 1'b0;
    deadline = core_cycle + 8 * frame_cycles(main_case);
    do begin
      wait_cycles(200);
      u_config.read_register(REG_MEAS_LINES, lines);
      if (core_cycle > deadline) begin
        fail($sformatf("MEAS_LINES is %0d 8 source frames after the reset, expected %0d", lines, main_case.src_v_total));
        finish_run();
      end
    end while (int'(lines) != main_case.src_v_total);
    u_config.read_register(REG_MEAS_POLARITY, polarity);
    if (polarity != {30'd0, main_case.src_vsync_high, main_case.src_hsync_high})
      fail($sformatf("MEAS_POLARITY is 0x%0x in the first measurement of the source, expected 0x%0x",
                     polarity, {main_case.src_vsync_high, main_case.src_hsync_high}));
    if (!pll_lock || int'(pll_div) != safe_divider)
      fail($sformatf("pll_div is %0d with lock %b before the capture reset, expected %0d and locked", pll_div, pll_lock, safe_divider));
  endtask

  // The reset cuts the low hsync run 4 capture cycles before the pulse.
  // Inside the same line, after the pulse, three vsync transitions settle
  // vsync, and the fourth and sixth open and close a frame of no lines
  // whose measurement must read hsync active high.
  task automatic run_capture_reset_near_hsync();
    test_case  source;
    longint    line_pixel;
    bit [31:0] lines;
    bit [31:0] polarity;
    string     step;
    load_modes();
    source       = main_case;
    safe_divider = source.src_h_total;
    measure_source();
    step       = $sformatf("capture reset %0d capture cycles before the hsync pulse of line %0d, capture disabled",
                           CUT_GAP, CUT_LINE);
    line_pixel = longint'(CUT_LINE) * longint'(source.src_h_total);

    // capture reset
    wait_pixel(line_pixel - 2 * longint'(CUT_GAP + RESET_EDGES), step);
    #(3.3);
    cap_rst_n = 1'b0;
    repeat (RESET_EDGES)
      @(posedge cap_clk);
    release_position = source_position(source);
    #(3.3);
    cap_rst_n = 1'b1;
    if (release_position != line_pixel - 2 * CUT_GAP)
      fail($sformatf("%s: the reset ended at pixel %0d, planned %0d", step, release_position, line_pixel - 2 * CUT_GAP));

    // vsync transitions after the pulse
    wait_pixel(line_pixel + TOGGLE_PIXEL, step);
    vsync_level  = source_vsync;
    vsync_driven = 1'b1;
    repeat (VSYNC_TRANSITIONS) begin
      repeat (TOGGLE_SPACING)
        @(posedge cap_clk);
      vsync_level <= !vsync_level;
    end
    repeat (TOGGLE_SPACING)
      @(posedge cap_clk);
    vsync_driven <= 1'b0;

    // measurement of the frame that the transitions closed
    wait_cycles(32);
    u_config.read_register(REG_MEAS_LINES, lines);
    u_config.read_register(REG_MEAS_POLARITY, polarity);
    if (lines != 0 || polarity[1] != 1'b0)
      fail($sformatf("%s: MEAS_LINES %0d and MEAS_POLARITY 0x%0x, so the frame of the vsync transitions was not loaded, expected 0 lines and vsync active low",
                     step, lines, polarity));
    else if (polarity[0] != source.src_hsync_high)
      fail($sformatf("%s: MEAS_POLARITY is 0x%0x, so the low run that the reset cut was taken as complete, expected hsync active %s",
                     step, polarity, level_text(source.src_hsync_high)));
    note($sformatf("%s: MEAS_LINES %0d and MEAS_POLARITY 0x%0x after the vsync transitions", step, lines, polarity));
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // capture_reset_positions
  // ------------------------------------------------------------------------

  // Release points in capture cycles from the leading edge of the vsync
  // pulse, which lasts 2 lines of 160 cycles. The window point is pixel
  // 104 of line 12. A reset released 150 cycles before the pulse follows
  // the last hsync edge before it. One released 4 cycles before it lets
  // the capture logic run three cycles before the block takes the edge.
  // The last point falls 8 cycles before the pulse and ends 8 cycles
  // after it.
  typedef struct {
    string name;
    int    release_cycle;
    int    low_edges;
  } reset_point_t;

  localparam int POINTS = 7;

  reset_point_t reset_points[POINTS] = '{
    '{"released in the middle of the window",                 1972, RESET_EDGES},
    '{"released 3.5 lines before the vsync pulse",            -560, RESET_EDGES},
    '{"released just under one line before the vsync pulse",  -150, RESET_EDGES},
    '{"released 4 capture cycles before the vsync pulse",       -4, RESET_EDGES},
    '{"released inside the vsync pulse",                       240, RESET_EDGES},
    '{"released 8 capture cycles after the vsync pulse",       328, RESET_EDGES},
    '{"held low across the vsync pulse",                       328, 336}
  };

  // Wherever the reset falls, the frame it cuts may be dropped, and the
  // first frame start after it only opens a frame. That frame is the first
  // whole one and is closed one source frame later. Its close word is read
  // about 60 ns after the closing edge, and the reader takes it at the next
  // output frame start, less than one output frame (38.4 us) later. The
  // source frame is 46.7 us, so the frame must be shown before the second
  // source frame after it starts.
  task automatic reset_at_point(int entry, reset_point_t point);
    test_case  mode;
    string     step;
    longint    planned;
    int        first;
    int        opened;
    bit [31:0] lines;
    bit [31:0] polarity;
    bit [31:0] widths;
    mode    = cases[u_source.case_index];
    step    = $sformatf("capture reset %s, vsync active %s, capture running", point.name, level_text(mode.src_vsync_high));
    planned = (2 * longint'(point.release_cycle) + frame_pixels(mode)) % frame_pixels(mode);
    wait_capture_running(12);
    first = divider_values.size();
    hold_mode(step);
    capture_reset_at(planned, point.low_edges, 1'b1);
    if (release_position != planned)
      fail($sformatf("%s: the reset ended at pixel %0d of the frame, planned %0d", step, release_position, planned));

    // measurement of the first whole frame
    wait_source_frames(1);
    opened = frames.size() - 1;
    wait_source_frames(1);
    wait_cycles(64);
    u_config.read_register(REG_MEAS_LINES, lines);
    u_config.read_register(REG_MEAS_POLARITY, polarity);
    u_config.read_register(REG_MEAS_SYNC_WIDTH, widths);
    if (int'(lines) != mode.src_v_total || polarity != {30'd0, mode.src_vsync_high, mode.src_hsync_high} ||
        int'(widths[26:16]) != mode.src_v_sync)
      fail($sformatf("%s: MEAS_LINES %0d, MEAS_POLARITY 0x%0x and vsync width %0d lines after source frame %0d, expected %0d, 0x%0x and %0d",
                     step, lines, polarity, widths[26:16], opened, mode.src_v_total,
                     {mode.src_vsync_high, mode.src_hsync_high}, mode.src_v_sync));

    // publication and take
    while (!(frames[opened].publish_seen && frames[opened].displayed) && frames.size() <= opened + 2)
      @(posedge core_clk);
    if (!(frames[opened].publish_seen && frames[opened].displayed))
      fail($sformatf("%s: source frame %0d was %s when source frame %0d started", step, opened,
                     !frames[opened].written ? "not captured" :
                     !frames[opened].publish_seen ? "captured but not published" : "published but not shown",
                     opened + 2));
    release_mode();
    if (!loss_seen)
      check_status(entry, step);
    note($sformatf("%s: reset ended at pixel %0d, source frame %0d opened with MEAS_LINES %0d, MEAS_POLARITY 0x%0x and vsync width %0d, %s",
                   step, release_position, opened, lines, polarity, widths[26:16],
                   divider_values.size() == first ? "pll_div held" : {"pll_div took", divider_text(first)}));
  endtask

  task automatic run_capture_reset_positions();
    load_modes();
    start_capture();
    foreach (reset_points[point])
      reset_at_point(MAIN_ENTRY, reset_points[point]);
    switch_to_vsync_low();
    foreach (reset_points[point])
      reset_at_point(LOW_ENTRY, reset_points[point]);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  string test_name = "";

  // The check stops here when it cannot run, with no verdict
  function automatic void cannot_run(string message);
    $display("CAPTURE NOT RUN: %s", message);
    $finish;
  endfunction

  task automatic finish_run();
    note($sformatf("%0d output frames, %0d checked, %0d source frames", output_frames, u_video.checked_frames, frames.size()));
    if (!assertions_armed)
      fail("the RTL assertions were never armed");
    if (error_count == 0)
      $display("CAPTURE PASS %s", test_name);
    else
      $display("CAPTURE FAIL %s (%0d errors)", test_name, error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------------------

  initial begin
    longint limit_us;
    $timeformat(-9, 1, " ns", 0);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      cannot_run("no case named with +test=NAME");
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 6000;
    fork
      begin
        #(real'(limit_us) * 1000.0);
        fail($sformatf("watchdog: case %s did not finish in %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    note($sformatf("case %s, core_clk %.3f ns", test_name, core_period_ns));
    case (test_name)
      "capture_reset_near_vsync": run_capture_reset_near_vsync();
      "hsync_period_saturation":  run_hsync_period_saturation();
      "capture_reset_near_hsync": run_capture_reset_near_hsync();
      "capture_reset_positions":  run_capture_reset_positions();
      default:                    cannot_run($sformatf("unknown case %s", test_name));
    endcase
  end

endmodule
