// ==========================================================================
// frame_buffer_reader.sv  AXI4 read engine for line fetches
// ==========================================================================

module frame_buffer_reader
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // fetch requests, read from slot R
  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [LINE_BITS-1:0]  fetch_line,
  input  logic [5:0]            fetch_burst,
  input  logic [1:0]            read_slot,
  input  logic [2:0][19:0]      slot_base,

  // read address, bits 31:7, into the AR slice
  output logic                  address_valid,
  input  logic                  address_ready,
  output logic [24:0]           address,

  // AXI4 read data
  input  logic [63:0]           axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // beats to the vertical scaler
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  output logic                  beat_error,

  // bursts in flight to each slot, and errors
  output logic [2:0]            read_busy,
  output logic                  event_read_error
);

  localparam int READ_LIMIT = 8;

  // ------------------------------------------------------------------------
  // Address pipeline, one fetch at a time
  // ------------------------------------------------------------------------

  logic                 fetch_accept;
  logic                 line_valid;
  logic [LINE_BITS-1:0] line;
  logic [5:0]           burst;
  logic [19:0]          line_base;
  logic [19:0]          read_base;
  logic                 offset_valid;
  logic [15:0]          offset;
  logic [19:0]          offset_base;

  assign fetch_accept = fetch_valid && fetch_ready;

  // slot R, never 3
  always_comb begin
    case (read_slot)
      2'd1:    read_base = slot_base[1];
      2'd2:    read_base = slot_base[2];
      default: read_base = slot_base[0];
    endcase
  end

  // The burst offset in 128-byte units (line * 48 + burst) fits 16 bits for
  // 1200 lines, and the slot base is added one stage later
  logic line_clock;
  logic offset_clock;
  logic address_clock;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_valid    <= 1'b0;
      offset_valid  <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      line_valid   <= fetch_accept;
      offset_valid <= line_valid;
      if (offset_valid) begin
        address_valid <= 1'b1;
      end else if (address_ready) begin
        address_valid <= 1'b0;
      end
    end
  end

  // fetch stage
  clock_gate u_line_gate (
    .clock       (core_clk),
    .enable      (fetch_accept),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      line      <= '0;
      burst     <= '0;
      line_base <= '0;
    end else begin
      line      <= fetch_line;
      burst     <= fetch_burst;
      line_base <= read_base;
    end
  end

  // offset stage
  clock_gate u_offset_gate (
    .clock       (core_clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge reset_n) begin
    if (!reset_n) begin
      offset      <= '0;
      offset_base <= '0;
    end else begin
      offset      <= {line, 5'd0} + {1'b0, line, 4'd0} + 16'(burst);
      offset_base <= line_base;
    end
  end

  // address stage
  clock_gate u_address_gate (
    .clock       (core_clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge reset_n) begin
    if (!reset_n) begin
      address <= '0;
    end else begin
      address <= {offset_base + 20'(offset[15:5]), offset[4:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Bursts in flight, in order, with the slot of each
  // ------------------------------------------------------------------------

  logic [1:0] burst_slot [READ_LIMIT];
  logic [2:0] slot_write_pointer;
  logic [2:0] slot_read_pointer;
  logic [3:0] in_flight;
  logic [3:0] slot_count [3];
  logic [3:0] beat_count;
  logic       burst_done;
  logic       pipeline_busy;

  assign burst_done    = beat_valid && beat_count == 4'd15;
  assign pipeline_busy = line_valid || offset_valid || address_valid;

  // burst list, changed only by a fetch or the end of a burst
  logic list_clock;
  logic slot_clock;
  logic beat_clock;

  clock_gate u_list_gate (
    .clock       (core_clk),
    .enable      (fetch_accept || burst_done),
    .test_enable (scan_en),
    .gated_clock (list_clock)
  );

  always_ff @(posedge list_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_write_pointer <= '0;
      slot_read_pointer  <= '0;
      in_flight          <= '0;
      for (int slot = 0; slot < 3; slot++) begin
        slot_count[slot] <= '0;
      end
    end else begin
      if (fetch_accept) begin
        slot_write_pointer <= slot_write_pointer + 3'd1;
      end
      if (burst_done) begin
        slot_read_pointer <= slot_read_pointer + 3'd1;
      end
      in_flight <= in_flight + 4'(fetch_accept) - 4'(burst_done);

      for (int slot = 0; slot < 3; slot++) begin
        slot_count[slot] <= slot_count[slot]
                            + 4'(fetch_accept && read_slot == 2'(slot))
                            - 4'(burst_done && burst_slot[slot_read_pointer] == 2'(slot));
      end
    end
  end

  clock_gate u_slot_gate (
    .clock       (core_clk),
    .enable      (fetch_accept),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < READ_LIMIT; entry++) begin
        burst_slot[entry] <= '0;
      end
    end else begin
      burst_slot[slot_write_pointer] <= read_slot;
    end
  end

  clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // A new fetch waits until the previous one has left for the AR slice
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= !fetch_accept && !pipeline_busy
                     && in_flight + 4'(fetch_accept) - 4'(burst_done) < 4'(READ_LIMIT);
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_busy
    assign read_busy[slot] = slot_count[slot] != '0;
  end

  // ------------------------------------------------------------------------
  // Read data port; every burst was sized to be taken at once
  // ------------------------------------------------------------------------

  logic [1:0] beat_response;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_rready       <= 1'b0;
      beat_valid       <= 1'b0;
      beat_data        <= '0;
      beat_response    <= '0;
      event_read_error <= 1'b0;
    end else begin
      axi_rready       <= 1'b1;
      beat_valid       <= axi_rvalid && axi_rready;
      beat_data        <= axi_rdata;
      beat_response    <= axi_rresp;
      event_read_error <= beat_valid && beat_response != 2'd0;
    end
  end

  assign beat_error = beat_response != 2'd0;

endmodule
