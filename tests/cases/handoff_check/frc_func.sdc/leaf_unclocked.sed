# ==========================================================================
# leaf_unclocked.sed  Registers of one clock leaf left unclocked
# ==========================================================================

# The registers below one leaf buffer lose their clock beside the idle
# spare flops, whose unclocked pins alone the constraint check excuses
$a\
set_disable_timing [get_cells {clkbuf_leaf_215_core_clk}]
