# ==========================================================================
# hold_repair.tcl  Layout tool options for the hold round
# ==========================================================================

# laypnr pads every end that meets hold narrowly past the margin, which
# took the round's whole buffer cap for three ends under it. The round
# buffers only the ends under its margin.
lappend hold_options -hold_missed_only
