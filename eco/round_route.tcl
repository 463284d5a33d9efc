# ==========================================================================
# round_route.tcl  Detailed routing of a timing round with the clock held
# ==========================================================================

# The router moves neighbouring wires of a routed database, clock trunks
# among them, and a round that rerouted 20 clock nets raised core_clk's
# skew by 16 ps. This scratch session reads the round's edited DEF, turns
# the wiring of every clock net into fixed special wiring, and routes the
# signal nets: the touched ones, which the round left without wiring, and
# their neighbours where the router needs room. The clock nets' wiring is
# then copied back from the edited DEF (eco/splice_routes.py). Holding
# every untouched net instead left 22 violations after three runs of 20
# minutes, each releasing the signal nets that blocked the run before.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(FLOW_INPUT)

set report $::env(FLOW_OUTPUT)
set block  [ord::get_db_block]
set_routing_layers -signal $signal_layers

set channel [open $::env(ECO_TOUCHED)]
set touched {}
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { error "touched net $name still has wiring" }
}

# --------------------------------------------------------------------------
# Held clock wiring
# --------------------------------------------------------------------------

set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    if {[dict exists $touched [$net getName]]} { error "the round touched clock net [$net getName]" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "clock net [$net getName] has no wiring" }
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [$net getName]
}
# The tree's upper nets carry a non-default rule of wider spacing, which
# the router keeps only from regular wiring: from special wiring it keeps
# the layer's own spacing, and signal nets then ran beside core_clk's
# trunk at that spacing and added 23 fF to it. Each of their shapes on
# Metal3 to Metal5 gets an obstruction widened by the difference between
# the two spacings while the signal nets are routed.
set halos {}
foreach name $held {
    set net  [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {Metal3 Metal4 Metal5}} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} continue
            lappend halos [odb::dbObstruction_create $block $layer \
                [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
        }
    }
}
puts "obstructions beside the shapes of clock nets with a non-default rule: [llength $halos]"

set held_set {}
foreach name $held { dict set held_set $name 1 }
set channel [open $report.held w]
foreach name [lsort $held] { puts $channel $name }
close $channel
puts "held clock nets: [llength $held] with $shapes shapes; touched nets to route: [dict size $touched]"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report.congestion.rpt

# Violations in the router's report and the nets that they name, found by
# their names as written or with the escapes taken off. A violation
# between a held clock net and the obstructions beside it is one of the
# router's final checks between fixed shapes, which the obstructions, gone
# before the DEF is written, make alone; it is counted apart.
proc reported_nets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set violations 0
    set fixed_only 0
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        set fixed 1
        foreach word [split [string trim $sources] " "] {
            if {$word eq "" || [string match obstruction:* $word]} continue
            if {![regexp {^net:(\S+)$} $word -> name]} { set fixed 0; continue }
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "the router's report names net $name, which is not in the design" }
            dict set nets [$net getName] $net
            if {![dict exists $::held_set [$net getName]]} { set fixed 0 }
        }
        if {$fixed} { incr fixed_only } else { incr violations }
    }
    if {$violations + $fixed_only != [regexp -all {violation type} $text]} {
        error "unread violations in $file"
    }
    puts "router's report: $violations violations, $fixed_only between held clock wiring and its obstructions"
    return [list $violations $nets]
}

# A signal net left in a violation is routed again from its guides, as in
# the base flow; the held clock nets and the supply nets don't move
lassign [split $signal_layers -] bottom_layer top_layer
set options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                 -output_drc $report.drc.rpt -verbose 1]
detailed_route {*}$options
for {set attempt 1} {$attempt <= $reroute_attempts} {incr attempt} {
    lassign [reported_nets $report.drc.rpt] violations nets
    if {!$violations} break
    set again {}
    dict for {name net} $nets {
        if {![$net isSpecial]} { lappend again $name }
    }
    puts "reroute $attempt: [llength $again] signal nets in violations: [lsort $again]"
    foreach name $again {
        set wire [[dict get $nets $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$options
}
lassign [reported_nets $report.drc.rpt] violations nets
check_antennas -report_file $report.antenna.rpt

# The held wiring and the obstructions are dropped before the DEF is
# written; the splice puts the wiring back from the edited DEF
foreach halo $halos {
    odb::dbObstruction_destroy $halo
}
foreach name $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $report.def
if {$violations} {
    error "$violations router violations left after $reroute_attempts attempts: see $report.drc.rpt"
}
