// ==========================================================================
// vertical_scaler_line_port_check.sv  Line port accesses around resets
// ==========================================================================

`timescale 1ns/1ps

module vertical_scaler_line_port_check;

  localparam real CORE_PERIOD = 7.50;
  localparam int  ADDRESSES   = 16;
  localparam int  ERROR_LIMIT = 40;

  // ------------------------------------------------------------------------
  // Clock and port
  // ------------------------------------------------------------------------

  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  logic        reset_n        = 1'b0;
  logic        scan_en        = 1'b0;
  logic        read_strobe    = 1'b0;
  logic [7:0]  read_address   = '0;
  logic        write_strobe   = 1'b0;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  held_address;
  logic [63:0] held_data;
  logic        memory_enable;
  logic        memory_write_enable;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        read_data_load = 1'b0;
  logic [1:0]  pair_select    = '0;
  logic [15:0] pair_samples;

  vertical_scaler_line_port u_line_port (.*);

  // ------------------------------------------------------------------------
  // Shared write registers
  // ------------------------------------------------------------------------

  // The last beat and the beat held over a read, loaded as the vertical
  // scaler loads them. A beat of another macro moves the shared registers
  // too, so the held registers are the only copy of a held beat.
  logic        other_strobe = 1'b0;
  logic [7:0]  beat_address = '0;
  logic [63:0] beat_data    = '0;
  logic        collision;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      collision     <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      held_address  <= '0;
      held_data     <= '0;
    end else begin
      collision <= read_strobe & (write_strobe | other_strobe);
      if (write_strobe | other_strobe) begin
        write_address <= beat_address;
        write_data    <= beat_data;
      end
      if (collision) begin
        held_address <= write_address;
        held_data    <= write_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Macro model
  // ------------------------------------------------------------------------

  logic [63:0] macro_words     [ADDRESSES];
  logic [63:0] reference_words [ADDRESSES];

  initial begin
    for (int index = 0; index < ADDRESSES; index++) begin
      macro_words[index]     = {$urandom, $urandom};
      reference_words[index] = macro_words[index];
    end
  end

  always @(posedge core_clk) begin
    if (memory_enable === 1'b1 && memory_address < ADDRESSES) begin
      if (memory_write_enable)
        macro_words[memory_address] <= memory_write_data;
      else
        memory_read_data <= macro_words[memory_address];
    end
  end

  // ------------------------------------------------------------------------
  // Expected accesses
  // ------------------------------------------------------------------------

  // Cycle n is the one after rising edge n. A request sampled at edge n is
  // presented to the macro in cycle n and taken at edge n + 1.
  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
  } access_t;

  int unsigned cycle = 0;
  access_t     expected_access [int unsigned];
  logic [15:0] expected_pair   [int unsigned];
  bit          load_cycle      [int unsigned];
  logic [1:0]  select_cycle    [int unsigned];

  always @(posedge core_clk)
    cycle <= cycle + 1;

  int unsigned errors   = 0;
  int unsigned accesses = 0;
  int unsigned held     = 0;
  int unsigned pairs    = 0;

  function automatic void miss(string text);
    errors++;
    $error("%s in cycle %0d (%0.3f ns)", text, cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL");
      $finish;
    end
  endfunction

  function automatic void clear_expectations();
    expected_access.delete();
    expected_pair.delete();
    load_cycle.delete();
    select_cycle.delete();
  endfunction

  // ------------------------------------------------------------------------
  // Access check, in the middle of each cycle
  // ------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (reset_n !== 1'b1 || !expected_access.exists(cycle)) begin
      if (memory_enable !== 1'b0 || memory_write_enable !== 1'b0)
        miss($sformatf("unexpected macro access (enable %b, write %b, address %0d)",
                       memory_enable, memory_write_enable, memory_address));
    end else begin
      access_t access;
      access = expected_access[cycle];
      accesses++;
      if (memory_enable !== 1'b1 || memory_write_enable !== access.write) begin
        miss($sformatf("enable %b write %b, expected a %s", memory_enable,
                       memory_write_enable, access.write ? "write" : "read"));
      end else if (memory_address !== access.address) begin
        miss($sformatf("%s at address %0d, expected %0d", access.write ? "write" : "read",
                       memory_address, access.address));
      end else if (access.write && memory_write_data !== access.data) begin
        miss($sformatf("write data %h at address %0d, expected %h",
                       memory_write_data, memory_address, access.data));
      end
      if (access.write) begin
        reference_words[access.address] = access.data;
      end else begin
        for (int pair = 0; pair < 4; pair++)
          expected_pair[cycle + 2 + pair] = reference_words[access.address][16*pair +: 16];
      end
    end

    if (reset_n === 1'b1 && expected_pair.exists(cycle)) begin
      pairs++;
      if (pair_samples !== expected_pair[cycle])
        miss($sformatf("pair %0d is %h, expected %h", pair_select, pair_samples,
                       expected_pair[cycle]));
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Requests keep to the read sequence and the fetch: reads at least four
  // cycles apart, beats for one macro at least three apart
  int last_read  = -100;
  int last_write = -100;

  // One step ends 1 ns after a rising edge, where every input moves
  task automatic step();
    @(posedge core_clk);
    #1;
    read_strobe    = 1'b0;
    write_strobe   = 1'b0;
    other_strobe   = 1'b0;
    read_data_load = load_cycle.exists(cycle);
    if (select_cycle.exists(cycle))
      pair_select = select_cycle[cycle];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  function automatic logic [7:0] pick_address();
    return 8'($urandom_range(ADDRESSES - 1));
  endfunction

  // Request for the next edge, cycle + 1
  function automatic void request(bit read, bit write);
    int unsigned edge_cycle = cycle + 1;
    access_t     beat;

    beat.write   = 1'b1;
    beat.address = pick_address();
    beat.data    = {$urandom, $urandom};

    if (read) begin
      read_strobe  = 1'b1;
      read_address = pick_address();
      last_read    = edge_cycle;
      expected_access[edge_cycle] = '{write: 1'b0, address: read_address, data: '0};
      load_cycle[edge_cycle + 1] = 1'b1;
      for (int pair = 0; pair < 4; pair++)
        select_cycle[edge_cycle + 2 + pair] = 2'(pair);
    end

    if (write) begin
      write_strobe = 1'b1;
      beat_address = beat.address;
      beat_data    = beat.data;
      last_write   = edge_cycle;
      if (read) begin
        expected_access[edge_cycle + 1] = beat;
        held++;
      end else begin
        expected_access[edge_cycle] = beat;
      end
    end
  endfunction

  function automatic void other_beat();
    other_strobe = 1'b1;
    beat_address = pick_address();
    beat_data    = {$urandom, $urandom};
  endfunction

  function automatic bit read_allowed();
    return int'(cycle) + 1 - last_read >= 4;
  endfunction

  function automatic bit write_allowed();
    return int'(cycle) + 1 - last_write >= 3;
  endfunction

  // Random traffic, with a beat of another macro in most free cycles
  task automatic traffic(int cycles);
    repeat (cycles) begin
      bit read;
      bit write;
      step();
      read  = read_allowed() && $urandom_range(2) == 0;
      write = write_allowed() && $urandom_range(1) == 0;
      if (read || write)
        request(read, write);
      if (!write && $urandom_range(3) != 0)
        other_beat();
    end
  endtask

  // A read and a beat together, then a beat of another macro on the
  // shared registers in the next cycle
  task automatic meet();
    while (!(read_allowed() && write_allowed()))
      step();
    request(1'b1, 1'b1);
    step();
    other_beat();
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // Assert between 0.5 ns and 2.5 ns into the step, before the cycle is
  // checked, so every access from this cycle on is dropped
  task automatic assert_reset();
    #(real'($urandom_range(500, 2500)) / 1000.0);
    reset_n = 1'b0;
    clear_expectations();
  endtask

  // Release 1 ns after a rising edge, as a reset synchronizer does
  task automatic release_reset();
    step();
    reset_n    = 1'b1;
    last_read  = -100;
    last_write = -100;
  endtask

  // Requests held in reset with the clock running. drop_lead is the number
  // of edges before the release at which they drop, 0 meaning 0.5 ns ahead
  // of the release, after the last edge in reset.
  task automatic held_in_reset(bit read, bit write, int drop_lead, bit request_after);
    int reset_cycles = 4 + $urandom_range(3);

    idle(6);
    assert_reset();
    read_address = pick_address();
    beat_address = pick_address();
    beat_data    = {$urandom, $urandom};
    read_strobe  = read;
    write_strobe = write;

    for (int edge_index = 0; edge_index < reset_cycles; edge_index++) begin
      @(posedge core_clk);
      #0.5;
      if (edge_index == reset_cycles - 1 - drop_lead) begin
        read_strobe  = 1'b0;
        write_strobe = 1'b0;
      end
    end
    #0.5;
    reset_n = 1'b1;
    last_read    = -100;
    last_write   = -100;

    // first cycle after the release
    if (request_after) begin
      case ($urandom_range(2))
        0:       request(1'b1, 1'b0);
        1:       request(1'b0, 1'b1);
        default: request(1'b1, 1'b1);
      endcase
    end
    idle(8);
  endtask

  // A reset while a beat is held over a read, before or while it is written
  task automatic reset_on_held_beat(int delay, bit request_after);
    meet();
    if (delay > 0)
      step();
    assert_reset();
    repeat (1 + $urandom_range(3)) step();
    release_reset();
    if (request_after)
      request(1'b1, 1'b1);
    idle(8);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  int unsigned reset_cases = 0;
  int          drop_leads [3] = '{0, 1, 3};

  initial begin
    repeat (3) @(posedge core_clk);
    release_reset();

    traffic(400);
    repeat (40) meet();
    traffic(100);

    for (int kind = 0; kind < 3; kind++) begin
      foreach (drop_leads[lead]) begin
        for (int after = 0; after < 2; after++) begin
          held_in_reset(kind != 1, kind != 0, drop_leads[lead], after);
          reset_cases++;
          traffic(30);
        end
      end
    end

    for (int delay = 0; delay < 2; delay++) begin
      for (int after = 0; after < 2; after++) begin
        reset_on_held_beat(delay, after);
        reset_cases++;
        traffic(30);
      end
    end

    repeat (10) begin
      traffic(20 + $urandom_range(30));
      assert_reset();
      repeat (1 + $urandom_range(3)) step();
      release_reset();
      reset_cases++;
    end

    traffic(400);
    idle(10);

    $display("checked %0d accesses, %0d held beats, %0d sample pairs, %0d resets",
             accesses, held, pairs, reset_cases);
    if (held < 40 || pairs < 400)
      miss("too few held beats or sample pairs were checked");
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
