// ==========================================================================
// capture_fifo_reset_check.sv  Capture FIFO side resets across clock phases
// ==========================================================================

`timescale 1ns/1ps

module capture_fifo_reset_check;

  localparam real CAP_PERIOD  = 12.12;
  localparam int  PHASE_BINS  = 8;
  localparam int  ERROR_LIMIT = 40;

  // Edges closer than this to a capture_enable change are not counted on
  localparam real EDGE_MARGIN = 0.05;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  real core_periods [3] = '{7.50, 7.22, 6.734};
  real core_period      = 7.50;

  logic cap_clk  = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #3.1;
    forever #(CAP_PERIOD / 2.0) cap_clk = ~cap_clk;
  end

  initial begin
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  realtime last_cap_edge = 0;

  always @(posedge cap_clk)
    last_cap_edge = $realtime;

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------

  logic        cap_reset_n     = 1'b1;
  logic        core_rst_n      = 1'b0;
  logic        capture_reset_n = 1'b1;
  logic        capture_enable  = 1'b0;
  logic        scan_mode       = 1'b0;
  logic        write_reset_n;
  logic        read_reset_n;
  logic        write_valid     = 1'b0;
  logic [63:0] write_data      = '0;
  logic        full;
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_ready      = 1'b1;

  capture_fifo u_fifo (.*);

  // ------------------------------------------------------------------------
  // Failure record
  // ------------------------------------------------------------------------

  int unsigned errors = 0;

  function automatic void miss(string text);
    errors++;
    $error("%s (%0.3f ns)", text, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL");
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic [63:0] received [$];

  always @(posedge core_clk) begin
    if (read_reset_n === 1'b1 && read_valid === 1'b1 && read_ready)
      received.push_back(read_data);
  end

  always @(negedge core_clk)
    read_ready <= $urandom_range(3) != 0;

  // ------------------------------------------------------------------------
  // Phase of a change against cap_clk
  // ------------------------------------------------------------------------

  int unsigned phase_hits [2][PHASE_BINS];

  function automatic real cap_phase();
    return ($realtime - last_cap_edge) / CAP_PERIOD;
  endfunction

  function automatic int phase_bin(real phase);
    return int'($floor(phase * PHASE_BINS));
  endfunction

  // Waits for a core_clk edge after which the change, 0.2 ns later, falls
  // in the wanted eighth of the cap_clk period and clear of its edges
  task automatic core_edge_in_bin(int bin);
    real phase;
    forever begin
      @(posedge core_clk);
      #0.2;
      phase = cap_phase();
      if (phase_bin(phase) == bin && phase * CAP_PERIOD > EDGE_MARGIN
          && (1.0 - phase) * CAP_PERIOD > EDGE_MARGIN)
        break;
    end
  endtask

  // ------------------------------------------------------------------------
  // Edge counts
  // ------------------------------------------------------------------------

  // Times of the cap_clk edges after a change, edge 1 being the first that
  // samples the new value
  realtime edge_time [1:8];

  task automatic count_edges();
    for (int index = 1; index <= 8; index++) begin
      @(posedge cap_clk);
      edge_time[index] = $realtime;
    end
  endtask

  function automatic int edge_of(realtime moment);
    for (int index = 1; index <= 8; index++) begin
      if (moment >= edge_time[index] && moment - edge_time[index] < 0.5)
        return index;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------------
  // Capture enable rises
  // ------------------------------------------------------------------------

  // Words are pushed from the rise on. Those taken at edges 1 to 4 are
  // pushed into a side in reset and must never be read. The words pushed
  // at edges 5 to 7, the first after the release, must come out in order.
  int unsigned rises = 0;

  task automatic enable_capture(int bin);
    realtime     release_time = 0;
    logic [63:0] words [3];

    if (write_reset_n !== 1'b0)
      miss($sformatf("write_reset_n is %b before capture_enable rises", write_reset_n));
    received.delete();

    core_edge_in_bin(bin);
    phase_hits[0][bin]++;
    capture_enable = 1'b1;
    write_valid    = 1'b1;
    write_data     = {32'hdead_0000, 32'(rises)};

    fork
      begin
        @(posedge write_reset_n);
        release_time = $realtime;
      end
    join_none

    for (int index = 1; index <= 8; index++) begin
      @(posedge cap_clk);
      edge_time[index] = $realtime;
      #0.2;
      if (index < 4) begin
        write_data = {32'hdead_0000, 32'(index)};
      end else if (index < 7) begin
        words[index - 4] = {$urandom, $urandom};
        write_data       = words[index - 4];
      end else begin
        write_valid = 1'b0;
      end
    end
    disable fork;

    if (edge_of(release_time) != 4)
      miss($sformatf("write side left reset %0.3f ns after edge 1 (edge %0d), expected edge 4",
                     release_time - edge_time[1], edge_of(release_time)));
    rises++;

    repeat (20) @(posedge core_clk);
    if (received.size() != 3 || received[0] !== words[0] || received[1] !== words[1]
        || received[2] !== words[2]) begin
      miss($sformatf("read %0d words after the release, expected the 3 pushed at edges 5 to 7",
                     received.size()));
      foreach (received[index])
        $display("  read %h", received[index]);
    end
    received.delete();
  endtask

  // ------------------------------------------------------------------------
  // Capture disable and core reset
  // ------------------------------------------------------------------------

  // A capture disable leaves a core_clk register. A core reset asserts at
  // any time and clears capture_enable with it.
  int unsigned drops = 0;

  task automatic disable_capture(int bin, bit core_reset);
    realtime clear_time = 0;

    if (write_reset_n !== 1'b1)
      miss($sformatf("write_reset_n is %b before the drop", write_reset_n));

    core_edge_in_bin(bin);
    if (core_reset) begin
      #($urandom_range(0, 3000) / 1000.0);
      if (cap_phase() * CAP_PERIOD <= EDGE_MARGIN || (1.0 - cap_phase()) * CAP_PERIOD <= EDGE_MARGIN)
        #0.2;
      core_rst_n = 1'b0;
    end
    phase_hits[1][phase_bin(cap_phase())]++;
    capture_enable = 1'b0;

    fork
      begin
        @(negedge write_reset_n);
        clear_time = $realtime;
      end
    join_none

    count_edges();
    disable fork;

    if (edge_of(clear_time) < 2 || edge_of(clear_time) > 4)
      miss($sformatf("write side cleared %0.3f ns after edge 1 (edge %0d), expected edge 2 to 4",
                     clear_time - edge_time[1], edge_of(clear_time)));
    if (read_reset_n !== 1'b0)
      miss($sformatf("read_reset_n is %b %s", read_reset_n,
                     core_reset ? "in a core reset" : "after a capture disable"));
    drops++;

    if (core_reset) begin
      repeat (4) @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;

    foreach (core_periods[period_index]) begin
      core_period = core_periods[period_index];
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        // the enable_drop_held rule wants a drop of 16 core cycles or more
        repeat (20) @(posedge core_clk);
        enable_capture((bin + 3 * period_index) % PHASE_BINS);
        repeat (4) @(posedge core_clk);
        disable_capture((bin + 5) % PHASE_BINS, bin % 2 == 1);
      end
    end

    repeat (10) @(posedge core_clk);

    for (int kind = 0; kind < 2; kind++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        if (phase_hits[kind][bin] == 0)
          miss($sformatf("no %s in eighth %0d of the cap_clk period", kind ? "drop" : "rise", bin));
      end
    end

    $display("checked %0d rises and %0d drops of capture_enable", rises, drops);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------

  initial begin
    #200us;
    $error("watchdog expired at %0.3f ns", $realtime);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
