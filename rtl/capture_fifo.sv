// ==========================================================================
// capture_fifo.sv  Asynchronous FIFO from capture to core clock
// ==========================================================================

module capture_fifo (
  input  logic        cap_clk,
  input  logic        core_clk,
  input  logic        cap_rst_n,
  input  logic        core_rst_n,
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

endmodule
