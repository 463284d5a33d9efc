# ==========================================================================
# metal_final.tcl  Checks, parasitics and timing of the base layout r40
# ==========================================================================

set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

set report $::env(FLOW_OUTPUT)

check_placement
set faults [check_wiring]
if {$faults} { error "the spliced wiring has $faults faults" }
check_antennas -report_file $report.antenna.rpt

write_corner_parasitics $report.parasitics
foreach corner {slow slow_kit fast} {
    read_spef -corner $corner $report.parasitics_[string map {_kit {}} $corner].spef
}
report_worst_slack -max > $report.wns.rpt
report_worst_slack -min > $report.hold_wns.rpt
report_tns > $report.tns.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report.hold.rpt
file delete $report.change.rpt
foreach net {w2_tag_close w2_held_drive w2_passed_drive w2_confirm_next w2_checked} {
    report_checks -through [get_nets $net] -path_delay max -fields {cap slew} >> $report.change.rpt
    report_checks -through [get_nets $net] -path_delay min >> $report.change.rpt
}

save_stage
write_verilog $report.v
