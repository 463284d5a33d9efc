// ==========================================================================
// frc_cea861_check.sv  CEA-861 1080p60 output raster against the model
// ==========================================================================

module frc_cea861_check;

  import frc_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Raster file
  // ------------------------------------------------------------------------

  // Register values and the reference model's port figures, as written by
  // the model. A second file may replace register values for the writes
  // alone, so the port is still judged against the model's figures.
  string raster_file  = "tests/cases/cea861/raster.txt";
  string program_file = "";
  int    expected[string];
  int    programmed[string];
  bit    raster_loaded = 1'b0;

  // The check stops here when an input is missing, with no verdict
  function automatic void cannot_run(string message);
    $display("CEA861 NOT RUN: %s", message);
    $finish;
  endfunction

  function automatic void read_keys(string path, ref int keys[string]);
    int    fd;
    string line;
    string key;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0)
      cannot_run($sformatf("cannot open %s", path));
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d", key, value) == 2)
        keys[key] = value;
    end
    $fclose(fd);
  endfunction

  function automatic int model_value(string key);
    if (!expected.exists(key))
      cannot_run($sformatf("%s holds no %s", raster_file, key));
    return expected[key];
  endfunction

  // Vertical registers come last, in the order of the raster switch
  localparam int REGISTER_COUNT = 9;
  localparam int VERTICAL_FIRST = 5;
  string register_keys[REGISTER_COUNT] = '{
    "out_h_total", "out_h_active", "out_h_sync_start", "out_h_sync_end", "out_polarity",
    "out_v_active", "out_v_sync_start", "out_v_sync_end", "out_v_total"};
  localparam bit [7:0] REGISTER_ADDRESSES[REGISTER_COUNT] = '{
    REG_OUT_H_TOTAL, REG_OUT_H_ACTIVE, REG_OUT_H_SYNC_START, REG_OUT_H_SYNC_END, REG_OUT_POLARITY,
    REG_OUT_V_ACTIVE, REG_OUT_V_SYNC_START, REG_OUT_V_SYNC_END, REG_OUT_V_TOTAL};

  // model figures, held in variables for the port checks of every cycle
  int frame_cycles;
  int line_cycles;
  int pixels_per_line;
  int active_lines;
  int active_pixels;
  int hsync_start;
  int hsync_end;
  int hsync_pulses;
  bit hsync_high;
  int vsync_start_line;
  int vsync_end_line;
  int vsync_pulses;
  bit vsync_high;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("raster=%s", raster_file));
    void'($value$plusargs("program=%s", program_file));
    read_keys(raster_file, expected);
    foreach (register_keys[index])
      programmed[register_keys[index]] = model_value(register_keys[index]);
    if (program_file != "") begin
      int changes[string];
      read_keys(program_file, changes);
      if (changes.num() == 0)
        cannot_run($sformatf("%s changes no register", program_file));
      foreach (changes[key]) begin
        if (!programmed.exists(key))
          cannot_run($sformatf("%s names %s, which is no raster register", program_file, key));
        programmed[key] = changes[key];
        note($sformatf("%s programmed as %0d, the model's raster has %0d", key, changes[key], expected[key]));
      end
    end
    frame_cycles     = model_value("frame_cycles");
    line_cycles      = model_value("line_cycles");
    pixels_per_line  = model_value("active_pixels_per_line");
    active_lines     = model_value("active_lines");
    active_pixels    = model_value("active_pixels");
    hsync_start      = model_value("hsync_start");
    hsync_end        = model_value("hsync_end");
    hsync_pulses     = model_value("hsync_pulses");
    hsync_high       = model_value("hsync_high") != 0;
    vsync_start_line = model_value("vsync_start_line");
    vsync_end_line   = model_value("vsync_end_line");
    vsync_pulses     = model_value("vsync_pulses");
    vsync_high       = model_value("vsync_high") != 0;

    // The figures count from the first active pixel of a frame, so they
    // pin the raster only where the model puts that pixel at h = 0, v = 0
    if (model_value("active_first_pixel") != 0 || model_value("active_first_line") != 0)
      cannot_run("the model's active window does not start at h = 0, v = 0");
    core_period_ns = real'(model_value("core_period_ps")) / 1000.0;
    raster_loaded  = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_clk;
  logic cap_rst_n  = 1'b1;

  initial begin
    wait (raster_loaded);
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
  // Testbench state the surroundings share
  // ------------------------------------------------------------------------

  always @(negedge cap_rst_n)
    capture_reset_cycles.push_back(core_cycle);

  always @(negedge core_rst_n) begin
    disable_cycles.push_back(core_cycle);
    u_source.edges_unmeasured = 2;
  end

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
  // Port measurement
  // ------------------------------------------------------------------------

  // Lines are judged from two lines after the bring-up raster is written,
  // and frames from the first rise of vid_de after an active vsync edge
  // once the monitor has started, which is where the monitor locks.
  // Positions count from the last rise of vid_de, which is h = 0 of an
  // active line. Any fault ends the run at once, since every later line
  // would repeat it.
  longint armed_cycle    = -1;
  bit     frames_armed   = '0;
  bit     vsync_seen     = '0;
  longint line_start     = -1;
  longint frame_start    = -1;
  int     whole_frames   = '0;
  bit     previous_de    = '0;
  bit     previous_hsync = '0;
  bit     previous_vsync = '0;

  // counts of the frame in progress
  longint frame_de_cycles = '0;
  int     frame_de_lines  = '0;
  int     frame_hsyncs    = '0;
  int     frame_vsyncs    = '0;
  int     seen_hsync_start = -1;
  int     seen_hsync_end   = -1;
  int     seen_vsync_start = -1;
  int     seen_vsync_end   = -1;

  // The pulse level is the level of the shorter run of each sync
  longint hsync_edge       = -1;
  longint vsync_edge       = -1;
  bit     seen_hsync_level = '0;
  bit     seen_vsync_level = '0;

  // figures of the checked frames, which show captured frames
  localparam int CHECKED_FRAMES = 2;
  bit     check_requested = '0;
  bit     checking        = '0;
  int     checked_frames  = '0;
  longint checked_period[CHECKED_FRAMES];
  longint checked_pixels[CHECKED_FRAMES];
  int     checked_lines[CHECKED_FRAMES];
  int     checked_hsync[CHECKED_FRAMES][2];
  int     checked_vsync[CHECKED_FRAMES][2];
  bit     checked_levels[CHECKED_FRAMES][2];

  function automatic void raster_fault(string message);
    fail(message);
    $display("CEA861 FAIL (raster fault, run stopped)");
    $finish;
  endfunction

  function automatic string level_name(bit high);
    return high ? "high" : "low";
  endfunction

  function automatic void frame_ends(longint cycle);
    longint period;
    period = cycle - frame_start;
    if (period != frame_cycles)
      raster_fault($sformatf("output frame of %0d cycles, the model's raster has %0d", period, frame_cycles));
    if (frame_de_lines != active_lines)
      raster_fault($sformatf("output frame with %0d active lines, the model's raster has %0d", frame_de_lines, active_lines));
    if (frame_de_cycles != active_pixels)
      raster_fault($sformatf("output frame with %0d active pixels, the model's raster has %0d", frame_de_cycles, active_pixels));
    if (frame_hsyncs != hsync_pulses || frame_vsyncs != vsync_pulses)
      raster_fault($sformatf("output frame with %0d hsync and %0d vsync pulses, the model's raster has %0d and %0d",
                             frame_hsyncs, frame_vsyncs, hsync_pulses, vsync_pulses));
    if (seen_hsync_level != hsync_high || seen_vsync_level != vsync_high)
      raster_fault($sformatf("hsync pulses %s and vsync pulses %s, the model's raster has them %s and %s",
                             level_name(seen_hsync_level), level_name(seen_vsync_level),
                             level_name(hsync_high), level_name(vsync_high)));
    whole_frames++;
    note($sformatf("output frame %0d: %0d cycles, %0d active lines, %0d active pixels, hsync %0d to %0d, vsync lines %0d to %0d",
                   whole_frames, period, frame_de_lines, frame_de_cycles, seen_hsync_start, seen_hsync_end,
                   seen_vsync_start, seen_vsync_end));
    if (checking && checked_frames < CHECKED_FRAMES) begin
      checked_period[checked_frames]    = period;
      checked_pixels[checked_frames]    = frame_de_cycles;
      checked_lines[checked_frames]     = frame_de_lines;
      checked_hsync[checked_frames]     = '{seen_hsync_start, seen_hsync_end};
      checked_vsync[checked_frames]     = '{seen_vsync_start, seen_vsync_end};
      checked_levels[checked_frames]    = '{seen_hsync_level, seen_vsync_level};
      checked_frames++;
    end
  endfunction

  function automatic void frame_begins(longint cycle);
    if (frame_start >= 0)
      frame_ends(cycle);
    if (check_requested && !checking) begin
      checking = 1'b1;
      note("first checked output frame starts");
    end
    frame_start     = cycle;
    frame_de_cycles = 0;
    frame_de_lines  = 0;
    frame_hsyncs    = 0;
    frame_vsyncs    = 0;
  endfunction

  always @(posedge core_clk) begin
    longint cycle;
    longint position;
    cycle = core_cycle;
    if (armed_cycle >= 0 && cycle >= armed_cycle && core_rst_n) begin

      // active video
      if (vid_de && !previous_de) begin
        if (line_start >= 0 && (cycle - line_start) % line_cycles != 0)
          raster_fault($sformatf("vid_de rises %0d cycles after the last rise, the model's lines are %0d cycles",
                                 cycle - line_start, line_cycles));
        if ((line_start < 0 || cycle - line_start > line_cycles) && frames_armed && (frame_start >= 0 || vsync_seen))
          frame_begins(cycle);
        line_start = cycle;
        frame_de_lines++;
      end
      if (!vid_de && previous_de && line_start >= 0 && cycle - line_start != pixels_per_line)
        raster_fault($sformatf("vid_de high for %0d cycles, the model's lines have %0d active pixels",
                               cycle - line_start, pixels_per_line));
      if (vid_de)
        frame_de_cycles++;

      // hsync edges, at their pixel of the line
      if (vid_hsync != previous_hsync && line_start >= 0) begin
        if (hsync_edge >= 0 && 2 * (cycle - hsync_edge) < line_cycles)
          seen_hsync_level = previous_hsync;
        hsync_edge = cycle;
        position = (cycle - line_start) % line_cycles;
        if (vid_hsync == hsync_high) begin
          seen_hsync_start = int'(position);
          frame_hsyncs++;
          if (position != hsync_start)
            raster_fault($sformatf("hsync goes active (%s) at pixel %0d of the line, the model's raster starts it at %0d",
                                   level_name(vid_hsync), position, hsync_start));
        end else begin
          seen_hsync_end = int'(position);
          if (position != hsync_end)
            raster_fault($sformatf("hsync goes inactive (%s) at pixel %0d of the line, the model's raster ends it at %0d",
                                   level_name(vid_hsync), position, hsync_end));
        end
      end

      // vsync edges, at h = 0 of their line of the frame
      if (vid_vsync != previous_vsync) begin
        if (vsync_edge >= 0 && 2 * (cycle - vsync_edge) < frame_cycles)
          seen_vsync_level = previous_vsync;
        vsync_edge = cycle;
        if (vid_vsync == vsync_high && frames_armed)
          vsync_seen = 1'b1;
        position = line_start >= 0 ? (cycle - line_start) % line_cycles : 0;
        if (position != 0)
          raster_fault($sformatf("vsync changes at pixel %0d of a line, the model's raster changes it at h = 0", position));
        if (frame_start >= 0) begin
          position = (cycle - frame_start) / line_cycles;
          if (vid_vsync == vsync_high) begin
            seen_vsync_start = int'(position);
            frame_vsyncs++;
            if (position != vsync_start_line)
              raster_fault($sformatf("vsync goes active (%s) at line %0d, the model's raster starts it at line %0d",
                                     level_name(vid_vsync), position, vsync_start_line));
          end else begin
            seen_vsync_end = int'(position);
            if (position != vsync_end_line)
              raster_fault($sformatf("vsync goes inactive (%s) at line %0d, the model's raster ends it at line %0d",
                                     level_name(vid_vsync), position, vsync_end_line));
          end
        end
      end
    end
    previous_de    = vid_de;
    previous_hsync = vid_hsync;
    previous_vsync = vid_vsync;
  end

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  test_case main_case;
  longint   pixel_ps     = 6060;
  int       safe_divider = '0;
  localparam int MAIN_ENTRY = 2;
  localparam bit [31:0] SLOT_BASES[3] = '{32'h2100_0000, 32'h0080_0000, 32'h1340_0000};

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic int hsync_period_cycles(test_case source);
    real line_ns;
    line_ns = real'(source.src_h_total) * real'(pixel_ps) / 1000.0;
    return int'(line_ns / core_period_ns);
  endfunction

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

  // The bring-up raster has the model's lines but frames of 10 lines, so
  // the vertical coefficient words, which wait for vertical blanking, load
  // at once and the monitor locks within two of them. Its 8 blanking lines
  // are the least that the registers allow.
  localparam int BRING_UP_V_TOTAL      = 10;
  localparam int BRING_UP_V_ACTIVE     = 2;
  localparam int BRING_UP_V_SYNC_START = 4;
  localparam int BRING_UP_V_SYNC_END   = 6;

  task automatic program_bring_up_raster();
    for (int index = 0; index < VERTICAL_FIRST; index++)
      u_config.write_register(REGISTER_ADDRESSES[index], 32'(programmed[register_keys[index]]));
    u_config.write_register(REG_OUT_V_TOTAL,      32'(BRING_UP_V_TOTAL));
    u_config.write_register(REG_OUT_V_ACTIVE,     32'(BRING_UP_V_ACTIVE));
    u_config.write_register(REG_OUT_V_SYNC_START, 32'(BRING_UP_V_SYNC_START));
    u_config.write_register(REG_OUT_V_SYNC_END,   32'(BRING_UP_V_SYNC_END));
    armed_cycle = core_cycle + 2 * line_cycles;
  endtask

  // The monitor follows the model's raster, whatever was programmed
  task automatic start_monitor();
    u_video.h_total      = expected["out_h_total"];
    u_video.h_active     = expected["out_h_active"];
    u_video.h_sync_start = expected["out_h_sync_start"];
    u_video.h_sync_end   = expected["out_h_sync_end"];
    u_video.v_total      = expected["out_v_total"];
    u_video.v_active     = expected["out_v_active"];
    u_video.v_sync_start = expected["out_v_sync_start"];
    u_video.v_sync_end   = expected["out_v_sync_end"];
    u_video.hsync_high   = expected["out_polarity"] & 1;
    u_video.vsync_high   = (expected["out_polarity"] >> 1) & 1;
    u_video.background   = 24'(main_case.background);
    u_video.start();
    frames_armed = 1'b1;
  endtask

  // The monitor locks at line 0 of a bring-up frame. The vertical registers
  // then change within that line, before line 2 would start the blanking
  // of the bring-up raster, so the frame runs on as the first whole frame
  // of the model's raster.
  task automatic switch_raster();
    longint lock_cycle;
    wait (raster_locked);
    lock_cycle = core_cycle;
    for (int index = VERTICAL_FIRST; index < REGISTER_COUNT; index++)
      u_config.write_register(REGISTER_ADDRESSES[index], 32'(programmed[register_keys[index]]));
    if (core_cycle - lock_cycle >= line_cycles)
      fail($sformatf("the raster switch took %0d cycles, more than the line it must fall in", core_cycle - lock_cycle));
    note($sformatf("raster switched %0d cycles after the monitor locked", core_cycle - lock_cycle));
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

  // Tables and background go in under the bring-up raster. Capture is
  // enabled only under the model's raster, because the steps are taken
  // from OUT_V_ACTIVE at the match, and after the monitor has locked, so
  // the reader's first take falls in a frame that the monitor follows.
  task automatic configure_output();
    program_bring_up_raster();
    u_config.write_register(REG_BACKGROUND, 32'(main_case.background));
    load_coefficients();
    note("tables loaded under the bring-up raster");
  endtask

  // The phase is set by hand at the sharp one, so no frame is blurred
  task automatic configure_capture();
    for (int slot = 0; slot < 3; slot++) begin
      u_config.write_register(REG_SLOT_BASE0 + 8'(slot), SLOT_BASES[slot]);
      slot_base[slot] = SLOT_BASES[slot];
    end
    u_config.write_register(REG_SAFE_DIVIDER, 32'(safe_divider));
    u_config.write_register(REG_H_OFFSET, 32'(main_case.h_offset));
    u_config.write_register(REG_V_OFFSET, 32'(main_case.v_offset));
    u_config.write_register(REG_PHASE, 32'(sharp_phase));
    use_model      = 1'b1;
    model_h_active = expected["out_h_active"];
    model_v_active = expected["out_v_active"];
    model_h_offset = main_case.h_offset;
    model_v_offset = main_case.v_offset;
    model_htaps    = main_case.htaps;
    model_vcoef    = main_case.vcoef;
    model_hcoef    = main_case.hcoef;
    wait_cycles(4);
    overclock_allowed = 1'b0;
    write_mode_entry(MAIN_ENTRY, main_case);
    u_config.write_register(REG_CONTROL, 32'h1);
    note("capture enabled");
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

  // In the vertical blanking after the take, once the reader has fetched
  // from a slot that holds a frame of the pattern
  task automatic wait_pattern_shown_next();
    forever begin
      @(posedge core_clk);
      if (raster_locked && raster_v >= expected["out_v_active"] && display_frame >= 0 &&
          frames[display_frame].frame >= 0 && !frames[display_frame].junk_allowed)
        return;
    end
  endtask

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  function automatic string figure_list(longint first, longint second);
    return $sformatf("%0d %0d", first, second);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d whole output frames held to the raster, %0d of them checked with a captured frame shown",
                   whole_frames, checked_frames));
    if (!assertions_armed)
      fail("the RTL assertions were never armed");
    if (error_count == 0)
      $display("CEA861 PASS");
    else
      $display("CEA861 FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic report_figures();
    longint  stalls;
    real     ratio;
    bit [31:0] underruns;
    bit [31:0] overflows;
    u_config.read_register(REG_COUNT_UNDERRUN, underruns);
    u_config.read_register(REG_COUNT_OVERFLOW, overflows);
    stalls = longint'(CHECKED_FRAMES) * longint'(active_pixels) - u_video.scaler_pixels;
    ratio  = u_video.active_cycles == 0 ? 0.0 : real'(u_video.scaler_pixels) / real'(u_video.active_cycles);
    if (u_video.checked_frames != CHECKED_FRAMES)
      fail($sformatf("the video monitor compared %0d frames with the scaler reference, expected %0d",
                     u_video.checked_frames, CHECKED_FRAMES));
    if (stalls != 0)
      fail($sformatf("%0d cycles of active video without the scaler's pixel", stalls));
    if (underruns != 0 || overflows != 0)
      fail($sformatf("COUNT_UNDERRUN %0d and COUNT_OVERFLOW %0d over the checked frames, expected 0", underruns, overflows));
    $display("FIGURE cea861_core_period_ns %.3f", core_period_ns);
    $display("FIGURE cea861_frames_held_to_raster %0d", whole_frames);
    $display("FIGURE cea861_frames_checked %0d", checked_frames);
    $display("FIGURE cea861_frame_period_cycles %s", figure_list(checked_period[0], checked_period[1]));
    $display("FIGURE cea861_active_lines %s", figure_list(checked_lines[0], checked_lines[1]));
    $display("FIGURE cea861_active_pixels_per_frame %s", figure_list(checked_pixels[0], checked_pixels[1]));
    $display("FIGURE cea861_hsync_pixels %0d %0d", checked_hsync[1][0], checked_hsync[1][1]);
    $display("FIGURE cea861_vsync_lines %0d %0d", checked_vsync[1][0], checked_vsync[1][1]);
    $display("FIGURE cea861_sync_polarity hsync %s vsync %s", level_name(checked_levels[1][0]), level_name(checked_levels[1][1]));
    $display("FIGURE cea861_scaler_pixels %0d of %0d", u_video.scaler_pixels, u_video.active_cycles);
    $display("FIGURE cea861_output_pixels_per_cycle %.6f", ratio);
    $display("FIGURE cea861_stalls_in_active_video %0d", stalls);
    $display("FIGURE cea861_count_underrun %0d", underruns);
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    string  source_name;
    longint limit_us;
    wait (raster_loaded);
    if (!$value$plusargs("case=%s", source_name))
      source_name = "workload";
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 70000;
    fork
      begin
        #(real'(limit_us) * 1000.0);
        fail($sformatf("watchdog: no two checked frames in %0d us", limit_us));
        finish_run();
      end
    join_none
    note($sformatf("raster %s, core_clk %.3f ns, source mode of case %s", raster_file, core_period_ns, source_name));

    cases[0] = new();
    cases[0].load(source_name);
    main_case = cases[0];
    safe_divider = (main_case.src_h_total * 7 / 8) & ~1;

    u_source.start(0, pixel_ps, 64'd20_000_000);
    reset_block();
    configure_output();
    start_monitor();
    switch_raster();
    configure_capture();

    wait_capture_running(24);
    u_source.check_phase = 1'b1;
    u_source.start_pattern();

    // counters cleared in the blanking before the first checked frame
    wait_pattern_shown_next();
    u_config.write_register(REG_COUNT_UNDERRUN, 32'h0);
    u_config.write_register(REG_COUNT_OVERFLOW, 32'h0);
    u_video.active_cycles  = 0;
    u_video.scaler_pixels  = 0;
    u_video.checked_frames = 0;
    check_requested = 1'b1;
    while (checked_frames < CHECKED_FRAMES)
      @(posedge core_clk);
    report_figures();
    finish_run();
  end

endmodule
