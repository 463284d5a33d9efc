// ==========================================================================
// joined_spare_unloaded.v  Netlist with a joined spare that drives nothing
// ==========================================================================

module frc (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire held;
 wire spare_c01_low_0;
 wire spare_c01_high_0;
 wire idle_out;
 wire idle_flop_out;
 wire joined_out;

 sg13g2_dfrbpq_1 held_reg (.D(data_in),
    .RESET_B(clock),
    .CLK(clock),
    .Q(held));
 sg13g2_buf_1 out_buffer (.A(held),
    .X(data_out));
 sg13g2_tielo spare_c01_tielo_0 (.L_LO(spare_c01_low_0));
 sg13g2_tiehi spare_c01_tiehi_0 (.L_HI(spare_c01_high_0));
 sg13g2_nand2_1 spare_c01_nand2_1_0 (.A(spare_c01_low_0),
    .B(spare_c01_low_0),
    .Y(idle_out));
 sg13g2_sdfrbpq_1 spare_c01_sdfrbpq_1_0 (.D(spare_c01_low_0),
    .SCD(spare_c01_low_0),
    .SCE(spare_c01_low_0),
    .CLK(spare_c01_low_0),
    .RESET_B(spare_c01_high_0),
    .Q(idle_flop_out));
 sg13g2_nand2_1 spare_c01_nand2_1_1 (.A(held),
    .B(spare_c01_low_0),
    .Y(joined_out));
endmodule
