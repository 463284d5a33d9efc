// ==========================================================================
// frame_buffer_writer.sv  Capture words to AXI4 write bursts
// ==========================================================================

module frame_buffer_writer
  import frc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // capture words from the input slice
  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic [63:0]          word_data,
  input  logic                 fifo_down,

  // entry in use, for the close word
  input  logic [LINE_BITS-1:0] window_lines,
  input  logic                 width_held,
  input  logic                 width_passed,
  input  logic                 window_hsync_polarity,
  input  logic                 window_vsync_polarity,

  // slot W
  input  logic [19:0]          write_base,
  input  logic                 write_busy,

  // write address, bits 31:7, and data into their slices
  output logic                 address_valid,
  input  logic                 address_ready,
  output logic [24:0]          address,
  output logic                 data_valid,
  input  logic                 data_ready,
  output logic [64:0]          data,

  // AXI4 write response
  input  logic [1:0]           axi_bresp,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,

  // frame events of this cycle, to the slot manager
  output logic                 start,
  output logic                 publish,

  // counted events
  output logic                 event_published,
  output logic                 event_aborted,
  output logic                 event_overflow,
  output logic                 event_write_error
);

  localparam int WRITE_LIMIT = 16;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_FRAME,
    WRITER_DRAIN,
    WRITER_DISCARD
  } writer_state_t;

  writer_state_t state;
  writer_state_t state_next;

  // ------------------------------------------------------------------------
  // Write responses
  // ------------------------------------------------------------------------

  logic       response_valid;
  logic [1:0] response;
  logic       write_error;
  logic [4:0] outstanding;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_bready     <= 1'b0;
      response_valid <= 1'b0;
      response       <= '0;
    end else begin
      axi_bready     <= 1'b1;
      response_valid <= axi_bvalid && axi_bready;
      response       <= axi_bresp;
    end
  end

  assign write_error = response_valid && response != 2'd0;

  // ------------------------------------------------------------------------
  // Word decode and frame control
  // ------------------------------------------------------------------------

  logic [15:0] tag;
  logic        head_first;
  logic        head_line;
  logic        head_last;
  logic        head_abort;
  logic        head_close;
  logic        close_release;
  logic        width_confirmed;
  logic        in_frame;
  logic        clean;
  logic        closed;
  logic        close_wait;
  logic        close_take;
  logic        close_match;
  logic        word_abort;
  logic        abort;
  logic        pack;
  logic        pack_ready;
  logic [1:0]  word_index;
  logic [1:0]  group_count;
  logic [3:0]  beat_index;

  assign tag        = word_data[63:48];
  assign head_first = word_valid && tag[TAG_FRAME_START];
  assign head_line  = word_valid && tag[TAG_LINE_START];
  assign head_last  = word_valid && tag[TAG_FRAME_END];
  assign head_abort = word_valid && tag[TAG_ABORT];
  assign head_close = word_valid && tag[TAG_CLOSE] && close_release;

  assign in_frame = state == WRITER_FRAME || state == WRITER_DRAIN;

  // width confirmation
  // Where the entry in use checks hsync widths, a close word waits at the
  // head until a width measured while it waits lies in the window. The
  // frame's last line may hold a mode change that only the next pulse's
  // width shows, and that pulse starts at the vsync edge that writes the
  // close word. A width outside the window clears capture_enable, which
  // aborts the waiting frame before it is published.
  assign close_release = !width_held || width_confirmed;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      width_confirmed <= 1'b0;
    end else begin
      width_confirmed <= word_valid && tag[TAG_CLOSE] && (width_confirmed || width_passed);
    end
  end
  assign clean    = group_count == 2'd0 && beat_index == 4'd0;

  // close word
  // After the frame end word only a close word or an abort word can
  // follow. A close word that differs from the entry in use aborts the
  // frame, and once the frame is closed the next words wait for idle.
  assign close_wait  = state == WRITER_DRAIN && !closed;
  assign close_take  = close_wait && head_close && !fifo_down;
  assign close_match = word_data[LINE_BITS-1:0] == window_lines
                       && word_data[CLOSE_HSYNC_HIGH] == window_hsync_polarity
                       && word_data[CLOSE_VSYNC_HIGH] == window_vsync_polarity;
  assign word_abort  = (state == WRITER_FRAME || close_wait) && head_abort;

  // Publication wins over every abort cause in its cycle, a FIFO reset
  // included, and a disable in that cycle then drops N again
  assign publish = state == WRITER_DRAIN && closed && outstanding == '0 && clean;
  assign abort   = in_frame && !publish
                   && (fifo_down || write_error || word_abort || (close_take && !close_match));

  // A frame start waits for the responses of earlier frames and for the
  // reads still in flight to W from before the last take
  assign start = (state == WRITER_IDLE || state == WRITER_DISCARD) && !fifo_down
                 && head_first && outstanding == '0 && clean && !write_busy;

  // A line start closes the previous line, whose last burst is padded first
  assign pack_ready = (!head_line || clean) && (word_index != 2'd3 || group_count == 2'd0);
  assign pack = word_valid && !head_abort && !fifo_down
                && (start || (state == WRITER_FRAME && !write_error && pack_ready));

  always_comb begin
    word_ready = 1'b0;
    if (!fifo_down) begin
      case (state)
        WRITER_IDLE,
        WRITER_DISCARD: word_ready = head_first ? start : 1'b1;
        WRITER_FRAME:   word_ready = head_abort || pack;
        WRITER_DRAIN:   word_ready = close_take || word_abort;
      endcase
    end
  end

  always_comb begin
    state_next = state;
    if (publish) begin
      state_next = WRITER_IDLE;
    end else if (abort) begin
      if (fifo_down || word_abort || close_take) begin
        state_next = WRITER_IDLE;
      end else begin
        state_next = WRITER_DISCARD;
      end
    end else if (fifo_down) begin
      state_next = WRITER_IDLE;
    end else if (start) begin
      state_next = head_last ? WRITER_DRAIN : WRITER_FRAME;
    end else if (pack && head_last) begin
      state_next = WRITER_DRAIN;
    end else if (state == WRITER_DISCARD && head_abort) begin
      state_next = WRITER_IDLE;
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      state  <= WRITER_IDLE;
      closed <= 1'b0;
    end else begin
      state  <= state_next;
      closed <= !start && !abort && !publish && (closed || (close_take && close_match));
    end
  end

  // ------------------------------------------------------------------------
  // Packing: four words, eight pixels, give a red, a green and a blue beat
  // ------------------------------------------------------------------------

  logic [1:0]  pack_index;
  logic        group_load;
  logic [47:0] red_collect;
  logic [47:0] green_collect;
  logic [47:0] blue_collect;
  logic [63:0] red_beat;
  logic [63:0] green_beat;
  logic [63:0] blue_beat;
  logic [2:0]  collect_clock;
  logic        group_clock;

  logic [23:0] pixel0;
  logic [23:0] pixel1;
  logic [15:0] red_pair;
  logic [15:0] green_pair;
  logic [15:0] blue_pair;

  assign pixel0     = word_data[23:0];
  assign pixel1     = word_data[47:24];
  assign red_pair   = {pixel1[23:16], pixel0[23:16]};
  assign green_pair = {pixel1[15:8],  pixel0[15:8]};
  assign blue_pair  = {pixel1[7:0],   pixel0[7:0]};

  assign pack_index = (start || head_line) ? 2'd0 : word_index;
  assign group_load = pack && pack_index == 2'd3;

  for (genvar index = 0; index < 3; index++) begin : g_collect
    logic [15:0] red_word;
    logic [15:0] green_word;
    logic [15:0] blue_word;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (pack && pack_index == 2'(index)),
      .test_enable (scan_en),
      .gated_clock (collect_clock[index])
    );

    always_ff @(posedge collect_clock[index] or negedge reset_n) begin
      if (!reset_n) begin
        red_word   <= '0;
        green_word <= '0;
        blue_word  <= '0;
      end else begin
        red_word   <= red_pair;
        green_word <= green_pair;
        blue_word  <= blue_pair;
      end
    end

    assign red_collect[16*index +: 16]   = red_word;
    assign green_collect[16*index +: 16] = green_word;
    assign blue_collect[16*index +: 16]  = blue_word;
  end

  clock_gate u_group_gate (
    .clock       (core_clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock or negedge reset_n) begin
    if (!reset_n) begin
      red_beat   <= '0;
      green_beat <= '0;
      blue_beat  <= '0;
    end else begin
      red_beat   <= {red_pair,   red_collect};
      green_beat <= {green_pair, green_collect};
      blue_beat  <= {blue_pair,  blue_collect};
    end
  end

  // ------------------------------------------------------------------------
  // Beats and bursts
  // ------------------------------------------------------------------------

  logic        burst_open;
  logic        beat_pending;
  logic        beat_send;
  logic        burst_first;
  logic        burst_last;
  logic        pad;
  logic [11:0] line_unit;
  logic [11:0] line_unit_next;
  logic [15:0] burst_unit;
  logic [19:0] frame_base;
  logic [63:0] beat_data;

  // Padding runs whenever the open burst cannot grow: at a line start in
  // the head word, or once the frame has ended or been aborted
  assign pad = group_count == 2'd0 && beat_index != 4'd0
               && (state != WRITER_FRAME || head_line);

  assign beat_pending = group_count != 2'd0 || pad;
  assign burst_open   = beat_index != 4'd0;
  assign burst_first  = !burst_open;
  assign burst_last   = beat_index == 4'd15;
  assign beat_send    = beat_pending && data_ready
                        && (burst_open || (address_ready && outstanding != 5'(WRITE_LIMIT)));

  always_comb begin
    case (group_count)
      2'd3:    beat_data = red_beat;
      2'd2:    beat_data = green_beat;
      2'd1:    beat_data = blue_beat;
      default: beat_data = '0;
    endcase
  end

  // Lines are 6,144 bytes apart, three 2,048-byte units
  assign line_unit_next = line_unit + 12'd3;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_index  <= '0;
      group_count <= '0;
      beat_index  <= '0;
    end else begin
      // words
      if (abort) begin
        word_index <= '0;
      end else if (pack) begin
        word_index <= pack_index + 2'd1;
      end

      // groups
      if (abort) begin
        group_count <= '0;
      end else if (group_load) begin
        group_count <= 2'd3;
      end else if (beat_send && group_count != 2'd0) begin
        group_count <= group_count - 2'd1;
      end

      // beats
      if (beat_send) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  // frame base, taken at the frame start word
  logic frame_clock;
  logic line_clock;
  logic burst_clock;
  logic outstanding_clock;

  clock_gate u_frame_gate (
    .clock       (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_base <= '0;
    end else begin
      frame_base <= write_base;
    end
  end

  // lines
  clock_gate u_line_gate (
    .clock       (core_clk),
    .enable      (head_first || head_line),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      line_unit <= '0;
    end else if (start) begin
      line_unit <= '0;
    end else if (pack && head_line) begin
      line_unit <= line_unit_next;
    end
  end

  // bursts
  clock_gate u_burst_gate (
    .clock       (core_clk),
    .enable      (head_first || head_line || burst_last),
    .test_enable (scan_en),
    .gated_clock (burst_clock)
  );

  always_ff @(posedge burst_clock or negedge reset_n) begin
    if (!reset_n) begin
      burst_unit <= '0;
    end else if (start) begin
      burst_unit <= '0;
    end else if (pack && head_line) begin
      burst_unit <= {line_unit_next, 4'd0};
    end else if (beat_send && burst_last) begin
      burst_unit <= burst_unit + 16'd1;
    end
  end

  // bursts waiting for their response
  clock_gate u_outstanding_gate (
    .clock       (core_clk),
    .enable      (address_valid || response_valid),
    .test_enable (scan_en),
    .gated_clock (outstanding_clock)
  );

  always_ff @(posedge outstanding_clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(address_valid) - 5'(response_valid);
    end
  end

  // The first beat of a burst and its address enter their slices together
  assign data_valid    = beat_send;
  assign data          = {burst_last, beat_data};
  assign address_valid = beat_send && burst_first;
  assign address       = {frame_base + 20'(burst_unit[15:5]), burst_unit[4:0]};

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      event_published   <= 1'b0;
      event_aborted     <= 1'b0;
      event_overflow    <= 1'b0;
      event_write_error <= 1'b0;
    end else begin
      event_published   <= publish;
      event_aborted     <= abort;
      event_overflow    <= word_ready && head_abort && tag[TAG_OVERFLOW];
      event_write_error <= write_error;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // The capture writer closes only a frame whose last word it wrote
  close_after_frame_end: assert property (
    @(posedge core_clk) disable iff (!reset_n)
    head_close |-> state != WRITER_FRAME
  );

endmodule
