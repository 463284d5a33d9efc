# ==========================================================================
# settings.tcl  Spare cell set of the base layout
# ==========================================================================

# One cluster, by cell and count. Inputs are tied low through the
# cluster's own tie cells, eight pins to each; the flop's reset is tied high.
set spare_cluster {
    sg13g2_inv_2       2
    sg13g2_nand2_1     3
    sg13g2_nor2_1      3
    sg13g2_a21oi_1     1
    sg13g2_o21ai_1     1
    sg13g2_xor2_1      1
    sg13g2_mux2_1      1
    sg13g2_buf_4       1
    sg13g2_sdfrbpq_1   1
}
set spare_tie_fanout 8

# Grid over the standard-cell area (um); points within the halo of a macro
# or outside every row are skipped
set spare_pitch 300.0
set spare_macro_halo 15.0

# Extra clusters beside the registers of the control units, by instance
# pattern, count and spacing (um) around their registers' centre
set spare_extra {
    u_timing_controller.*       3
    u_config_port.*             2
    u_frame_buffer.u_writer.*   2
    u_frame_buffer.u_slots.*    1
}
set spare_extra_spacing 60.0
