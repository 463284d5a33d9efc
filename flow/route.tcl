# ==========================================================================
# route.tcl  Global routing, repair, fill and detailed routing
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set report $::env(FLOW_OUTPUT)

# Gcell edges left over capacity in a congestion report
proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all {congestion:\d+} [read $channel]]
    close $channel
    return $count
}

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the flow ahead of detailed routing. The report is
# written only when routes are left congested.
file delete $report.congestion.rpt $report.congestion_repair.rpt
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
if {[overflow_edges $report.congestion.rpt]} {
    error "global routing leaves [overflow_edges $report.congestion.rpt] gcell edges over capacity"
}

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired at the slow corner too, where
# the SRAM inputs need up to 1.38 ns
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
if {[overflow_edges $report.congestion_repair.rpt]} {
    error "repairs leave [overflow_edges $report.congestion_repair.rpt] gcell edges over capacity"
}

# --------------------------------------------------------------------------
# Antennas and fill
# --------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement

# Fill cells only: decap cells next to some cells break the Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report.drc.rpt -verbose 1
check_antennas -report_file $report.antenna.rpt

save_stage
write_verilog $report.v

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs after the database is
# written. Reported in the functional mode, with scan_en held at 0 again.
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -max                            > $report.wns.rpt
report_worst_slack -min                            > $report.hold_wns.rpt
report_tns                                         > $report.tns.rpt
report_checks -path_delay max -group_path_count 10 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 > $report.hold.rpt
