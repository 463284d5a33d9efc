// ==========================================================================
// frc.v  Netlist with a register outside every unit
// ==========================================================================

module frc (core_clk, core_rst_n, pll_lock, pll_div);
  input core_clk;
  input core_rst_n;
  input pll_lock;
  output [1:0] pll_div;

  wire locked;
  wire unlocked;

  sg13g2_dfrbpq_1 \u_timing_controller.lock_seen$_DFF_PP0_  (.CLK(core_clk), .D(pll_lock), .RESET_B(core_rst_n), .Q(locked));
  sg13g2_inv_1 _0001_ (.A(locked), .Y(unlocked));
  sg13g2_buf_1 _0002_ (.A(locked), .X(pll_div[0]));
  sg13g2_dfrbpq_1 \u_line_doubler.held$_DFF_PP0_  (.CLK(core_clk), .D(unlocked), .RESET_B(core_rst_n), .Q(pll_div[1]));
endmodule
