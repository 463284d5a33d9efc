# ==========================================================================
# routed_repair.tcl  Layout tool options for the routed timing round
# ==========================================================================

# laypnr pads every end that meets hold narrowly past the margin, which
# took the round's whole buffer cap for three ends under it. The round
# buffers only the ends under its margin.
lappend hold_options -hold_missed_only

# Setup repair on the routed block sizes and buffers in place; it rebuilds
# no logic cones and moves no cells along late paths
lappend setup_options -skip_remap -skip_cell_moves
