# ==========================================================================
# round_final.tcl  Checks, database and timing of a raised revision's round
# ==========================================================================

# Reads the spliced database of the round: the edited cells and fill, the
# touched nets' new routes and every other net's wiring as it was.
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] round_report.tcl]

set report $::env(FLOW_OUTPUT)

check_placement
set faults [check_wiring]
if {$faults} { error "the spliced wiring has $faults faults" }
check_antennas -report_file $report.antenna.rpt

save_stage
write_verilog $report.v

report_round $report
