// ==========================================================================
// unloaded_buffer.v  Netlist with a buffer that drives nothing
// ==========================================================================

module frc (clock,
    data_in,
    data_out);
 input clock;
 input data_in;
 output data_out;

 wire held;
 wire spare;

 sg13g2_dfrbpq_1 held_reg (.D(data_in),
    .RESET_B(clock),
    .CLK(clock),
    .Q(held));
 sg13g2_buf_1 out_buffer (.A(held),
    .X(data_out));
 sg13g2_buf_1 spare_buffer (.A(held),
    .X(spare));
endmodule
