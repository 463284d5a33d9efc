// ==========================================================================
// cross_domain_clear.v  Capture register cleared from a core register
// ==========================================================================

module cross_domain_clear (
  input  wire core_clk,
  input  wire cap_clk,
  input  wire core_rst_n,
  input  wire cap_rst_n,
  input  wire enable_in,
  input  wire data_in,
  output wire data_out
);

  wire enable;
  wire enable_n;
  wire data_n;

  sg13g2_dfrbp_1 u_enable (
    .CLK     (core_clk),
    .D       (enable_in),
    .RESET_B (core_rst_n),
    .Q       (enable),
    .Q_N     (enable_n)
  );

  // the capture register clears as soon as the core register falls
  sg13g2_dfrbp_1 u_capture (
    .CLK     (cap_clk),
    .D       (data_in),
    .RESET_B (enable),
    .Q       (data_out),
    .Q_N     (data_n)
  );

endmodule
