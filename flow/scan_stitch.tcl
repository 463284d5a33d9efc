# ==========================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

# Follows the clock net back through buffers, inverters and clock gates to
# its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

set flops {core_clk {} cap_clk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Bands across the die, walked east and west in turn, keep each step short
set band [microns 40.0]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# A chain ends on a flop that is reset, so scan_out is known once reset has
# acted, and never on the first stage of a synchronizer. A flop without a
# reset has its reset pin tied high.
proc chain_end {inst} {
    if {[string match *first_stage* [$inst getName]]} { return 0 }
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" &&
            [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 0
        }
    }
    return 1
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $scan_cap_chains} { lappend core_chains $chain }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# A net that reaches no input pin and no port
proc unloaded {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

# Removes a cell whose outputs all drive nothing, then the drivers of its
# inputs that are left without a load
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![unloaded $net]} return
        } elseif {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]), left without a load"
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net [lsort -unique $inputs] {
        if {![unloaded $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
        }
    }
}

# The RTL drives the scan outputs low through buffers or tie cells, which
# go once the chain drives the port
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} return
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
    }
    foreach inst $drivers { remove_unloaded $inst }
}

proc stitch {clock chains insts} {
    set ordered [serpentine $insts]
    set count   [llength $chains]
    set total   [llength $ordered]
    set start   0
    foreach chain $chains {
        set index [lsearch $chains $chain]
        set end   [expr {($index + 1) * $total / $count}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # Move the nearest flop that may end the chain to its end
        set last [expr {[llength $members] - 1}]
        while {![chain_end [lindex $members $last]] && $last > 0} { incr last -1 }
        if {$last < [llength $members] - 1} {
            set members [concat [lrange $members 0 $last-1] \
                                [lrange $members $last+1 end] \
                                [list [lindex $members $last]]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
        }
        drive_port "scan_out\[$chain\]" $net
        puts [format "scan chain %d: %s, %d flops" $chain $clock [llength $members]]
    }
}

stitch core_clk $core_chains     [dict get $flops core_clk]
stitch cap_clk  $scan_cap_chains [dict get $flops cap_clk]

save_stage
