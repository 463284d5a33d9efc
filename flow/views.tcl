# ==========================================================================
# views.tcl  Abstract, parasitics and constraints of the routed block
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Every layer in use is blocked over the die but for the pins
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef

# Functional mode, as the constraints give it
set_case_analysis 0 [get_ports scan_en]
write_sdc -no_timestamp $::env(FLOW_OUTPUT).sdc
