// ==========================================================================
// frc.v  Netlist far below the planned cell count
// ==========================================================================

module frc (core_clk, core_rst_n, data_in, data_out);
  input core_clk;
  input core_rst_n;
  input data_in;
  output data_out;

  wire held;
  wire inverted;

  sg13g2_dfrbpq_1 held_reg (.CLK(core_clk), .D(data_in), .RESET_B(core_rst_n), .Q(held));
  sg13g2_inv_1 invert (.A(held), .Y(inverted));
  sg13g2_buf_1 drive (.A(inverted), .X(data_out));
endmodule
