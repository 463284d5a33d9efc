# ==========================================================================
# scan_enable_tied_low.sed  One capture flop loses its scan enable
# ==========================================================================

# The flop then loads its functional input in shift, so the cap_clk chain
# no longer shows its input delayed by its length, while the chain still
# traces through SCD and Q
/^ *sg13g2_sdfrbpq_[0-9] \\u_capture\.active_bottom\[0\]\$_DFFE_PP0P_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
