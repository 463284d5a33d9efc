# ==========================================================================
# round_report.tcl  Timing reports of a raised revision's round
# ==========================================================================

# Functional mode for the reports, with scan_en held at 0
proc report_round {prefix} {
    set_case_analysis 0 [get_ports scan_en]
    extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
    report_worst_slack -max                            > $prefix.wns.rpt
    report_worst_slack -min                            > $prefix.hold_wns.rpt
    report_tns                                         > $prefix.tns.rpt
    report_checks -path_delay max -group_path_count 10 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 > $prefix.hold.rpt
    unset_case_analysis [get_ports scan_en]
}
