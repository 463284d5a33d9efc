# ==========================================================================
# eco_repair.tcl  Layout tool options for the timing rounds
# ==========================================================================

# laypnr's repair can rebuild logic cones and move cells along late paths,
# which the frozen logic and placement of the base revision do not allow
lappend repair_options -skip_remap -skip_cell_moves
