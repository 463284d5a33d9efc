# ==========================================================================
# detail_place.tcl  Repair, legal placement and placed timing
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Clock gates by their registers
# --------------------------------------------------------------------------

# The placer leaves a clock gate near its enable logic, 190 um from the
# registers it clocks on average in r32, and the tree builder then starts
# the gated subtree there. Each gate is moved to the centre of its sinks
# before legalization, so that the subtree is built from among them.
proc sink_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc gate_distances {} {
    set distances {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
        set centre [sink_centre [[$inst findITerm GCLK] getNet]]
        if {$centre eq {}} continue
        set box [$inst getBBox]
        lassign $centre x y
        lappend distances [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0) \
                                  + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) / $::dbu}]
    }
    return $distances
}

proc distance_summary {distances} {
    set sorted [lsort -real $distances]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$sorted] / max($count, 1)}]
    return [format "gates %d mean %.1f median %.1f max %.1f um" $count $mean \
                [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
}

set gate_report [open $::env(FLOW_OUTPUT).gates.rpt w]
puts $gate_report "before  [distance_summary [gate_distances]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set centre [sink_centre [[$inst findITerm GCLK] getNet]]
    if {$centre eq {}} continue
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
                      [expr {round($y - [$master getHeight] / 2.0)}]
}
detailed_placement
puts $gate_report "after   [distance_summary [gate_distances]]"
close $gate_report
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Reported in the functional mode, with scan_en held at 0 again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(FLOW_OUTPUT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 10                             > $report.hold.rpt
report_worst_slack -max                                                         > $report.wns.rpt
report_worst_slack -min                                                         > $report.hold_wns.rpt
report_tns                                                                      > $report.tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators           > $report.limits.rpt
check_setup -verbose                                                            > $report.check_setup.rpt

# Cell density in the filter strip between the bank's columns
lassign [filter_strip] x0 y0 x1 y1
set strip_x0 [microns [expr {$x0 + $macro_halo}]]
set strip_x1 [microns [expr {$x1 - $macro_halo}]]
set strip_y0 [microns $y0]
set strip_y1 [microns $y1]
set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $strip_x0 || $x >= $strip_x1 || $y < $strip_y0 || $y >= $strip_y1} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set strip_area [expr {double($strip_x1 - $strip_x0) * ($strip_y1 - $strip_y0)}]
set strip_file [open $report.strip.rpt w]
puts $strip_file [format "strip_density_pct %.1f" [expr {100.0 * $cell_area / $strip_area}]]
close $strip_file

save_stage
write_verilog $::env(FLOW_OUTPUT).v
