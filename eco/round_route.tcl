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

# Nets named in the router's report, found by their names as written or
# with the escapes taken off
proc reported_nets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "the router's report names net $name, which is not in the design" }
            dict set nets [$net getName] $net
        }
    }
    return [list [regexp -all {violation type} $text] $nets]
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

# The held wiring is dropped before the DEF is written; the splice puts it
# back from the edited DEF
foreach name $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $report.def
if {$violations} {
    error "$violations router violations left after $reroute_attempts attempts: see $report.drc.rpt"
}
