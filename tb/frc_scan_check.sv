// ==========================================================================
// frc_scan_check.sv  Scan shift through every chain of a netlist
// ==========================================================================

`timescale 1ns/1ps

module frc_scan_check;

  localparam int      CHAINS        = 8;
  localparam int      STREAM_BITS   = 8192;
  localparam int      TAIL_BITS     = 64;
  localparam int      DOMAIN_CYCLES = 16;
  localparam int      CAPTURES      = 64;
  localparam realtime WATCHDOG      = 2ms;

  // ------------------------------------------------------------------------
  // Block in shift mode
  // ------------------------------------------------------------------------

  // Both clocks run at 40 ns, cap_clk 15 ns behind core_clk. The inputs
  // change and the outputs are sampled while neither clock rises.
  logic core_clk   = 1'b0;
  logic cap_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_rst_n  = 1'b1;

  logic [23:0] adc_pixel0    = '0;
  logic [23:0] adc_pixel1    = '0;
  logic        adc_hsync     = 1'b0;
  logic        adc_vsync     = 1'b0;
  logic        pll_lock      = 1'b0;
  logic        axi_awready   = 1'b0;
  logic        axi_wready    = 1'b0;
  logic [1:0]  axi_bresp     = '0;
  logic        axi_bvalid    = 1'b0;
  logic        axi_arready   = 1'b0;
  logic [63:0] axi_rdata     = '0;
  logic [1:0]  axi_rresp     = '0;
  logic        axi_rlast     = 1'b0;
  logic        axi_rvalid    = 1'b0;
  logic [31:0] cfg_req_data  = '0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_rsp_ready = 1'b0;
  logic        scan_en       = 1'b1;
  logic        scan_mode     = 1'b1;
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
  // Chain table
  // ------------------------------------------------------------------------

  int unsigned chain_length   [CHAINS];
  bit          chain_inverted [CHAINS];
  bit          chain_on_cap   [CHAINS];
  int unsigned longest = 0;

  int unsigned capture_count = 0;
  int unsigned capture_chain  [CAPTURES];
  int unsigned capture_offset [CAPTURES];
  bit          capture_value  [CAPTURES];
  int unsigned unload_cycles = 0;

  // The table comes from the netlist trace. A missing entry ends the run
  // without a verdict, so the script reports that it could not run.
  function automatic bit read_table();
    int unsigned value;
    string       text;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value == 0)
        return 1'b0;
      chain_length[chain] = value;
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value))
        return 1'b0;
      chain_inverted[chain] = value[0];
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%d", chain), value))
        return 1'b0;
      chain_on_cap[chain] = value[0];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end

    if (!$value$plusargs("captures=%d", capture_count) || capture_count > CAPTURES)
      return 1'b0;
    for (int index = 0; index < capture_count; index++) begin
      int unsigned chain;
      int unsigned offset;
      int unsigned bit_value;

      if (!$value$plusargs($sformatf("capture_%0d=%%s", index), text))
        return 1'b0;
      if ($sscanf(text, "%d:%d:%d", chain, offset, bit_value) != 3 || chain >= CHAINS)
        return 1'b0;
      capture_chain[index]  = chain;
      capture_offset[index] = offset;
      capture_value[index]  = bit_value[0];
      if (offset + 1 > unload_cycles)
        unload_cycles = offset + 1;
    end

    return longest + TAIL_BITS + 2 * DOMAIN_CYCLES + unload_cycles < STREAM_BITS;
  endfunction

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR sequence, so neither a length
  // error nor an exchange of two chains can line up by chance
  bit          stream [CHAINS][STREAM_BITS];
  int unsigned pushed [CHAINS];

  function automatic void make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;

      state = 16'hace1 ^ (16'h1021 * (chain + 1));
      for (int index = 0; index < STREAM_BITS; index++) begin
        stream[chain][index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      pushed[chain] = 0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Failure record
  // ------------------------------------------------------------------------

  int unsigned failures = 0;
  int unsigned chain_failures [CHAINS];
  int unsigned chain_checked  [CHAINS];
  int unsigned captures_checked = 0;

  function automatic void fail_chain(int chain, string phase, logic expected, logic actual);
    if (chain_failures[chain] == 0)
      $error("scan_check: scan_out[%0d] is %b, must be %b, %s, bit %0d of %0d shifted, at %0.3f ns",
             chain, actual, expected, phase, int'(pushed[chain]) - int'(chain_length[chain]),
             pushed[chain], $realtime);
    chain_failures[chain] = chain_failures[chain] + 1;
    failures = failures + 1;
  endfunction

  // ------------------------------------------------------------------------
  // Cycle
  // ------------------------------------------------------------------------

  task automatic cycle(bit core_pulse, bit cap_pulse, bit shift);
    scan_en = shift;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][pushed[chain]];

    #5ns;
    cap_clk = 1'b0;
    #5ns;
    core_clk = core_pulse;
    #15ns;
    cap_clk = cap_pulse;
    #5ns;
    core_clk = 1'b0;
    #8ns;

    if (shift) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_on_cap[chain] ? cap_pulse : core_pulse)
          pushed[chain] = pushed[chain] + 1;
    end
  endtask

  // Each output shows its input delayed by the chain length
  function automatic void check_shift(string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;

      if (pushed[chain] < chain_length[chain])
        continue;
      expected = stream[chain][pushed[chain] - chain_length[chain]] ^ chain_inverted[chain];
      if (scan_out[chain] !== expected)
        fail_chain(chain, phase, expected, scan_out[chain]);
      chain_checked[chain] = chain_checked[chain] + 1;
    end
  endfunction

  function automatic void check_capture(int unsigned offset);
    for (int index = 0; index < capture_count; index++) begin
      int unsigned chain;

      if (capture_offset[index] != offset)
        continue;
      chain = capture_chain[index];
      if (scan_out[chain] !== capture_value[index]) begin
        $error("scan_check: capture %0d on chain %0d is %b at scan_out after %0d shifts, must be %b",
               index, chain, scan_out[chain], offset, capture_value[index]);
        failures = failures + 1;
      end
      captures_checked = captures_checked + 1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Run and verdict
  // ------------------------------------------------------------------------

  initial begin
    if (!read_table()) begin
      $display("scan_check: chain table missing, incomplete or too long");
      $finish;
    end
    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failures[chain] = 0;
      chain_checked[chain] = 0;
    end

    // shift through both domains
    for (int count = 0; count < longest + TAIL_BITS; count++) begin
      cycle(1'b1, 1'b1, 1'b1);
      check_shift("shift");
    end

    // one domain at a time, so a chain on the wrong clock shows
    for (int count = 0; count < DOMAIN_CYCLES; count++) begin
      cycle(1'b1, 1'b0, 1'b1);
      check_shift("core_clk alone");
    end
    for (int count = 0; count < DOMAIN_CYCLES; count++) begin
      cycle(1'b0, 1'b1, 1'b1);
      check_shift("cap_clk alone");
    end

    // one capture clock, then unload the flops with a tied data input
    if (capture_count > 0) begin
      cycle(1'b1, 1'b1, 1'b0);
      check_capture(0);
      for (int offset = 1; offset < unload_cycles; offset++) begin
        cycle(1'b1, 1'b1, 1'b1);
        check_capture(offset);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_check: chain %0d on %s, %0d flops, %0d bits checked, %0d wrong",
               chain, chain_on_cap[chain] ? "cap_clk" : "core_clk", chain_length[chain],
               chain_checked[chain], chain_failures[chain]);
      if (chain_checked[chain] < TAIL_BITS) begin
        $error("scan_check: chain %0d had only %0d bits checked", chain, chain_checked[chain]);
        failures = failures + 1;
      end
    end
    $display("scan_check: %0d of %0d capture flops checked", captures_checked, capture_count);
    if (captures_checked != capture_count) begin
      $error("scan_check: capture flops left unchecked");
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("scan_check: PASS");
    end
    else begin
      $error("scan_check: %0d failures", failures);
      $display("scan_check: FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $error("scan_check: watchdog expired after %0.3f ns", $realtime);
    $display("scan_check: FAIL");
    $finish;
  end

endmodule
