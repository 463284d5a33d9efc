# ==========================================================================
# repair_routed.tcl  Timing round on the extracted routed block
# ==========================================================================

set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [info script]] load.tcl]

set setup_options {}
set hold_options {}
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

set report $::env(FLOW_OUTPUT)

# Functional mode for the reports, with scan_en held at 0
proc report_hold {prefix} {
    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max                                           > $prefix.wns.rpt
    report_worst_slack -min                                           > $prefix.hold_wns.rpt
    report_tns                                                        > $prefix.tns.rpt
    report_checks -path_delay max -group_path_count 10                > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack > $prefix.hold.rpt

    # Clock gate enables, whose clock arrives a tree level ahead of the
    # registers they gate
    set enables [get_pins -of_objects [get_cells -filter "ref_name == $::clock_gate_cell"] \
                     -filter "lib_pin_name == GATE"]
    report_checks -path_delay max -to $enables -group_path_count 20 -endpoint_path_count 1 \
        -format end                                                   > $prefix.enables.rpt
    unset_case_analysis [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Parasitics of each corner
# --------------------------------------------------------------------------

# Hold is judged on the extraction of the routed wires with each corner's
# capacitance, as the hand-off views and sign-off read it, not on the global
# routes that the route stage repaired on
write_corner_parasitics $report.parasitics
foreach corner {slow slow_kit fast} {
    read_spef -corner $corner $report.parasitics_[string map {_kit {}} $corner].spef
}
report_hold $report.before

# --------------------------------------------------------------------------
# Repair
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

global_route -start_incremental

# Cells added and resized by each step, for the round's record
proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set step_file [open $report.steps.rpt w]
set step_masters [cell_masters]
proc step_done {step} {
    set now [cell_masters]
    set added 0
    set resized 0
    dict for {name master} $now {
        if {![dict exists $::step_masters $name]} {
            incr added
        } elseif {[dict get $::step_masters $name] ne $master} {
            incr resized
        }
    }
    puts $::step_file [format "%-28s added %5d  resized %5d" $step $added $resized]
    puts "timing round: $step added $added cells and resized $resized"
    set ::step_masters $now
}

# The route stage pads hold on estimated wires, and where a delay cell
# serves a net shared by a late branch, such as an AXI input that also
# enables a clock gate, it costs that branch its setup. Such delay cells
# become buffers, and the hold repair below pads only the branches that
# need it.
set_case_analysis 0 [get_ports scan_en]
set swapped 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path [find_timing_paths -through $output -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] && [get_property [lindex $path 0] slack] < $post_route_setup_margin} {
        replace_cell $cell sg13g2_buf_1
        incr swapped
    }
}
puts "timing round: $swapped delay cells on late paths made buffers"
step_done delay_cells_to_buffers

# Capacitance and slew limits on the extracted wires. The route stage met
# them on global routes at nominal capacitance, and one net of r32 came out
# 2 fF over its 300 fF limit at sign-off's slow corner. The margin covers
# the few percent by which the two extractions differ net by net.
repair_design -cap_margin 5 -slew_margin 5
step_done capacitance_and_slew

# Setup in the functional mode only: the scan enable tree has the margin of
# its shift budget and is left as the route stage built it
# Judged with the kit's cells, the repair also buffers the nets of the SRAM
# pins, which lengthens their read paths at sign-off; those nets are left
# as they are
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend macro_nets [$net getName] }
    }
}
set macro_nets [get_nets [lsort -unique $macro_nets]]
set_dont_touch $macro_nets
repair_timing -setup -setup_margin $post_route_kit_setup_margin {*}$setup_options
unset_dont_touch $macro_nets
step_done setup

# A late path that is still short of the margin has its slowest stage's
# driver relieved. Strong buffers beside the driver take the net's far
# loads: one those on late paths, one those whose own paths keep 0.3 ns over
# the margin, enough for the buffer's delay. The driver keeps its near loads.
proc pin_distance {from to} {
    set a [[sta::sta_to_db_inst [$from instance]] getBBox]
    set b [[sta::sta_to_db_inst [$to instance]] getBBox]
    return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($::dbu)}]
}

set relieved {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $post_route_setup_margin \
                  -group_path_count 10 -endpoint_path_count 1] {
    set worst_stage 0.3
    set worst_pin ""
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
        set arrival [get_property $point arrival]
        if {$last ne "" && $arrival - $last > $worst_stage} {
            set worst_stage [expr {$arrival - $last}]
            set worst_pin $pin
        }
        set last $arrival
    }
    if {$worst_pin eq ""} continue
    set net [get_nets -of_objects $worst_pin]
    if {[dict exists $relieved [get_full_name $net]]} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set late {}
    set spare {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load slack_max] > $post_route_setup_margin + 0.3} {
            lappend spare $load
        } elseif {[pin_distance $driver $load] > 50.0} {
            lappend late $load
        }
    }
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    foreach loads [list $late $spare] {
        if {[llength $loads]} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $place \
                -buffer_name relief -net_name relieved
        }
    }
    dict set relieved [get_full_name $net] [list [llength $late] [llength $spare]]
}
puts "timing round: [dict size $relieved] drivers of late paths relieved of their other loads"
step_done relief_of_late_drivers
unset_case_analysis [get_ports scan_en]
repair_timing -hold  -hold_margin  $post_route_hold_margin -setup_margin $post_route_kit_setup_margin \
    -max_buffer_percent 1 {*}$hold_options
step_done hold
close $step_file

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
puts "timing round: [llength $changed] cells added, resized or moved, [dict size $touched_nets] nets to route again"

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

write_corner_parasitics $report.parasitics
foreach corner {slow slow_kit fast} {
    read_spef -corner $corner $report.parasitics_[string map {_kit {}} $corner].spef
}
report_hold $report
