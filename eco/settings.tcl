# ==========================================================================
# settings.tcl  Margins of the raised revision's timing rounds
# ==========================================================================

# Setup and hold margins of each round (ns), and the cap on hold buffers
# (percent of instances)
set round_margins {
    1 {setup 0.60 hold 0.00 buffer_percent 1}
}

# The rounds keep the frozen logic and clock tree: no buffer is taken out
# and the clock tree is not touched. The tool hook adds the options that
# keep logic cones and frozen cells as they are.
set repair_options {-skip_buffer_removal -skip_last_gasp}
