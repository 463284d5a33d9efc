# ==========================================================================
# spares.tcl  Spare cell clusters placed into the routed base layout
# ==========================================================================

# Every cell of the database stays where it is. Spares take free sites
# only, their inputs go to tie cells of their own cluster and their outputs
# stay open. The spare flops' clocks are tied low, so the clock tree and
# the scan chains are unchanged.
set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set report $::env(FLOW_OUTPUT)
set db     [ord::get_db]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [llength [$block getNets]]

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [microns $spare_macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_rows {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

proc free_point {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return [in_rows $x $y]
}

set core  [$block getCoreArea]
set pitch [microns $spare_pitch]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {[free_point $x $y]} { lappend sites [list grid $x $y] }
    }
}
set grid_clusters [llength $sites]

# Extra clusters around the centre of each control unit's registers
set spacing [microns $spare_extra_spacing]
dict for {pattern count} $spare_extra {
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
    }
    if {!$registers} { error "no registers match $pattern" }
    set centre_x [expr {$sum_x / $registers}]
    set centre_y [expr {$sum_y / $registers}]
    for {set k 0} {$k < $count} {incr k} {
        set angle [expr {2 * 3.14159265 * $k / $count}]
        set x [expr {round($centre_x + ($count > 1 ? $spacing * cos($angle) : 0))}]
        set y [expr {round($centre_y + ($count > 1 ? $spacing * sin($angle) : 0))}]
        lappend sites [list [string trimright $pattern .*] $x $y]
    }
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set spares {}
set cluster 0
foreach site $sites {
    lassign $site group x y
    set prefix [format "spare_c%02d" [incr cluster]]

    # Tie nets, filled in order
    set low_pins {}
    set high_pins {}
    set cells {}
    dict for {master count} $spare_cluster {
        set kind [string range $master 7 end]
        for {set k 0} {$k < $count} {incr k} {
            set inst [new_cell $master ${prefix}_${kind}_$k $x $y]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
        set tie [new_cell sg13g2_tielo ${prefix}_tielo_$ties $x $y]
        set net [odb::dbNet_create $block ${prefix}_low_$ties]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend cells $tie
        incr ties
    }
    if {[llength $high_pins]} {
        set tie [new_cell sg13g2_tiehi ${prefix}_tiehi_0 $x $y]
        set net [odb::dbNet_create $block ${prefix}_high_0]
        [$tie findITerm L_HI] connect $net
        foreach iterm $high_pins { $iterm connect $net }
        lappend cells $tie
    }
    lappend spares [list $prefix $group $x $y $cells]
}

# Only the spares move, into the nearest free sites
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

global_route -end_incremental -congestion_report_file $report.congestion.rpt
filler_placement $fill_cells
global_connect
check_placement
route_in_detail $report.drc.rpt
check_antennas -report_file $report.antenna.rpt

save_stage
write_verilog $report.v

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set added 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} { incr moved }
}
dict for {name item} $before {
    if {[string match FILLER* $name]} continue
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

set figures [open $report.figures.rpt w]
puts $figures [format "%-34s %6d" "clusters on the grid" $grid_clusters]
puts $figures [format "%-34s %6d" "clusters by the control units" [expr {[llength $spares] - $grid_clusters}]]
puts $figures [format "%-34s %6d" "cells added" $added]
puts $figures [format "%-34s %6d" "cells of r38 moved or resized" $moved]
puts $figures [format "%-34s %6d" "cells of r38 removed" $removed]
puts $figures [format "%-34s %6d" "nets added" [expr {[llength [$block getNets]] - $nets_before}]]
puts $figures "\nspare cells by type"
set types {}
foreach spare $spares {
    foreach inst [lindex $spare 4] {
        dict incr types [[$inst getMaster] getName]
    }
}
dict for {master count} $types {
    puts $figures [format "  %-20s %5d" $master $count]
}
puts $figures "\nclusters (name, group, site x um, site y um, placed centre x um, y um, largest move um)"
foreach spare $spares {
    lassign $spare prefix group x y cells
    set sum_x 0.0
    set sum_y 0.0
    set largest 0.0
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set sum_x [expr {$sum_x + $cell_x}]
        set sum_y [expr {$sum_y + $cell_y}]
        set move [expr {hypot($cell_x - $x, $cell_y - $y) / $dbu}]
        if {$move > $largest} { set largest $move }
    }
    set count [llength $cells]
    puts $figures [format "  %-10s %-24s %8.1f %8.1f %8.1f %8.1f %6.1f" $prefix $group \
                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                       [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $largest]
}
close $figures
