// ==========================================================================
// config_port_register.sv  Configuration register on a gated clock
// ==========================================================================

module config_port_register #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] value
);

  logic register_clock;

  clock_gate u_gate (
    .clock       (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clock (register_clock)
  );

  always_ff @(posedge register_clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= data_in;
    end
  end

endmodule
