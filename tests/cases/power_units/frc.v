// ==========================================================================
// frc.v  Routed netlist of the power breakdown case
// ==========================================================================

module frc (core_clk,
    load,
    data,
    result);
 input core_clk;
 input load;
 input data;
 output result;

 wire clknet_0_core_clk;
 wire gated_clock;
 wire held;
 wire low;
 wire high;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(load),
    .SCE(low),
    .CLK(clknet_0_core_clk),
    .GCLK(gated_clock));
 sg13g2_sdfrbpq_1 \u_unit.held$_DFF_PP0_  (.Q(held),
    .CLK(gated_clock),
    .RESET_B(high),
    .SCD(low),
    .D(data),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_unit.result$_DFF_PP0_  (.Q(result),
    .CLK(clknet_0_core_clk),
    .RESET_B(high),
    .SCD(low),
    .D(held),
    .SCE(low));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
