# ==========================================================================
# round.tcl  Timing ECO round on a routed database
# ==========================================================================

# The round reads the routed database named by FLOW_INPUT, repairs setup
# and hold at the raised period with the margins of eco/settings.tcl,
# places fill again and writes the edited database with the list of nets
# whose wiring it took away. Cells of the frozen design stay where they
# are unless they were resized. The router would move the clock trunks
# and leaves as well, so the signal nets are routed in a scratch session
# that holds the clock nets' wiring (eco/round_route.tcl), the clock
# wiring is copied back from the edited DEF (eco/splice_routes.py), and
# eco/round_final.tcl checks and times the result.
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
}

set report $::env(FLOW_OUTPUT)
set round  $::env(ECO_ROUND)

source [file join [file dirname [file normalize [info script]]] round_report.tcl]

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

# New and resized cells are legalized; the others stay locked. The clock
# nets keep their wiring through the round, so a new cell may not lie
# under their shapes on Metal1 and Metal2, or on a via that lands there,
# widened by a track on each side: a pin there has no way out. Their
# footprints are placement blockages while the new cells are legalized.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
set clock_blockages {}
set shape [odb::dbShape]
set pad [microns $track_pitch_x]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} continue
        lappend clock_blockages [odb::dbBlockage_create $block \
            [expr {[$shape xMin] - $pad}] [expr {[$shape yMin] - $pad}] \
            [expr {[$shape xMax] + $pad}] [expr {[$shape yMax] + $pad}]]
    }
}
puts "round $round: [llength $clock_blockages] clock wiring shapes on Metal1 and Metal2 kept free of new cells"
detailed_placement
foreach blockage $clock_blockages {
    odb::dbBlockage_destroy $blockage
}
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
# Fill, and the nets to route
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

set channel [open $report.touched w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $channel $name
}
close $channel

save_stage
