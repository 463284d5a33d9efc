// ==========================================================================
// frc_reset_check.sv  Four-state check of the outputs around reset
// ==========================================================================

`timescale 1ns/1ps

module frc_reset_check;

  localparam realtime CORE_PERIOD  = 7.5ns;
  localparam realtime CAP_PERIOD   = 12.12ns;
  localparam int      CHECK_CYCLES = 4000;
  localparam realtime WATCHDOG     = 100us;

  // Both resets start low and are released apart, the core first, off
  // either clock edge
  localparam realtime CORE_RELEASE = 6 * CORE_PERIOD + 1.3ns;
  localparam realtime CAP_RELEASE  = 9 * CAP_PERIOD + 2.9ns;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic cap_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cap_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CAP_PERIOD / 2) cap_clk = ~cap_clk;

  initial begin
    #(CORE_RELEASE);
    core_rst_n = 1'b1;
  end

  initial begin
    #(CAP_RELEASE);
    cap_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Block with quiet inputs
  // ------------------------------------------------------------------------

  logic [23:0] adc_pixel0    = '0;
  logic [23:0] adc_pixel1    = '0;
  logic        adc_hsync     = 1'b0;
  logic        adc_vsync     = 1'b0;
  logic        pll_lock      = 1'b0;
  logic        axi_awready   = 1'b1;
  logic        axi_wready    = 1'b1;
  logic [1:0]  axi_bresp     = '0;
  logic        axi_bvalid    = 1'b0;
  logic        axi_arready   = 1'b1;
  logic [63:0] axi_rdata     = '0;
  logic [1:0]  axi_rresp     = '0;
  logic        axi_rlast     = 1'b0;
  logic        axi_rvalid    = 1'b0;
  logic [31:0] cfg_req_data  = '0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_rsp_ready = 1'b1;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;

  logic [11:0] pll_div;
  logic [4:0]  pll_phase;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_rready;
  logic [23:0] vid_data;
  logic        vid_hsync;
  logic        vid_vsync;
  logic        vid_de;
  logic        cfg_req_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_valid;
  logic [7:0]  scan_out;

  frc u_frc (.*);

  // ------------------------------------------------------------------------
  // Failure record
  // ------------------------------------------------------------------------

  // Only the first failure of each output is reported in full, the rest
  // are counted for the summary
  int unsigned failures = 0;
  realtime     first_failure [string];
  int unsigned failure_count [string];

  function automatic void fail(string name, string reason);
    if (!first_failure.exists(name)) begin
      first_failure[name] = $realtime;
      failure_count[name] = 0;
      $error("reset_check: %s %s at %0.3f ns", name, reason, $realtime);
    end
    failure_count[name] = failure_count[name] + 1;
    failures = failures + 1;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value))
      fail(name, $sformatf("is unknown (%b)", value));
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0)
      fail(name, $sformatf("is %b in reset, must be 0", value));
  endfunction

  // ------------------------------------------------------------------------
  // Core edges since the reset release
  // ------------------------------------------------------------------------

  // The logic runs from the third rising edge after the release, so the
  // valid and ready outputs must still be low as sampled at the first two
  int unsigned release_edges = 0;
  int unsigned checked_cycles = 0;
  int unsigned active_cycles = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      release_edges <= 0;
    else if (release_edges < 2)
      release_edges <= release_edges + 1;
  end

  // The capture reset is sampled on cap_clk, so capture-domain outputs (the
  // cap_clk scan chain's end) are judged once it has been seen at two edges
  int unsigned capture_reset_edges = 0;

  always @(posedge cap_clk) begin
    if (!cap_rst_n && capture_reset_edges < 2)
      capture_reset_edges <= capture_reset_edges + 1;
  end

  // ------------------------------------------------------------------------
  // Checks, sampled mid-cycle
  // ------------------------------------------------------------------------

  always @(negedge core_clk) begin
    logic in_reset;

    in_reset = !core_rst_n || release_edges < 2;

    // low in reset
    if (in_reset) begin
      expect_low("axi_awvalid", axi_awvalid);
      expect_low("axi_wvalid", axi_wvalid);
      expect_low("axi_bready", axi_bready);
      expect_low("axi_arvalid", axi_arvalid);
      expect_low("axi_rready", axi_rready);
      expect_low("cfg_req_ready", cfg_req_ready);
      expect_low("cfg_rsp_valid", cfg_rsp_valid);
    end

    // AXI control
    expect_known("axi_awvalid", axi_awvalid);
    expect_known("axi_awlen", axi_awlen);
    expect_known("axi_awsize", axi_awsize);
    expect_known("axi_awburst", axi_awburst);
    expect_known("axi_wvalid", axi_wvalid);
    expect_known("axi_wstrb", axi_wstrb);
    expect_known("axi_wlast", axi_wlast);
    expect_known("axi_bready", axi_bready);
    expect_known("axi_arvalid", axi_arvalid);
    expect_known("axi_arlen", axi_arlen);
    expect_known("axi_arsize", axi_arsize);
    expect_known("axi_arburst", axi_arburst);
    expect_known("axi_rready", axi_rready);

    // video, configuration, PLL and scan control
    expect_known("vid_hsync", vid_hsync);
    expect_known("vid_vsync", vid_vsync);
    expect_known("vid_de", vid_de);
    expect_known("cfg_req_ready", cfg_req_ready);
    expect_known("cfg_rsp_valid", cfg_rsp_valid);
    expect_known("pll_div", pll_div);
    expect_known("pll_phase", pll_phase);
    if (capture_reset_edges >= 2)
      expect_known("scan_out", scan_out);

    // data where its qualifier marks it valid
    if (axi_awvalid === 1'b1)
      expect_known("axi_awaddr", axi_awaddr);
    if (axi_wvalid === 1'b1)
      expect_known("axi_wdata", axi_wdata);
    if (axi_arvalid === 1'b1)
      expect_known("axi_araddr", axi_araddr);
    if (cfg_rsp_valid === 1'b1)
      expect_known("cfg_rsp_data", cfg_rsp_data);

    // Video data is zero outside active video, so it is known in every cycle
    if (vid_de === 1'b1) begin
      expect_known("vid_data", vid_data);
      active_cycles = active_cycles + 1;
    end
    else if (vid_data !== '0) begin
      fail("vid_data", $sformatf("is %h outside active video, must be 0", vid_data));
    end

    if (!in_reset)
      checked_cycles = checked_cycles + 1;
  end

  // ------------------------------------------------------------------------
  // Run and verdict
  // ------------------------------------------------------------------------

  initial begin
    wait (checked_cycles >= CHECK_CYCLES && cap_rst_n);

    $display("reset_check: %0d core cycles checked after reset, %0d in active video",
             checked_cycles, active_cycles);
    if (failures == 0) begin
      $display("reset_check: PASS");
    end
    else begin
      foreach (first_failure[name])
        $display("reset_check: %s unknown or wrong in %0d cycles, first at %0.3f ns",
                 name, failure_count[name], first_failure[name]);
      $error("reset_check: %0d failures", failures);
      $display("reset_check: FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("reset_check: watchdog expired after %0.3f ns", $realtime);
    $display("reset_check: FAIL");
    $finish;
  end

endmodule
