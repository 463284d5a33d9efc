// ==========================================================================
// frc.sv  Top of the power breakdown case
// ==========================================================================

module frc (
  input  logic core_clk,
  input  logic load,
  input  logic data,
  output logic result
);

  unit u_unit (
    .clock  (core_clk),
    .load   (load),
    .data   (data),
    .result (result)
  );

endmodule
