# ==========================================================================
# patch.tcl  Functional ECO of the mode-width change on r37
# ==========================================================================

# Reads the routed base database named by FLOW_INPUT and the edit list of
# eco/p3/cones.py named by ECO_EDITS. The new cone cells and registers are
# placed in free sites beside the logic that they join, with every cell of
# the database locked, and only the nets whose pins changed are routed
# again.
set clock_tree_built 1
set slow_cells_as_signoff 1
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set report $::env(FLOW_OUTPUT)
set db     [ord::get_db]

# --------------------------------------------------------------------------
# Edit list
# --------------------------------------------------------------------------

set cells    {}
set nets     {}
set connects {}
set clocks   {}
set removes  {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set words [split $line]
    switch [lindex $words 0] {
        cell    { lappend cells    [lrange $words 1 end] }
        net     { lappend nets     [lindex $words 1] }
        connect { lappend connects [lrange $words 1 end] }
        clock   { lappend clocks   [lrange $words 1 end] }
        remove  { lappend removes  [lindex $words 1] }
        default { error "unknown edit: $line" }
    }
}
close $channel

# Names from a netlist. The database holds brackets in names escaped, as
# its DEF writes them, and new objects follow it.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# --------------------------------------------------------------------------
# Database as it stands
# --------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets_before [$net getName] [lsort $pins]
}

remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# --------------------------------------------------------------------------
# New cells and nets
# --------------------------------------------------------------------------

foreach name $nets {
    if {[find_net $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block [db_name $name]
}

set new_cells {}
foreach item $cells {
    lassign $item name master role
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "no cell $master" }
    if {![catch {find_inst $name}]} { error "instance $name exists already" }
    set inst [odb::dbInst_create $block $cell_master [db_name $name]]
    dict set new_cells [db_name $name] $role
}

# Ties get a cell of their own beside their pin, as the flow gives them
set tie_count 0
proc tie_net {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin    [expr {$value ? "L_HI" : "L_LO"}]
    set name   "p3_tie_[incr ::tie_count]"
    set inst   [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm $pin] connect $net
    dict set ::new_cells $name tie
    return $net
}

proc signal_net {kind value} {
    switch $kind {
        port {
            # An input reaches logic through the flow's port buffer
            set bterm [$::block findBTerm $value]
            if {$bterm eq "NULL"} { error "no port $value" }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
                }
            }
            return $net
        }
        pin {
            set inst_name [string range $value 0 [expr {[string last / $value] - 1}]]
            set pin_name  [string range $value [expr {[string last / $value] + 1}] end]
            set inst [find_inst $inst_name]
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "no pin $pin_name on $inst_name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "${inst_name}_$pin_name"]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [find_net $value]
            if {$net eq "NULL"} { error "no net $value" }
            return $net
        }
        tie {
            return [tie_net $value]
        }
    }
    error "unknown signal kind $kind"
}

# Endpoints of the database whose cones change, and the pins of new cells
set changed_endpoints {}
foreach item $connects {
    lassign $item inst_name pin_name kind value
    if {[string match port:* $inst_name]} { error "an output port's cone changes: $inst_name" }
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $pin_name on $inst_name" }
    if {![dict exists $new_cells [db_name $inst_name]]} {
        lappend changed_endpoints $inst_name
        $iterm disconnect
    }
    $iterm connect [signal_net $kind $value]
}

# Registers that the new RTL no longer has
foreach name $removes {
    odb::dbInst_destroy [find_inst $name]
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# Gates of the old cones that drive nothing now are removed, back to the
# registers, ports and still loaded nets. Registers, clock cells, macros,
# ties of other cells and physical cells stay.
proc loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed_cells {}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [loaded $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
    }
}
while {[llength $candidates]} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[catch {$inst getName} name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^sg13g2_(s?df|s?lgcp|dll|antenna|fill|decap)} [$master getName]]} continue
    if {[dict exists $new_cells $name]} continue
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] && [loaded $net]} { set dead 0; break }
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    lappend removed_cells $name
    foreach net $inputs {
        if {[catch {$net getName}]} continue
        if {[loaded $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
        }
    }
}
puts "eco: [llength $removed_cells] dead cells removed"

# --------------------------------------------------------------------------
# Initial places
# --------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects
# to, new ones included, relaxed a few times from the placed neighbours
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set place {}
dict for {name role} $new_cells {
    set place_sum_x 0
    set place_sum_y 0
    set count 0
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[dict exists $new_cells [$other_inst getName]]} continue
            lassign [inst_centre $other_inst] x y
            incr place_sum_x $x
            incr place_sum_y $y
            incr count
        }
    }
    if {$count} {
        dict set place $name [list [expr {$place_sum_x / $count}] [expr {$place_sum_y / $count}] $count]
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name role} $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[find_inst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} continue
                if {[dict exists $new_cells $other_name]} {
                    if {![dict exists $place $other_name]} continue
                    lassign [dict get $place $other_name] x y
                } else {
                    lassign [inst_centre [$other getInst]] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
        }
    }
}
dict for {name role} $new_cells {
    if {![dict exists $place $name]} { error "new cell $name connects to nothing placed" }
    lassign [dict get $place $name] x y
    set inst [find_inst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legal places for the new cells before their clocks and scan order are
# chosen, since the legalizer takes some of them well away from where they
# start
detailed_placement
foreach name [dict keys $new_cells] {
    [find_inst $name] setPlacementStatus LOCKED
}

# --------------------------------------------------------------------------
# Clocks of new registers and gates
# --------------------------------------------------------------------------

# New sinks join the nearest leaf net of their clock that has room under
# the fanout limit, within a reach; new clock gates join leaves that feed
# old gates. The others form clusters of
# their own, each behind a new leaf buffer on the nearest net of the same
# tree with room that drives old leaf buffers, so the
# new leaves see the latency of the old ones and the tree above stays as
# it is.
# Nets of a clock tree, each with its depth in buffers below the root
proc tree_nets {root_net} {
    set nets {}
    set queue [list [list $root_net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        lappend nets $net
        set ::net_depth([$net getName]) $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $nets
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Nearest net of a list with room, or an empty string
proc nearest_with_room {nets x y reach} {
    set best ""
    set best_distance $reach
    foreach net $nets {
        if {[sink_count $net] >= $::clock_cluster_size} continue
        lassign [net_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set clock_joins {}
set root_sinks {}
foreach item $clocks {
    lassign $item inst_name pin_name kind value
    set inst [find_inst $inst_name]
    switch $kind {
        port     { set root [[$block findBTerm $value] getNet] }
        gate     { set root [[[find_inst $value] findITerm GCLK] getNet] }
        new_gate { set root [[[find_inst [db_name $value]] findITerm GCLK] getNet] }
        default  { error "unknown clock source $kind of $inst_name" }
    }
    dict lappend root_sinks [$root getName] [list $inst $pin_name]
}

set reach [microns $clock_join_reach]

# New registers behind an old gate that lie beyond the reach of its tree get
# a copy of the gate beside them, on the gate's own enable and test enable
# nets. The copy joins the clock tree as a new gate does, so these
# registers see a gate's latency rather than the old subtree's and a long
# wire.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

set gate_copies {}
set copied_roots {}
dict for {root_name sinks} $root_sinks {
    set root [$block findNet $root_name]
    set gate ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [dict exists $new_cells [$gate getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [inst_centre [lindex $sink 0]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [inst_centre $gate] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) <= $reach} continue

    set name "[$gate getName]_p3"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $output
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set new_cells $name gate
    lappend gate_copies $name
    dict set copied_roots $root_name [$output getName]
    dict lappend root_sinks [[clock_root [[$gate findITerm CLK] getNet]] getName] [list $copy CLK]
}
dict for {root_name copy_root} $copied_roots {
    dict set root_sinks $copy_root [dict get $root_sinks $root_name]
    dict unset root_sinks $root_name
}
if {[llength $gate_copies]} {
    detailed_placement
    foreach name $gate_copies { [find_inst $name] setPlacementStatus LOCKED }
}

set leaf_count 0
dict for {root_name sinks} $root_sinks {
    set root [$block findNet $root_name]
    set nets [tree_nets $root]
    set leaves   [lmap net $nets { expr {[is_leaf $net] ? $net : [continue]} }]
    set branches [lmap net $nets { expr {[is_leaf $net] ? [continue] : $net} }]

    # Nets that drive the old leaf buffers, where a new leaf buffer gets
    # the latency of the old ones
    set leaf_parents {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend leaf_parents [$input getNet] }
        }
    }
    set leaf_parents [lsort -unique $leaf_parents]

    # A new clock gate joins a net of the tree at a depth where old gates
    # hang, whose latency the tree builder set for a gate and its subtree
    set gate_depths {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
                dict set gate_depths $net_depth([$leaf getName]) 1
                break
            }
        }
    }
    set gate_leaves [lmap net $nets { expr {[dict exists $gate_depths $net_depth([$net getName])] ? $net : [continue]} }]
    set gate_parents [lmap net $nets { expr {[dict exists $gate_depths [expr {$net_depth([$net getName]) + 1}]] ? $net : [continue]} }]

    set left {}
    foreach sink $sinks {
        lassign $sink inst pin_name
        lassign [inst_centre $inst] x y
        set is_gate [expr {[[$inst getMaster] getName] eq $clock_gate_cell && [llength $gate_leaves]}]
        if {$is_gate} {
            set leaf [nearest_with_room $gate_leaves $x $y $reach]
        } else {
            set leaf [nearest_with_room $leaves $x $y $reach]
        }
        if {$leaf eq "" && $is_gate} {
            # A gate with no such net in reach gets a leaf buffer of its own
            # beside it, one level above the gates' depth
            set parent [nearest_with_room $gate_parents $x $y 1e30]
            if {$parent eq ""} { error "no net of the tree of $root_name has room for a gate's leaf buffer" }
            set name "clkbuf_leaf_p3_[incr leaf_count]"
            set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
            set leaf [odb::dbNet_create $block "clknet_leaf_p3_$leaf_count"]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm X] connect $leaf
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set new_cells $name clock
        }
        if {$leaf eq ""} {
            lappend left [list $x $y $sink]
            continue
        }
        [$inst findITerm $pin_name] connect $leaf
        lassign [net_place $leaf] leaf_x leaf_y
        lappend clock_joins [list [$inst getName] [$leaf getName] [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]]
    }
    if {![llength $left]} continue

    # Clusters of the rest, in strips across x
    set left [lsort -integer -index 0 $left]
    set groups [expr {([llength $left] + $clock_cluster_size - 1) / $clock_cluster_size}]
    set size [expr {([llength $left] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $left [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set parent [nearest_with_room $leaf_parents $x $y 1e30]
        if {$parent eq ""} { set parent [nearest_with_room $branches $x $y 1e30] }
        if {$parent eq ""} { error "no net of the tree of $root_name has room for a leaf buffer" }

        # A clock gate drives its leaf buffers weakly, so a buffer on a gate's
        # output stands beside the gate and is one that carries the leaf's
        # wires to distant registers
        set master $clock_leaf_buffer
        set place [list $x $y]
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
                set master $clock_gate_leaf_buffer
                set place [inst_centre [$iterm getInst]]
            }
        }
        set name "clkbuf_leaf_p3_[incr leaf_count]"
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set leaf [odb::dbNet_create $block "clknet_leaf_p3_$leaf_count"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        dict set new_cells $name clock
        foreach member $members {
            lassign $member member_x member_y sink
            lassign $sink inst pin_name
            [$inst findITerm $pin_name] connect $leaf
            lappend clock_joins [list [$inst getName] [$leaf getName] [expr {(abs($member_x - $x) + abs($member_y - $y)) / double($dbu)}]]
        }
    }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# New scan flops and clock gates take the scan enable net of the nearest
# old scan flop
proc nearest_scan_flop {x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $::new_cells [$inst getName]]} continue
        lassign [inst_centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set new_flops {}
dict for {name role} $new_cells {
    if {$role eq "register"} { lappend new_flops [find_inst $name] }
}
foreach inst [dict keys $new_cells] {
    set inst [find_inst $inst]
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} continue
    lassign [inst_centre $inst] x y
    set neighbour [nearest_scan_flop $x $y]
    $sce disconnect
    $sce connect [[$neighbour findITerm SCE] getNet]
}

# Scan successor of a net: the scan data pins or scan output ports that it
# reaches, past the buffers and delay cells of repairs
proc scan_successors {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend pins $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend ports $bterm }
        }
    }
    return [list $pins $ports]
}

# Chain of each old scan flop, walked from the scan inputs
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        lassign [scan_successors $net] pins ports
        if {[llength $ports]} break
        if {[llength $pins] != 1} { error "scan chain $chain reaches [llength $pins] scan data pins after $length flops" }
        set flop [[lindex $pins 0] getInst]
        dict set chain_of [$flop getName] $chain
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    dict set chain_length $chain $length
}

# The new flops are shared out among the core clock's chains in strips
# across the die, each strip behind the old flop of its own chain that lies
# nearest to it, so the chains stay even
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $scan_cap_chains} { lappend core_chains $chain }
}
set stitches {}
if {[llength $new_flops]} {
    set keyed {}
    foreach inst $new_flops {
        lassign [inst_centre $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [llength $core_chains]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    set free_chains $core_chains
    for {set group 0} {$group < $groups} {incr group} {
        set members [lmap item [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $item 2 }]
        if {![llength $members]} continue
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [inst_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]

        # Nearest old flop of a chain not yet taken
        set anchor ""
        set best_distance 1e30
        dict for {name chain} $chain_of {
            if {$chain ni $free_chains} continue
            lassign [inst_centre [$block findInst $name]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set anchor [$block findInst $name]
                set best_distance $distance
            }
        }
        set chain [dict get $chain_of [$anchor getName]]
        set free_chains [lsearch -all -inline -not $free_chains $chain]

        # Walk from the anchor, nearest flop next
        set order {}
        set left $members
        lassign [inst_centre $anchor] x y
        while {[llength $left]} {
            set best_index 0
            set best_distance 1e30
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [inst_centre [lindex $left $index]] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
            }
            set next [lindex $left $best_index]
            lappend order $next
            set left [lreplace $left $best_index $best_index]
            lassign [inst_centre $next] x y
        }

        set anchor_net [[$anchor findITerm Q] getNet]
        lassign [scan_successors $anchor_net] successor_pins successor_ports
        if {[llength $successor_pins] + [llength $successor_ports] != 1} {
            error "scan anchor [$anchor getName] reaches [llength $successor_pins] scan data pins and [llength $successor_ports] ports"
        }
        set previous $anchor_net
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm Q] connect $previous
            }
        }
        foreach iterm $successor_pins {
            $iterm disconnect
            $iterm connect $previous
        }
        foreach bterm $successor_ports {
            $bterm disconnect
            $bterm connect $previous
        }
        lappend stitches [list $chain [$anchor getName] [llength $order] \
                              [expr {[dict get $chain_length $chain] + [llength $order]}]]
    }
}

# --------------------------------------------------------------------------
# Legal places and routes
# --------------------------------------------------------------------------

foreach name [dict keys $new_cells] {
    set inst [find_inst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement

# Repairs may size, buffer and rebuild the new cells and the nets that
# reach them; every other cell and net of r37 is held as it is
proc hold_old_logic {} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set nets {}
    foreach name [dict keys $::new_cells] {
        if {[catch {find_inst $name} inst]} continue
        unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
        }
    }
    foreach name [dict keys $nets] {
        unset_dont_touch [get_nets [string map {\\ {}} $name]]
    }
}

proc release_old_logic {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

# The copied cones are gates as synthesis mapped them, before the sizing
# and buffering that the flow gave the rest. They are repaired on placed
# wires here, with every cell of r37 held as it is.
hold_old_logic
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
release_old_logic
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed are routed again
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} continue
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report.congestion.rpt

filler_placement $fill_cells
global_connect
check_placement

route_in_detail $report.drc.rpt

# --------------------------------------------------------------------------
# Repair on routed wires
# --------------------------------------------------------------------------

# The new cones' wires weave through the old routing, so their delays are
# judged again on extracted wires. Only new cells are sized, buffered or
# rebuilt, and only they move; their changed nets are routed again.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set routed_pins [net_pins]
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Parasitics as the routed round forms them, for each corner
write_corner_parasitics $report.parasitics
foreach corner {slow slow_kit fast} {
    read_spef -corner $corner $report.parasitics_[string map {_kit {}} $corner].spef
}
report_worst_slack -max > $report.routed.wns.rpt

# New leaves are brought within the clock latency of the old registers on
# extracted wires: a leaf whose registers arrive early gets a buffer in
# front of its leaf buffer, and one whose registers arrive late moves its
# leaf buffer a level up the tree. The window is the old registers' own,
# less a margin at each end.
proc register_clock_pins {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clkbuf* [$inst getName]] || $master eq $::clock_gate_cell} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[$inst findITerm SCD] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc clock_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins [string map {\\ {}} $name]] arrival_max_rise]
}

# Clock arrival at a net's driver output, or at its port
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [clock_arrival $iterm] }
    }
    return 0.0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set core_root [[$block findBTerm core_clk] getNet]
set old_arrivals {}
foreach iterm [register_clock_pins $core_root] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} continue
    lappend old_arrivals [clock_arrival $iterm]
}
set old_arrivals [lsort -real $old_arrivals]
set window_low  [expr {[lindex $old_arrivals 0] + $clock_window_margin}]
set window_high [expr {[lindex $old_arrivals end] - $clock_window_late_margin}]
set delay_count 0
set latency_steps {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_p3_* [$net getName]]} continue
    set pins [register_clock_pins $net]
    if {![llength $pins]} continue
    set sum 0.0
    foreach iterm $pins { set sum [expr {$sum + [clock_arrival $iterm]}] }
    set arrival [expr {$sum / [llength $pins]}]
    set buffer [driver_of $net]
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set step none
    if {$arrival < $window_low} {
        # Buffers in series, each worth about one leaf buffer's delay
        set count [expr {int(ceil((($window_low + $window_high) / 2.0 - $arrival) / $clock_step_delay))}]
        set count [expr {max(1, min($count, 3))}]
        for {set index 0} {$index < $count} {incr index} {
            set name "clkbuf_p3_delay_[incr delay_count]"
            set delay [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
            set between [odb::dbNet_create $block "clknet_p3_delay_$delay_count"]
            $between setSigType CLOCK
            [$delay findITerm A] connect $parent
            [$delay findITerm X] connect $between
            $input disconnect
            $input connect $between
            $delay setLocation {*}[inst_centre $buffer]
            $delay setPlacementStatus PLACED
            dict set new_cells $name clock
            set parent $between
        }
        set step "$count delay"
    } elseif {$arrival > $window_high} {
        # Behind a gate of its own, the gate's clock moves instead
        set gate [driver_of $parent]
        if {$gate ne "" && [[$gate getMaster] getName] eq $clock_gate_cell} {
            set input [$gate findITerm CLK]
            set parent [$input getNet]
            set buffer $gate
        }
    }
    if {$arrival > $window_high && [info exists net_depth([$parent getName])]} {
        # The nearest net with room a level nearer the root, again while the
        # arrival that the drivers' own arrivals predict is still late and
        # would not fall early
        set levels 0
        lassign [inst_centre $buffer] x y
        while {$arrival > $window_high && [info exists net_depth([$parent getName])]} {
            set depth [expr {$net_depth([$parent getName]) - 1}]
            set upper_nets {}
            foreach name [array names net_depth] {
                if {$net_depth($name) == $depth} { lappend upper_nets [$block findNet $name] }
            }
            set upper [nearest_with_room $upper_nets $x $y 1e30]
            if {$upper eq ""} break
            set predicted [expr {$arrival - [net_arrival $parent] + [net_arrival $upper]}]
            if {$predicted < $window_low} break
            set arrival $predicted
            $input disconnect
            $input connect $upper
            set parent $upper
            incr levels
        }
        if {$levels} { set step "$levels up" }
    }
    lappend latency_steps [list [$net getName] [format %.3f $arrival] $step]
}


remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach name [dict keys $new_cells] {
    if {![catch {find_inst $name} inst]} { $inst setPlacementStatus PLACED }
}
hold_old_logic
global_route -start_incremental
repair_timing -setup -setup_margin $eco_routed_setup_margin
release_old_logic
foreach inst [$block getInsts] {
    if {![dict exists $routed_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        dict set new_cells [$inst getName] repair
    }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
dict for {name pins} [net_pins] {
    set net [$block findNet $name]
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $routed_cells [$inst getName]]
            && [lrange [dict get $routed_cells [$inst getName]] 1 2] ne [$inst getLocation]} { set moved 1 }
    }
    if {!$moved && [dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} continue
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report.congestion_routed.rpt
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
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
set figures [open $report.figures.rpt w]
puts $figures [format "%-28s %6d" "cells added" $added]
puts $figures [format "%-28s %6d" "cells removed, dead" [llength $removed_cells]]
puts $figures [format "%-28s %6d" "registers removed" [llength $removes]]
puts $figures [format "%-28s %6d" "cells resized" $resized]
puts $figures [format "%-28s %6d" "cells of r37 moved" $moved]
puts $figures [format "%-28s %6d" "endpoints reconnected" [llength [lsort -unique $changed_endpoints]]]
puts $figures [format "%-28s %6d" "nets routed again" [dict size $touched]]
puts $figures [format "%-28s %6d" "new scan flops" [llength $new_flops]]
puts $figures [format "\nclock window of the old registers on extracted wires: %.3f to %.3f ns" $window_low $window_high]
puts $figures "latency steps (leaf net, mean arrival ns, step)"
foreach step $latency_steps {
    puts $figures [format "  %-32s %7s  %s" {*}$step]
}
puts $figures "\nscan chains gaining new flops (chain, behind, new flops, length)"
foreach stitch $stitches {
    puts $figures [format "  %d  %-60s %4d %6d" {*}$stitch]
}
puts $figures "\nclock joins (cell, leaf net, distance um)"
foreach join $clock_joins {
    puts $figures [format "  %-60s %-32s %8.1f" {*}$join]
}
puts $figures "\nnew cells (cell, role, master, x um, y um)"
dict for {name role} $new_cells {
    if {[catch {find_inst $name} inst]} {
        puts $figures [format "  %-60s %-9s taken out by the repair" $name $role]
        continue
    }
    lassign [$inst getLocation] x y
    puts $figures [format "  %-60s %-9s %-20s %9.2f %9.2f" $name $role [[$inst getMaster] getName] \
                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $figures "\nremoved cells"
foreach name [concat $removes $removed_cells] {
    puts $figures "  $name"
}
close $figures
