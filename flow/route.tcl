# ==========================================================================
# route.tcl  Global routing, repair, fill and detailed routing
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set report $::env(FLOW_OUTPUT)

# Gcell edges left over capacity in a congestion report. The report also
# lists edges used exactly to their capacity, which leave the detailed
# router no spare track but no overflow either.
proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        if {$usage > $capacity} { incr count }
    }
    if {$count == 0 && [regexp -all {congestion:\d+} $text] != [llength [regexp -all -inline {capacity:\d+ usage:\d+} $text]]} {
        error "unread lines in the congestion report $file"
    }
    return $count
}

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The report is written only when routes are left congested. Edges left
# over capacity here are routed again by the incremental route after the
# repairs, and any still over capacity there stop the flow ahead of
# detailed routing.
file delete $report.congestion.rpt $report.congestion_repair.rpt
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
puts "first global route: [overflow_edges $report.congestion.rpt] gcell edges over capacity"

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired at the slow corner too, where
# the SRAM inputs need up to 1.38 ns
estimate_parasitics -global_routing

# The first route's markers stay in the database and would be written
# again into the report of an incremental route that stores none
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}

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

# Antenna faults were seen left while a router violation stood, so the
# knots are opened before the antenna check
route_in_detail $report.drc.rpt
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
