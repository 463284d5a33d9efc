# ==========================================================================
# frc_func.sdc  Functional mode constraints of the FRC block
# ==========================================================================

source /opt/signoff/sdc.tcl

# The raised revision reads this file with CORE_PERIOD=7.22
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.50
}
set cap_period 12.12

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cap_clk  -period $cap_period  [get_ports cap_clk]

# Setup uncertainty is 3% of the period, rounded up to the picosecond. The
# raised revision keeps the base revision's 0.225 ns, the specification's
# least value, through CORE_UNCERTAINTY.
if {[info exists ::env(CORE_UNCERTAINTY)]} {
    set core_uncertainty $::env(CORE_UNCERTAINTY)
} else {
    set core_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
}
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $cap_period) / 1000.0}]  [get_clocks cap_clk]
set_clock_uncertainty -hold  0.05                                         [get_clocks {core_clk cap_clk}]

# On-chip variation, cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode: scan flops take their functional data and clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: internal resets follow the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]

# ==========================================================================
# Drive and load
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==========================================================================
# core_clk interfaces
# ==========================================================================

set core_outside [at_mean_arrival core_clk]

# AXI4 master, north
set axi_inputs [get_ports {
    axi_awready axi_wready axi_bresp[*] axi_bvalid
    axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
}]
set axi_outputs [get_ports {
    axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
    axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
    axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
    axi_rready
}]
set_input_delay  {*}$core_outside -max [expr {0.55 * $core_period}] $axi_inputs
set_input_delay  {*}$core_outside -min 0.0                          $axi_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $axi_outputs
set_output_delay {*}$core_outside -min 0.0                          $axi_outputs

# Video out, east
set vid_outputs [get_ports {vid_data[*] vid_hsync vid_vsync vid_de}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $vid_outputs
set_output_delay {*}$core_outside -min 0.0                          $vid_outputs

# Configuration packets, south
set cfg_inputs  [get_ports {cfg_req_data[*] cfg_req_valid cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_data[*] cfg_rsp_valid}]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $cfg_inputs
set_input_delay  {*}$core_outside -min 0.0                          $cfg_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $cfg_outputs
set_output_delay {*}$core_outside -min 0.0                          $cfg_outputs

# PLL control, west beside the keep-out; pll_lock is bounded again below
set pll_outputs [get_ports {pll_div[*] pll_phase[*]}]
set_input_delay  {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports pll_lock]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports pll_lock]
set_output_delay {*}$core_outside -max [expr {0.35 * $core_period}] $pll_outputs
set_output_delay {*}$core_outside -min 0.0                          $pll_outputs

# Core reset, bounded again below
set_input_delay  {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0.0 [get_ports core_rst_n]

# Scan chains 0 to 6 and the scan controls
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_scan_outputs

# ==========================================================================
# cap_clk interfaces
# ==========================================================================

set cap_outside [at_mean_arrival cap_clk]

# ADC data and syncs, west
set adc_inputs [get_ports {adc_pixel0[*] adc_pixel1[*] adc_hsync adc_vsync}]
set_input_delay {*}$cap_outside -max [expr {0.40 * $cap_period}] $adc_inputs
set_input_delay {*}$cap_outside -min 0.0                         $adc_inputs

# Capture reset, bounded again below
set_input_delay {*}$cap_outside -max 0.0 [get_ports cap_rst_n]
set_input_delay {*}$cap_outside -min 0.0 [get_ports cap_rst_n]

# Scan chain 7
set_input_delay  {*}$cap_outside -max [expr {0.40 * $cap_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$cap_outside -min 0.0                         [get_ports {scan_in[7]}]
set_output_delay {*}$cap_outside -max [expr {0.40 * $cap_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cap_outside -min 0.0                         [get_ports {scan_out[7]}]

# ==========================================================================
# Asynchronous inputs and crossings
# ==========================================================================

# Every crossing is bounded by one core_clk period, and by no more than the
# raised revision's 7.22 ns, so the base revision keeps that bound too. The
# read pointer steps every core cycle, and a longer bound would let two of
# its steps arrive at the capture side in the wrong order.
set crossing_bound [expr {min(7.22, $core_period)}]

# Each reset port enters a synchronizer of its own domain only, so only a
# bound on its wire is needed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n cap_rst_n}]
# Resets have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n}]

# pll_lock comes from the PLL's own clock and enters a bit synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pll_lock]
# pll_lock has no hold relation to core_clk
set_false_path -hold -from [get_ports pll_lock]

# Gray pointers, bit synchronizers and the qualified measurement bus from
# capture to core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
# Capture to core crossings have no hold relation
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]

# Gray read pointer, the capture enable synchronizer and the static window
# settings from core to capture
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
# Core to capture crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
