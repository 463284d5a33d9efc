// ==========================================================================
// capture_writer.sv  Capture FIFO word writer with close and abort words
// ==========================================================================

module capture_writer
  import frc_pkg::*;
(
  input  logic                 cap_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // present pixel pair and its place in the frame
  input  logic [23:0]          pixel0,
  input  logic [23:0]          pixel1,
  input  logic                 line_start,
  input  logic                 frame_start,
  input  logic                 in_window,
  input  logic                 line_first_word,
  input  logic                 line_last_word,
  input  logic                 frame_first_word,
  input  logic                 frame_last_word,

  // measurement of the frame that the vsync edge ends
  input  logic [LINE_BITS-1:0] close_lines,
  input  logic                 close_hsync_polarity,
  input  logic                 close_vsync_polarity,

  // FIFO write
  output logic                 fifo_write_valid,
  output logic [63:0]          fifo_write_data,
  input  logic                 fifo_full
);

  typedef enum logic [1:0] {
    WAIT_FRAME,
    WRITE_FRAME,
    WAIT_CLOSE,
    WRITE_ABORT
  } writer_state_t;

  writer_state_t state;
  writer_state_t state_next;
  logic          word_valid;
  logic          word_valid_next;
  logic          word_load;
  logic [63:0]   word_next;
  logic          line_open;
  logic          line_open_next;
  logic          word_dropped;
  logic          frame_active;
  logic          frame_cut;
  logic          frame_close;
  logic          word_clock;

  logic [15:0]   pixel_tag;
  logic [15:0]   abort_tag;
  logic [15:0]   close_tag;
  logic [47:0]   close_data;

  // A word that meets a full FIFO is lost, which overflows the frame
  assign fifo_write_valid = word_valid && !fifo_full;
  assign word_dropped     = word_valid && fifo_full && state != WRITE_ABORT;

  // A frame that ends early, or a line that ends inside the window, is
  // aborted so that every frame in the FIFO is whole or ends in an abort
  assign frame_active = state == WRITE_FRAME || (state == WAIT_FRAME && frame_start);
  assign frame_cut    = state == WRITE_FRAME && (frame_start || (line_start && line_open));

  // The vsync edge after a frame's last word closes that frame with its
  // measurement and opens the next one
  assign frame_close = state == WAIT_CLOSE && frame_start;

  // word tags
  always_comb begin
    pixel_tag                  = '0;
    pixel_tag[TAG_FRAME_START] = frame_first_word;
    pixel_tag[TAG_LINE_START]  = line_first_word;
    pixel_tag[TAG_FRAME_END]   = frame_last_word;
  end

  always_comb begin
    abort_tag               = '0;
    abort_tag[TAG_ABORT]    = 1'b1;
    abort_tag[TAG_OVERFLOW] = word_dropped;
  end

  always_comb begin
    close_tag                    = '0;
    close_tag[TAG_CLOSE]         = 1'b1;
    close_data                   = '0;
    close_data[LINE_BITS-1:0]    = close_lines;
    close_data[CLOSE_HSYNC_HIGH] = close_hsync_polarity;
    close_data[CLOSE_VSYNC_HIGH] = close_vsync_polarity;
  end

  // next word and state
  always_comb begin
    state_next      = state;
    word_valid_next = 1'b0;
    word_load       = 1'b0;
    word_next       = {pixel_tag, pixel1, pixel0};
    line_open_next  = line_open;

    if (state == WRITE_ABORT) begin
      word_valid_next = word_valid && fifo_full;
      if (!fifo_full) begin
        state_next = WAIT_FRAME;
      end
    end else if (word_dropped || frame_cut) begin
      state_next      = WRITE_ABORT;
      word_valid_next = 1'b1;
      word_load       = 1'b1;
      word_next       = {abort_tag, 48'd0};
      line_open_next  = 1'b0;
    end else if (frame_close) begin
      // A window that starts at pair 0 of line 0 has its first word in
      // this cycle, which the close word takes, so that frame is skipped.
      state_next      = in_window ? WAIT_FRAME : WRITE_FRAME;
      word_valid_next = 1'b1;
      word_load       = 1'b1;
      word_next       = {close_tag, close_data};
    end else if (frame_active) begin
      state_next      = WRITE_FRAME;
      word_valid_next = in_window;
      word_load       = in_window;
      if (line_first_word) begin
        line_open_next = 1'b1;
      end
      if (line_last_word) begin
        line_open_next = 1'b0;
      end
      if (frame_last_word) begin
        state_next = WAIT_CLOSE;
      end
    end
  end

  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      state      <= WAIT_FRAME;
      word_valid <= 1'b0;
      line_open  <= 1'b0;
    end else begin
      state      <= state_next;
      word_valid <= word_valid_next;
      line_open  <= line_open_next;
    end
  end

  // word register
  clock_gate u_word_clock_gate (
    .clock       (cap_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  // Tag bits above the last one in use are always zero, so they are tied
  // rather than registered
  logic [48+TAG_USED-1:0] word;

  always_ff @(posedge word_clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
    end else begin
      word <= word_next[48+TAG_USED-1:0];
    end
  end

  assign fifo_write_data = {{(16-TAG_USED){1'b0}}, word};

endmodule
