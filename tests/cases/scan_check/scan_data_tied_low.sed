# ==========================================================================
# scan_data_tied_low.sed  One core flop loses its scan data input
# ==========================================================================

/^ *sg13g2_sdfrbpq_[0-9] \\u_config_port\.control_capture_enable\$_DFFE_PP0P_ /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
