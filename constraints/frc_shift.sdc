# ==========================================================================
# frc_shift.sdc  Scan shift mode constraints of the FRC block
# ==========================================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cap_clk  -period $shift_period [get_ports cap_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk cap_clk}]
set_clock_uncertainty -hold  0.05                           [get_clocks {core_clk cap_clk}]

# On-chip variation, cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Shift: every scan flop takes its scan input and clock gates are forced open
set_case_analysis 1 [get_ports scan_en]
# Shift: internal resets are held inactive
set_case_analysis 1 [get_ports scan_mode]

# ==========================================================================
# Drive and load
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set port_delay [expr {0.40 * $shift_period}]

# ==========================================================================
# core_clk ports
# ==========================================================================

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    axi_awready axi_wready axi_bresp[*] axi_bvalid
    axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
    cfg_req_data[*] cfg_req_valid cfg_rsp_ready
    scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_outputs [get_ports {
    axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
    axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
    axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
    axi_rready
    vid_data[*] vid_hsync vid_vsync vid_de
    cfg_req_ready cfg_rsp_data[*] cfg_rsp_valid
    pll_div[*] pll_phase[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_input_delay  {*}$core_outside -max $port_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0         $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0         $core_outputs

# Asynchronous inputs, bounded below
set_input_delay  {*}$core_outside -max 0.0 [get_ports {pll_lock core_rst_n}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {pll_lock core_rst_n}]

# ==========================================================================
# cap_clk ports
# ==========================================================================

set cap_outside [at_mean_arrival cap_clk]

set cap_inputs  [get_ports {adc_pixel0[*] adc_pixel1[*] adc_hsync adc_vsync scan_in[7]}]
set cap_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$cap_outside -max $port_delay $cap_inputs
set_input_delay  {*}$cap_outside -min 0.0         $cap_inputs
set_output_delay {*}$cap_outside -max $port_delay $cap_outputs
set_output_delay {*}$cap_outside -min 0.0         $cap_outputs

# Asynchronous input, bounded below
set_input_delay  {*}$cap_outside -max 0.0 [get_ports cap_rst_n]
set_input_delay  {*}$cap_outside -min 0.0 [get_ports cap_rst_n]

# ==========================================================================
# Asynchronous inputs and crossings
# ==========================================================================

# Bounds as in the functional mode, since the tester may shift both domains
# from unrelated clocks
set crossing_bound 7.22

# Each reset port enters a synchronizer of its own domain only
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n cap_rst_n}]
# Resets have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n}]

# pll_lock comes from the PLL's own clock and enters a bit synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pll_lock]
# pll_lock has no hold relation to core_clk
set_false_path -hold -from [get_ports pll_lock]

# Capture to core crossings that scan shift leaves live
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
# Capture to core crossings have no hold relation
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]

# Core to capture crossings that scan shift leaves live
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
# Core to capture crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
