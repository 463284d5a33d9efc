# ==========================================================================
# pins.tcl  Port placement by interface and edge
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set west_low    [expr {$keepout_height + 5.0}]
set south_low   [expr {$keepout_width + 20.0}]
set strip       [filter_strip]
set fifo_height [lindex [cell_size RM_IHPSG13_2P_256x32_c2_bm_bist] 0]

# --------------------------------------------------------------------------
# Clocks and resets
# --------------------------------------------------------------------------

# core_clk enters at the middle of the south edge, the root of its tree
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $core_clk_x 0] -force_to_die_boundary

# cap_clk and its reset enter beside the keep-out, next to the pixel PLL
place_pin -pin_name cap_clk   -layer $pin_layer_horizontal -location [list 0 [expr {$west_low + 60.0}]] -force_to_die_boundary
place_pin -pin_name cap_rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$west_low + 70.0}]] -force_to_die_boundary

# --------------------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------------------

# AXI4 north, over the frame buffer manager
set_io_pin_constraint -pin_names [get_ports axi_*] \
    -region top:${bank_x}-[expr {$die_width - 20.0}]

# Video east, beside the horizontal scaler and raster generator
set_io_pin_constraint -pin_names [get_ports vid_*] \
    -region right:100-[expr {$bank_y - 60.0}]

# Configuration, scan and core reset along the south edge
set_io_pin_constraint -pin_names [get_ports {cfg_* scan_* core_rst_n}] \
    -region bottom:${south_low}-[expr {[lindex $strip 2] - 20.0}]

# PLL control west, beside the keep-out
set_io_pin_constraint -pin_names [get_ports pll_*] \
    -region left:[expr {$west_low + 80.0}]-[expr {$fifo_y - 10.0}]

# ADC west, level with the capture FIFO
set_io_pin_constraint -pin_names [get_ports adc_*] \
    -region left:${fifo_y}-[expr {$fifo_y + $fifo_height}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks

save_stage
