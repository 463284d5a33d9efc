# ==========================================================================
# post_cts.tcl  Setup and hold repair behind the clock trees
# ==========================================================================

# Port budgets count from the mean clock arrival once the trees stand
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

# Reported in the functional mode, with scan_en held at 0 again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(FLOW_OUTPUT)
report_checks -path_delay max -group_path_count 20 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 > $report.hold.rpt
report_worst_slack -max                            > $report.wns.rpt
report_worst_slack -min                            > $report.hold_wns.rpt
report_tns                                         > $report.tns.rpt
report_clock_skew                                  > $report.skew.rpt

save_stage
write_verilog $::env(FLOW_OUTPUT).v
