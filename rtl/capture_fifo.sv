// ==========================================================================
// capture_fifo.sv  Asynchronous FIFO from capture to core clock
// ==========================================================================

module capture_fifo (
  input  logic        cap_clk,
  input  logic        core_clk,
  input  logic        cap_reset_n,
  input  logic        core_rst_n,
  input  logic        capture_reset_n,
  input  logic        capture_enable,
  input  logic        scan_mode,

  // side resets
  output logic        write_reset_n,
  output logic        read_reset_n,

  // write side, cap_clk
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        full,

  // read side, core_clk, first word falls through
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready
);

  localparam int POINTER_BITS = 9;

  // ------------------------------------------------------------------------
  // Side resets
  // ------------------------------------------------------------------------

  // Each side is cleared only on its own clock. A core reset or a capture
  // disable reaches the write side through a synchronizer, so a running
  // capture domain never sees a reset that asserts between its edges. A
  // capture reset stops the capture writer but keeps the pointers, because
  // a write pointer cleared under a running read side would cross as a
  // multi-bit jump. Scan mode masks capture_enable, a scan register, so
  // that shift does not clear the side reset synchronizers.
  logic capture_enable_write_side;
  logic write_side_enable_n;
  logic read_side_enable_n;
  logic pointer_reset_n;

  sync_bit u_enable_sync (
    .clock    (cap_clk),
    .reset_n  (1'b1),
    .data_in  (capture_enable),
    .data_out (capture_enable_write_side)
  );

  assign write_side_enable_n = capture_enable_write_side || scan_mode;
  assign read_side_enable_n  = core_rst_n && (capture_enable || scan_mode);

  reset_sync u_write_reset_sync (
    .clock       (cap_clk),
    .reset_in_n  (write_side_enable_n),
    .scan_mode   (scan_mode),
    .reset_out_n (pointer_reset_n)
  );

  // Both terms change on cap_clk edges, so the writer stops on an edge
  assign write_reset_n = pointer_reset_n && cap_reset_n;

  reset_sync u_read_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (read_side_enable_n),
    .scan_mode   (scan_mode),
    .reset_out_n (read_reset_n)
  );

  // ------------------------------------------------------------------------
  // Write pointer, cap_clk
  // ------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_write_side;
  logic [POINTER_BITS-1:0] full_match;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;

  assign write_binary_next = write_binary + POINTER_BITS'(write_valid);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  // full when the write pointer is one lap ahead of the read pointer
  assign full_match = {~read_gray_write_side[POINTER_BITS-1:POINTER_BITS-2],
                       read_gray_write_side[POINTER_BITS-3:0]};

  always_ff @(posedge cap_clk or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      full         <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      full         <= write_gray_next == full_match;
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clock    (cap_clk),
      .reset_n  (pointer_reset_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_write_side[bit_index])
    );
  end

  // ------------------------------------------------------------------------
  // Memory, bits 31:0 and 63:32
  // ------------------------------------------------------------------------

  logic        read_enable;
  logic [63:0] memory_data;

  sram_2p_256x32 u_memory_low (
    .write_clock   (cap_clk),
    .write_enable  (write_valid),
    .write_address (write_binary[7:0]),
    .write_data    (write_data[31:0]),
    .read_clock    (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_binary[7:0]),
    .read_data     (memory_data[31:0])
  );

  sram_2p_256x32 u_memory_high (
    .write_clock   (cap_clk),
    .write_enable  (write_valid),
    .write_address (write_binary[7:0]),
    .write_data    (write_data[63:32]),
    .read_clock    (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_binary[7:0]),
    .read_data     (memory_data[63:32])
  );

  // ------------------------------------------------------------------------
  // Read pointer, core_clk
  // ------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_read_side;
  logic                    memory_empty;

  assign memory_empty     = read_gray == write_gray_read_side;
  assign read_binary_next = read_binary + POINTER_BITS'(read_enable);
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  // While a capture reset is seen the read pointer follows the write
  // pointer, so the words of the frame it cut are dropped. The writer is
  // stopped from before the reset is seen until after it is seen to end,
  // so no word written after the reset is dropped.
  logic [POINTER_BITS-1:0] write_binary_read_side;

  always_comb begin
    write_binary_read_side[POINTER_BITS-1] = write_gray_read_side[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      write_binary_read_side[bit_index] = write_binary_read_side[bit_index+1] ^ write_gray_read_side[bit_index];
    end
  end

  always_ff @(posedge core_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!capture_reset_n) begin
      read_binary <= write_binary_read_side;
      read_gray   <= write_gray_read_side;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clock    (core_clk),
      .reset_n  (read_reset_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_read_side[bit_index])
    );
  end

  // ------------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------------

  // The head word is in the skid register if it holds one, else in the
  // register at the memory pins. The memory output holds between reads,
  // so that register keeps its word until the next read lands. A read
  // starts only if at most one word is held when it lands, so the skid
  // register copies the memory word whenever it is empty and its load
  // does not wait for read_ready.
  logic [63:0] memory_word;
  logic [63:0] skid_word;
  logic        memory_word_valid;
  logic        skid_word_valid;
  logic        read_landing;
  logic        take;
  logic        skid_load;
  logic [1:0]  held_words;

  assign read_valid = memory_word_valid || skid_word_valid;
  assign read_data  = skid_word_valid ? skid_word : memory_word;
  assign take       = read_valid && read_ready;

  assign held_words  = 2'(memory_word_valid) + 2'(skid_word_valid) + 2'(read_landing);
  assign read_enable = !memory_empty && capture_reset_n
                       && (held_words < 2'd2 || (held_words == 2'd2 && take));

  assign skid_load = memory_word_valid && !skid_word_valid;

  always_ff @(posedge core_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      memory_word <= '0;
    end else begin
      memory_word <= memory_data;
    end
  end

  always_ff @(posedge core_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_landing      <= 1'b0;
      memory_word_valid <= 1'b0;
      skid_word_valid   <= 1'b0;
    end else if (!capture_reset_n) begin
      read_landing      <= 1'b0;
      memory_word_valid <= 1'b0;
      skid_word_valid   <= 1'b0;
    end else begin
      read_landing      <= read_enable;
      memory_word_valid <= read_landing || (memory_word_valid && !(take && !skid_word_valid));
      skid_word_valid   <= skid_word_valid ? !take : memory_word_valid && !take && read_landing;
    end
  end

  always_ff @(posedge core_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      skid_word <= '0;
    end else if (skid_load) begin
      skid_word <= memory_word;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  write_not_full: assert property (
    @(posedge cap_clk) disable iff (!pointer_reset_n)
    write_valid |-> !full
  );

  read_not_empty: assert property (
    @(posedge core_clk) disable iff (!read_reset_n)
    read_enable |-> !memory_empty
  );

  write_gray_step: assert property (
    @(posedge cap_clk) disable iff (!pointer_reset_n)
    $countones(write_gray ^ $past(write_gray)) <= 1
  );

  read_gray_step: assert property (
    @(posedge core_clk) disable iff (!read_reset_n)
    $past(capture_reset_n) |-> $countones(read_gray ^ $past(read_gray)) <= 1
  );

  output_room: assert property (
    @(posedge core_clk) disable iff (!read_reset_n)
    read_landing |-> !(memory_word_valid && skid_word_valid)
  );

  // The write side clears two to four cap_clk cycles after a drop, so a
  // drop must last until the write side has cleared
  enable_drop_held: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    $rose(capture_enable) |-> !$past(capture_enable, 2) && !$past(capture_enable, 8)
                              && !$past(capture_enable, 16)
  );

  read_held: assert property (
    @(posedge core_clk) disable iff (!read_reset_n || !capture_reset_n)
    read_valid && !read_ready |=> read_valid && $stable(read_data)
  );

endmodule
