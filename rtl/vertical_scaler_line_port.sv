// ==========================================================================
// vertical_scaler_line_port.sv  Line-buffer macro access and sample select
// ==========================================================================

module vertical_scaler_line_port (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // requests
  input  logic        read_strobe,
  input  logic [7:0]  read_address,
  input  logic        write_strobe,

  // shared write registers, the last beat and a beat held over a read
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  held_address,
  input  logic [63:0] held_data,

  // macro pins
  output logic        memory_enable,
  output logic        memory_write_enable,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data,

  // sample pair select
  input  logic        read_data_load,
  input  logic [1:0]  pair_select,
  output logic [15:0] pair_samples
);

  // ------------------------------------------------------------------------
  // Macro access
  // ------------------------------------------------------------------------

  // A beat that meets a read is written one cycle later from the held
  // registers. Reads are at least four cycles apart and beats for one macro
  // at least three, so one held beat is the worst case.
  logic pending;
  logic use_read;
  logic use_held;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable       <= 1'b0;
      memory_write_enable <= 1'b0;
      use_read            <= 1'b0;
      use_held            <= 1'b0;
      pending             <= 1'b0;
    end else begin
      memory_enable       <= read_strobe | pending | write_strobe;
      memory_write_enable <= ~read_strobe & (pending | write_strobe);
      use_read            <= read_strobe;
      use_held            <= pending;
      pending             <= read_strobe & write_strobe;
    end
  end

  always_comb begin
    if (use_read) begin
      memory_address = read_address;
    end else if (use_held) begin
      memory_address = held_address;
    end else begin
      memory_address = write_address;
    end
  end

  assign memory_write_data = use_held ? held_data : write_data;

  // ------------------------------------------------------------------------
  // Read data register and pair select
  // ------------------------------------------------------------------------

  logic        read_data_clock;
  logic [63:0] read_word;

  clock_gate u_read_data_gate (
    .clock       (core_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_read_data;
    end
  end

  // The pair is registered in the filter, so the wire to the strip has a
  // whole cycle.
  assign pair_samples = read_word[16*pair_select +: 16];

  // ------------------------------------------------------------------------
  // Access rules
  // ------------------------------------------------------------------------

  held_beat_written_alone : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    pending |-> !read_strobe && !write_strobe
  );

endmodule
