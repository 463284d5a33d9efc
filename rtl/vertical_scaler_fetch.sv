// ==========================================================================
// vertical_scaler_fetch.sv  Line-buffer allocation, line fetch and writes
// ==========================================================================

module vertical_scaler_fetch
  import frc_pkg::*;
#(
  parameter int OUTSTANDING = 8
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // frame
  input  logic                  frame_start,
  input  logic                  frame_setup,
  input  logic [12:0]           first_line,
  input  logic                  frame_ready,
  input  logic [8:0]            groups_per_line,
  input  logic [5:0]            bursts_per_line,
  input  logic [LINE_BITS-1:0]  last_line,

  // tap windows, as the first tap of the current and the next output line
  input  logic                  line_start,
  input  logic                  line_active,
  input  logic [12:0]           current_base,
  input  logic [12:0]           next_base,

  // read position of the current line
  input  logic [8:0]            read_group,
  input  logic [9:0]            read_progress,
  input  logic                  line_read_done,
  output logic                  group_ready,
  output logic                  group_error,

  // line fetch
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [LINE_BITS-1:0]  fetch_line,
  output logic [5:0]            fetch_burst,
  input  logic                  beat_valid,
  input  logic                  beat_error,

  // line-buffer writes, one strobe per macro (3 * buffer + color)
  output logic [11:0]           write_strobe,
  output logic [7:0]            write_address
);

  localparam int BUFFERS      = 4;
  localparam int REQUEST_BITS = $clog2(OUTSTANDING);

  // Lines are numbered from one above the frame (line number = source line
  // + 1), and line n is held in buffer n mod 4. Taps above or below the
  // frame get their own copy of the first or last source line, so the four
  // taps of an output line always sit in four different buffers.

  // ------------------------------------------------------------------------
  // Buffer state
  // ------------------------------------------------------------------------

  logic [BUFFERS-1:0]        buffer_valid;
  logic [BUFFERS-1:0][12:0]  buffer_line;
  logic [BUFFERS-1:0][LINE_BITS-1:0] buffer_source;
  logic [BUFFERS-1:0][5:0]   buffer_issued;
  logic [BUFFERS-1:0][3:0]   buffer_outstanding;
  logic [BUFFERS-1:0][8:0]   buffer_groups;
  logic [BUFFERS-1:0][1:0]   buffer_color;
  logic [BUFFERS-1:0]        buffer_behind;
  logic [BUFFERS-1:0]        buffer_complete;

  // error span of the line in each buffer, and of the line it replaced
  logic [BUFFERS-1:0]        held_marked;
  logic [BUFFERS-1:0][7:0]   held_first;
  logic [BUFFERS-1:0][7:0]   held_last;
  logic [BUFFERS-1:0]        replaced_marked;
  logic [BUFFERS-1:0][7:0]   replaced_first;
  logic [BUFFERS-1:0][7:0]   replaced_last;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_complete
    assign buffer_complete[buffer] = buffer_valid[buffer]
                                   & (buffer_issued[buffer] == bursts_per_line)
                                   & (buffer_outstanding[buffer] == 4'd0);
  end

  // ------------------------------------------------------------------------
  // Line allocation
  // ------------------------------------------------------------------------

  // Lines are taken in order up to the last tap of the next output line. A
  // line may replace one that the current line still reads, and its bursts
  // then wait until the current line has read past them.
  logic [12:0] allocate_line;
  logic [1:0]  allocate_buffer;
  logic        allocate;
  logic        allocate_behind;

  assign allocate_buffer = allocate_line[1:0];
  assign allocate = frame_ready & ~frame_start
                  & (~buffer_valid[allocate_buffer] | buffer_complete[allocate_buffer])
                  & ({1'b0, allocate_line} < {1'b0, next_base} + 14'd4);
  assign allocate_behind = line_active & ({1'b0, allocate_line} >= {1'b0, current_base} + 14'd4);

  // source line of the allocated line, clamped to the frame
  logic [13:0]          allocate_offset;
  logic [LINE_BITS-1:0] allocate_source;

  assign allocate_offset = {1'b0, allocate_line} - 14'd1;

  always_comb begin
    if (allocate_offset[13]) begin
      allocate_source = '0;
    end else if (allocate_offset > {3'b000, last_line}) begin
      allocate_source = last_line;
    end else begin
      allocate_source = allocate_offset[LINE_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Burst choice
  // ------------------------------------------------------------------------

  logic [BUFFERS-1:0] eligible;
  logic               request_open;
  logic               issue;
  logic [1:0]         issue_buffer;
  logic [REQUEST_BITS:0] request_count;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_eligible
    assign eligible[buffer] = frame_ready & buffer_valid[buffer]
                            & (buffer_issued[buffer] != bursts_per_line)
                            & (~buffer_behind[buffer] | line_read_done
                               | (read_progress >= {buffer_issued[buffer] + 6'd1, 4'b0000}));
  end

  assign request_open = (~fetch_valid | fetch_ready) & ~frame_start
                      & (request_count != (REQUEST_BITS+1)'(OUTSTANDING));

  // The burst with the lowest index goes first, and of equal ones the oldest
  // line, whose buffer is the next to be allocated. Reads need a group of all
  // four lines, so lines fill side by side.
  logic [BUFFERS-1:0][7:0] issue_key;
  logic [BUFFERS-1:0]      issue_first;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_issue_key
    assign issue_key[buffer] = {buffer_issued[buffer], 2'(2'(buffer) - allocate_buffer)};
  end

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      issue_first[buffer] = eligible[buffer];
      for (int other = 0; other < BUFFERS; other++) begin
        if (other != buffer && eligible[other] && issue_key[other] < issue_key[buffer]) begin
          issue_first[buffer] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    issue_buffer = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (issue_first[buffer]) begin
        issue_buffer = 2'(buffer);
      end
    end
  end

  assign issue = request_open & (eligible != '0);

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else if (issue) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Bursts in flight
  // ------------------------------------------------------------------------

  // One entry per burst from its request to its last beat. Bursts of a
  // previous frame are marked stale at the frame start and their beats are
  // dropped.
  logic [OUTSTANDING-1:0][1:0] request_buffer;
  logic [OUTSTANDING-1:0]      request_stale;
  logic [REQUEST_BITS-1:0]     request_write;
  logic [REQUEST_BITS-1:0]     request_read;
  logic [3:0]                  beat_count;
  logic [1:0]                  head_buffer;
  logic                        head_stale;
  logic                        burst_done;
  logic                        beat_write;

  assign head_buffer = request_buffer[request_read];
  assign head_stale  = request_stale[request_read];
  assign burst_done  = beat_valid & (beat_count == 4'd15);
  assign beat_write  = beat_valid & ~head_stale;

  // burst requests
  logic request_clock;

  clock_gate u_request_gate (
    .clock       (core_clk),
    .enable      (issue | frame_start),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_line     <= '0;
      fetch_burst    <= '0;
      request_buffer <= '0;
      request_stale  <= '0;
      request_write  <= '0;
    end else begin
      if (issue) begin
        fetch_line                    <= buffer_source[issue_buffer];
        fetch_burst                   <= buffer_issued[issue_buffer];
        request_buffer[request_write] <= issue_buffer;
        request_stale[request_write]  <= 1'b0;
        request_write                 <= request_write + 1'b1;
      end
      if (frame_start) begin
        request_stale <= '1;
      end
    end
  end

  // burst and beat counts
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_read  <= '0;
      request_count <= '0;
      beat_count    <= '0;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 1'b1;
      end
      if (burst_done) begin
        request_read <= request_read + 1'b1;
      end
      if (issue && !burst_done) begin
        request_count <= request_count + 1'b1;
      end else if (burst_done && !issue) begin
        request_count <= request_count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beat writes
  // ------------------------------------------------------------------------

  always_comb begin
    write_strobe = '0;
    if (beat_write) begin
      write_strobe[4'(head_buffer) * 4'd3 + 4'(buffer_color[head_buffer])] = 1'b1;
    end
  end

  assign write_address = buffer_groups[head_buffer][7:0];

  // ------------------------------------------------------------------------
  // Buffer updates
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_valid  <= '0;
      buffer_behind <= '0;
    end else begin
      if (allocate) begin
        buffer_valid[allocate_buffer]  <= 1'b1;
        buffer_behind[allocate_buffer] <= allocate_behind;
      end

      // writes wait only behind the line being read
      if (line_start) begin
        buffer_behind <= '0;
      end

      if (frame_start) begin
        buffer_valid  <= '0;
        buffer_behind <= '0;
      end
    end
  end

  // bursts of each buffer
  logic burst_clock;

  clock_gate u_burst_gate (
    .clock       (core_clk),
    .enable      (allocate | issue | burst_done | frame_start),
    .test_enable (scan_en),
    .gated_clock (burst_clock)
  );

  always_ff @(posedge burst_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_issued      <= '0;
      buffer_outstanding <= '0;
    end else begin
      if (allocate) begin
        buffer_issued[allocate_buffer] <= '0;
      end
      if (issue) begin
        buffer_issued[issue_buffer] <= buffer_issued[issue_buffer] + 1'b1;
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (issue && issue_buffer == 2'(buffer) && !(burst_done && !head_stale && head_buffer == 2'(buffer))) begin
          buffer_outstanding[buffer] <= buffer_outstanding[buffer] + 1'b1;
        end else if (burst_done && !head_stale && head_buffer == 2'(buffer) && !(issue && issue_buffer == 2'(buffer))) begin
          buffer_outstanding[buffer] <= buffer_outstanding[buffer] - 1'b1;
        end
      end
      if (frame_start) begin
        buffer_outstanding <= '0;
      end
    end
  end

  // write position of each buffer
  logic beat_clock;

  clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (allocate | beat_valid),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_groups <= '0;
      buffer_color  <= '0;
    end else begin
      if (allocate) begin
        buffer_groups[allocate_buffer] <= '0;
        buffer_color[allocate_buffer]  <= '0;
      end
      if (beat_write) begin
        if (buffer_color[head_buffer] == 2'd2) begin
          buffer_color[head_buffer]  <= 2'd0;
          buffer_groups[head_buffer] <= buffer_groups[head_buffer] + 1'b1;
        end else begin
          buffer_color[head_buffer] <= buffer_color[head_buffer] + 1'b1;
        end
      end
    end
  end

  // line of each buffer
  logic allocate_clock;

  clock_gate u_allocate_gate (
    .clock       (core_clk),
    .enable      (allocate | frame_setup),
    .test_enable (scan_en),
    .gated_clock (allocate_clock)
  );

  always_ff @(posedge allocate_clock or negedge reset_n) begin
    if (!reset_n) begin
      allocate_line   <= '0;
      buffer_line     <= '0;
      buffer_source   <= '0;
      replaced_marked <= '0;
      replaced_first  <= '0;
      replaced_last   <= '0;
    end else begin
      if (frame_setup) begin
        allocate_line <= first_line;
      end
      if (allocate) begin
        allocate_line                    <= allocate_line + 1'b1;
        buffer_line[allocate_buffer]     <= allocate_line;
        buffer_source[allocate_buffer]   <= allocate_source;
        replaced_marked[allocate_buffer] <= held_marked[allocate_buffer] & buffer_valid[allocate_buffer];
        replaced_first[allocate_buffer]  <= held_first[allocate_buffer];
        replaced_last[allocate_buffer]   <= held_last[allocate_buffer];
      end
    end
  end

  // error span of each buffer, written by error beats
  logic error_clock;

  clock_gate u_error_gate (
    .clock       (core_clk),
    .enable      (allocate | (beat_valid & beat_error)),
    .test_enable (scan_en),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      held_marked <= '0;
      held_first  <= '0;
      held_last   <= '0;
    end else begin
      if (allocate) begin
        held_marked[allocate_buffer] <= 1'b0;
      end
      if (beat_write && beat_error && buffer_groups[head_buffer] < groups_per_line) begin
        held_marked[head_buffer] <= 1'b1;
        held_last[head_buffer]   <= buffer_groups[head_buffer][7:0];
        if (!held_marked[head_buffer]) begin
          held_first[head_buffer] <= buffer_groups[head_buffer][7:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Taps of the current line at the read group
  // ------------------------------------------------------------------------

  logic [BUFFERS-1:0]       tap_ready;
  logic [BUFFERS-1:0]       tap_marked;
  logic [BUFFERS-1:0][12:0] tap_line;
  logic [BUFFERS-1:0]       tap_held;
  logic [BUFFERS-1:0]       tap_replaced;
  logic [7:0]               group;

  assign group = read_group[7:0];

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_tap
    logic [1:0] tap;

    assign tap              = 2'(buffer) - current_base[1:0];
    assign tap_line[buffer] = current_base + 13'(tap);
    assign tap_held[buffer]     = buffer_valid[buffer] & (buffer_line[buffer] == tap_line[buffer]);
    assign tap_replaced[buffer] = buffer_valid[buffer] & (buffer_line[buffer] > tap_line[buffer]);
    assign tap_ready[buffer]    = tap_replaced[buffer]
                                | (tap_held[buffer] & (buffer_groups[buffer] > read_group));
    assign tap_marked[buffer]   = tap_held[buffer]
                                ? held_marked[buffer] & (held_first[buffer] <= group) & (group <= held_last[buffer])
                                : replaced_marked[buffer] & (replaced_first[buffer] <= group) & (group <= replaced_last[buffer]);
  end

  assign group_ready = &tap_ready;
  assign group_error = |tap_marked;

  // ------------------------------------------------------------------------
  // Interface rules
  // ------------------------------------------------------------------------

  beat_has_request : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    beat_valid |-> request_count != '0
  );

  fetch_held_until_taken : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    fetch_valid && !fetch_ready |=> fetch_valid && $stable(fetch_line) && $stable(fetch_burst)
  );

endmodule
