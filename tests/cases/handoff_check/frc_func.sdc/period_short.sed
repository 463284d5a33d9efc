# ==========================================================================
# period_short.sed  Core clock constrained a nanosecond short
# ==========================================================================

# The views then miss setup at the slow corner, which the slack bounds
# must reject although every view reads back
/create_clock -name core_clk/s/-period [0-9.]*/-period 5.0000/
