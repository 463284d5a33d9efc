# ==========================================================================
# timing_view.tcl  Liberty view of the routed block at one corner
# ==========================================================================

# Only this corner's libraries are loaded: with several, the fast view
# takes the slow corner's clock to output and hides hold misses above it
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# The hand-off parasitics of the same corner
read_spef $::env(FLOW_SPEF)

# Functional mode
set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name frc_$::env(FLOW_CORNER) -cell_name frc $::env(FLOW_OUTPUT).lib
