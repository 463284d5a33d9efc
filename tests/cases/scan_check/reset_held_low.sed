# ==========================================================================
# reset_held_low.sed  One core flop held in reset during shift
# ==========================================================================

# The chain still traces through SCD and Q, so only the shift simulation
# sees the flop stuck at 0
/^ *sg13g2_sdfrbpq_[0-9] \\u_config_port\.coef_select\[0\]\$_DFFE_PP0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b0)/
