// ==========================================================================
// vertical_scaler_sample_fifo.sv  Elastic FIFO of filtered sample pairs
// ==========================================================================

module vertical_scaler_sample_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 49
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    write;
  logic                    read;

  assign write = push & ~flush;
  assign read  = pop & ~flush;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (write && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= push_data;
      end
    end
  end

  assign head_valid = count != 0;
  assign head_data  = entry[read_pointer];

  // ------------------------------------------------------------------------
  // Flow rules
  // ------------------------------------------------------------------------

  no_push_when_full : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    write |-> count < (POINTER_BITS+1)'(DEPTH) || read
  );

  no_pop_when_empty : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    read |-> head_valid
  );

endmodule
