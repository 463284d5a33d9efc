# ==========================================================================
# route.tcl  Global and detailed routing on Metal2 to Metal5
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Fill and global routing
# --------------------------------------------------------------------------

# Fill cells only: decap cells next to some cells break the Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(FLOW_OUTPUT).congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(FLOW_OUTPUT).drc.rpt -verbose 1

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Reported in the functional mode, with scan_en held at 0 again
set_case_analysis 0 [get_ports scan_en]
set report $::env(FLOW_OUTPUT)
check_antennas -report_file $report.antenna.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $report.wns.rpt
report_worst_slack -min > $report.hold_wns.rpt
report_tns              > $report.tns.rpt

save_stage
write_verilog $::env(FLOW_OUTPUT).v
