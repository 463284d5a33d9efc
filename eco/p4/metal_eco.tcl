# ==========================================================================
# metal_eco.tcl  Width confirmation wired from spare cells of r39
# ==========================================================================

# The release 1.4 change joins spare cells of r39 to the logic. No cell is
# added, removed, moved or resized: a spare's inputs leave its tie net for
# the nets that the change names, its output gets a net of its own, and
# the loads of the close-word tag move to the gated tag. The stage writes
# the edited DEF, with the wiring of every net whose pins changed removed,
# and the list of those nets for the routing stage.
set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] metal_settings.tcl]

set report $::env(FLOW_OUTPUT)
set db     [ord::get_db]

# --------------------------------------------------------------------------
# The change in spare cells
# --------------------------------------------------------------------------

# Each line is a cell of the change: its name in the change, the spare
# type, the unit whose registers it joins, and its inputs. An input names
# a register's output (reg:NAME, the register's name in the RTL), another
# cell of the change (new:NAME), or a join of a flop (clock, reset, scan).
# The width window's upper bound resets to 4095 and is held complemented
# by reset flops, so its flops' outputs are ORed for width_held, whose
# register sits at the writer's end of the long net.
set change {
    checked        sg13g2_sdfrbpq_1 timing {D reg:u_timing_controller.u_period.width_update}
    checked_n      sg13g2_inv_2     timing {A new:checked}
    passed         sg13g2_nor2_1    timing {A new:checked_n B reg:u_timing_controller.outside_window}
    passed_drive   sg13g2_buf_4     timing {A new:passed}
    upper_pair_0   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[0] B reg:u_timing_controller.u_matcher.width_upper[1]}
    upper_pair_1   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[2] B reg:u_timing_controller.u_matcher.width_upper[3]}
    upper_pair_2   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[4] B reg:u_timing_controller.u_matcher.width_upper[5]}
    upper_pair_3   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[6] B reg:u_timing_controller.u_matcher.width_upper[7]}
    upper_pair_4   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[8] B reg:u_timing_controller.u_matcher.width_upper[9]}
    upper_pair_5   sg13g2_nor2_1    timing {A reg:u_timing_controller.u_matcher.width_upper[10] B reg:u_timing_controller.u_matcher.width_upper[11]}
    upper_quad_0   sg13g2_nand2_1   timing {A new:upper_pair_0 B new:upper_pair_1}
    upper_quad_1   sg13g2_nand2_1   timing {A new:upper_pair_2 B new:upper_pair_3}
    upper_quad_2   sg13g2_nand2_1   timing {A new:upper_pair_4 B new:upper_pair_5}
    upper_low_n    sg13g2_nor2_1    timing {A new:upper_quad_0 B new:upper_quad_1}
    upper_high_n   sg13g2_inv_2     timing {A new:upper_quad_2}
    held           sg13g2_nand2_1   timing {A new:upper_low_n B new:upper_high_n}
    held_drive     sg13g2_buf_4     timing {A new:held}
    held_register  sg13g2_sdfrbpq_1 writer {D new:held_drive}
    confirmed      sg13g2_sdfrbpq_1 writer {D new:confirm_next}
    close_head_n   sg13g2_nand2_1   writer {A reg:u_frame_buffer.u_word_slice.out_valid B reg:u_frame_buffer.u_word_slice.out_data[53]}
    confirm_hold_n sg13g2_nor2_1    writer {A new:confirmed B new:passed_drive}
    confirm_next   sg13g2_nor2_1    writer {A new:close_head_n B new:confirm_hold_n}
    confirmed_n    sg13g2_inv_2     writer {A new:confirmed}
    tag_n          sg13g2_inv_2     writer {A reg:u_frame_buffer.u_word_slice.out_data[53]}
    tag_close      sg13g2_a21oi_1   writer {A1 new:held_register A2 new:confirmed_n B1 new:tag_n}
}

# The close-word tag reaches the writer only through head_close, so every
# functional load of the tag register moves to the gated tag. Its scan
# successor and the change's own cells keep the register's output.
set gated_tag_register u_frame_buffer.u_word_slice.out_data[53]
set gated_tag_cell     tag_close

# Registers that anchor each unit's cells; the first also names the reset
# tree that the unit's spare flops join
set unit_registers {
    timing {u_timing_controller.u_period.width_update u_timing_controller.outside_window
            u_timing_controller.u_matcher.width_upper*}
    writer {u_frame_buffer.u_word_slice.out_valid u_frame_buffer.u_word_slice.out_data[53]}
}

# --------------------------------------------------------------------------
# Database as it stands
# --------------------------------------------------------------------------

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [pin_list $net]
}

# Registers by their RTL name, the flop type's suffix taken off
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    return [dict get $::registers $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# --------------------------------------------------------------------------
# Spare assignment
# --------------------------------------------------------------------------

# Spares that no fix has joined yet, by type
proc idle_spare {inst} {
    if {![string match spare_c* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_c\d+_(low|high)_\d+$} [$net getName]]} { return 0 }
    }
    return 1
}

# Spares whose pins the router could not reach in an earlier round, with
# every other net held, are passed over
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
    set channel [open $::env(ECO_EXCLUDE)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { dict set excluded [lindex $line 0] 1 }
    }
    close $channel
}

set idle {}
foreach inst [$block getInsts] {
    if {[dict exists $excluded [$inst getName]]} continue
    if {[idle_spare $inst]} { dict lappend idle [[$inst getMaster] getName] $inst }
}

set unit_anchor {}
dict for {unit patterns} $unit_registers {
    set points {}
    dict for {name inst} $registers {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend points [centre $inst]; break }
        }
    }
    if {![llength $points]} { error "no register anchors unit $unit" }
    dict set unit_anchor $unit [mean_point $points]
}

# Each cell takes the idle spare of its type nearest to the pins that it
# joins: the registers that it reads and the cells of its own unit that
# already have a spare, in both directions. A cell that joins none of
# them is anchored at its unit's registers. Cells are taken in the order
# of the table, so each finds a neighbour placed before it.
set assigned {}
set assignment {}
foreach {name type unit inputs} $change {
    set points {}
    foreach {pin source} $inputs {
        lassign [split $source :] kind value
        if {$kind eq "reg"} { lappend points [centre [register $value]] }
        if {$kind eq "new" && [dict exists $assigned $value]
            && [lindex [dict get $assignment $value] 1] eq $unit} {
            lappend points [centre [dict get $assigned $value]]
        }
    }
    foreach {other other_type other_unit other_inputs} $change {
        if {$other_unit ne $unit || ![dict exists $assigned $other]} continue
        if {[lsearch -exact $other_inputs new:$name] >= 0} { lappend points [centre [dict get $assigned $other]] }
    }
    if {![llength $points]} { set points [list [dict get $unit_anchor $unit]] }
    lassign [mean_point $points] x y

    set best ""
    set best_distance 0
    foreach inst [dict get $idle $type] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no idle spare $type is left for $name" }
    dict set idle $type [lsearch -all -inline -not -exact [dict get $idle $type] $best]
    dict set assigned $name $best
    dict set assignment $name [list [$best getName] $unit $type [expr {$best_distance / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Joins of the spare flops
# --------------------------------------------------------------------------

# Leaves of the ungated core_clk tree: nets of clock buffers from the port
# down, with a register among their sinks
proc clock_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf* [$inst getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    return ""
}

set ungated_leaves {}
foreach net [clock_tree_nets [[$block findBTerm core_clk] getNet]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend ungated_leaves $net
            break
        }
    }
}

# Nearest net of a list with room under the fanout limit
proc nearest_net {nets point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $::clock_cluster_size} continue
        set place [driver_point $net]
        if {$place eq ""} continue
        lassign $place net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no net with room near $point" }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Scan enable nets of the core_clk registers on the ungated tree
set enable_nets {}
foreach net $ungated_leaves {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
        dict set enable_nets [[$inst findITerm SCE] getNet] 1
    }
}

# Reset nets of a unit: the buffer tree that drives the reset pin of the
# unit's first register, from the synchronized reset down. The raw reset
# that clears the synchronizer's own stages lies beside the timing
# controller and must never be taken.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc reset_tree {register} {
    set net [[$register findITerm RESET_B] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                dict set nets $net 1
            } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [dict keys $nets]
}

# Scan links of the core_clk chains: a flop's scan input fed by the output
# of another core_clk flop
proc scan_links {} {
    set links {}
    foreach net $::ungated_leaves {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
            set data [[$inst findITerm SCD] getNet]
            foreach driver [$data getITerms] {
                if {[$driver isOutputSignal] && [regexp {^sg13g2_sdf} [[[$driver getInst] getMaster] getName]]} {
                    lappend links [list [$inst findITerm SCD] $data]
                }
            }
        }
    }
    return $links
}

# --------------------------------------------------------------------------
# Rewiring
# --------------------------------------------------------------------------

set output_nets {}
foreach {name type unit inputs} $change {
    set inst [dict get $assigned $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block w2_$name]
            $iterm connect $net
            dict set output_nets $name $net
        }
    }
}

set joins {}
foreach {name type unit inputs} $change {
    set inst [dict get $assigned $name]
    foreach {pin source} $inputs {
        lassign [split $source :] kind value
        switch $kind {
            reg { set net [[[register $value] findITerm Q] getNet] }
            new { set net [dict get $output_nets $value] }
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    if {![regexp {^sg13g2_sdf} $type]} continue

    # A spare flop joins the nearest ungated leaf with room, the core reset
    # and scan enable nets beside it, and the nearest core_clk scan link
    set point [centre $inst]
    lassign [nearest_net $ungated_leaves $point] clock clock_distance
    set reference [register [lindex [dict get $unit_registers $unit] 0]]
    lassign [nearest_net [reset_tree $reference] $point] reset reset_distance
    lassign [nearest_net [dict keys $enable_nets] $point] enable enable_distance
    foreach {pin net} [list CLK $clock RESET_B $reset SCE $enable] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    set best ""
    lassign $point x y
    foreach link [scan_links] {
        lassign $link successor data
        lassign [centre [$successor getInst]] link_x link_y
        set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best successor data
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $data
    $successor disconnect
    $successor connect [dict get $output_nets $name]
    lappend joins [list $name [$clock getName] $clock_distance [$reset getName] $reset_distance \
                       [$enable getName] $enable_distance \
                       "[[$successor getInst] getName]/SCD" [expr {$best_distance / double($dbu)}]]
}

# Loads of the tag register move to the gated tag
set tag_net [[[register $gated_tag_register] findITerm Q] getNet]
set own_cells {}
dict for {name inst} $assigned { dict set own_cells [$inst getName] 1 }
set moved_loads {}
foreach iterm [$tag_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $own_cells [$inst getName]] || [[$iterm getMTerm] getName] eq "SCD"} continue
    $iterm disconnect
    $iterm connect [dict get $output_nets $gated_tag_cell]
    lappend moved_loads "[$inst getName]/[[$iterm getMTerm] getName]"
}
if {![llength $moved_loads]} { error "the tag register $gated_tag_register has no functional load" }

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

# Every cell keeps its master, place and orientation
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { error "cell $name was added" }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "cell $name was moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { error "cells were removed" }

# Nets whose pins changed lose their wiring and are routed again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_list $net]} continue
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $report.touched w]
puts $channel [join [lsort $touched] \n]
close $channel

write_def $report.def
write_verilog $report.v

# Used spares with their boxes and nets, for the routing round's check
set channel [open $report.spares w]
dict for {name inst} $assigned {
    set box [$inst getBBox]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    puts $channel [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets]
}
close $channel

set figures [open $report.figures.rpt w]
puts $figures [format "%-34s %6d" "spares passed over" [dict size $excluded]]
puts $figures [format "%-34s %6d" "spare cells used" [dict size $assigned]]
puts $figures [format "%-34s %6d" "nets routed again" [llength $touched]]
puts $figures [format "%-34s %6d" "loads moved to the gated tag" [llength $moved_loads]]
puts $figures "\nspares used (cell of the change, spare, unit, type, distance to its anchor um)"
foreach {name type unit inputs} $change {
    lassign [dict get $assignment $name] spare unit type distance
    puts $figures [format "  %-16s %-28s %-7s %-18s %7.1f" $name $spare $unit $type $distance]
}
puts $figures "\nspare flop joins (cell, clock leaf, um, reset net, um, scan enable net, um, scan successor, um)"
foreach join $joins {
    puts $figures [format "  %-10s %-24s %6.1f %-16s %6.1f %-16s %6.1f %s %6.1f" {*}$join]
}
puts $figures "\nloads moved to the gated tag"
foreach load $moved_loads { puts $figures "  $load" }
puts $figures "\nidle spares left, by type"
dict for {type insts} $idle {
    puts $figures [format "  %-20s %5d" $type [llength $insts]]
}
close $figures
