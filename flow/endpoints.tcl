# ==========================================================================
# endpoints.tcl  Late endpoints of a routed block by corner
# ==========================================================================

set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [info script]] load.tcl]

# Own extraction, as the hand-off views read it
write_corner_parasitics $::env(FLOW_OUTPUT).parasitics
foreach corner {slow slow_kit fast} {
    read_spef -corner $corner $::env(FLOW_OUTPUT).parasitics_[string map {_kit {}} $corner].spef
}
set_case_analysis 0 [get_ports scan_en]

# Every setup endpoint under the limit, with its start, one line each
set limit [expr {[info exists ::env(FLOW_SLACK_LIMIT)] ? $::env(FLOW_SLACK_LIMIT) : 0.3}]
foreach corner {slow slow_kit} {
    set channel [open $::env(FLOW_OUTPUT).$corner.tsv w]
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $limit]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        puts $channel [join [list [format %.4f [get_property $path slack]] \
            [get_full_name $start] [get_full_name $end]] \t]
    }
    close $channel
    puts "endpoints: $corner [llength $paths] under $limit ns"
}
foreach name [glob $::env(FLOW_OUTPUT).parasitics_*.spef] { file delete $name }
