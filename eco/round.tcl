# ==========================================================================
# round.tcl  Timing ECO round on a routed database
# ==========================================================================

# The round reads the routed database named by FLOW_INPUT, repairs setup
# and hold at the raised period with the margins of eco/settings.tcl, and
# routes what it changed. Cells of the frozen design stay where they are
# unless they were resized.
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
}

set report $::env(FLOW_OUTPUT)
set round  $::env(ECO_ROUND)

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

# --------------------------------------------------------------------------
# Timing before the round
# --------------------------------------------------------------------------

report_round $report.before

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# Masters and places of the cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repairs are judged on the extracted wires of the routed database, and
# changed nets on their global routes
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
global_route -start_incremental
dict with round_margins $round {
    repair_timing -setup -setup_margin $setup {*}$repair_options
    repair_timing -hold  -hold_margin  $hold  {*}$repair_options -max_buffer_percent $buffer_percent
}

# New and resized cells are legalized; the others stay locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins were added, changed or moved are routed again
set changed {}
set touched_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "round $round: [llength $changed] cells added, resized or moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $report.congestion.rpt

# --------------------------------------------------------------------------
# Fill and detailed routing
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

route_in_detail $report.drc.rpt
check_antennas -report_file $report.antenna.rpt

save_stage
write_verilog $report.v

# --------------------------------------------------------------------------
# Timing after the round
# --------------------------------------------------------------------------

report_round $report
