# ==========================================================================
# metal_route.tcl  Changed nets routed with every other net held
# ==========================================================================

# The router would move neighbouring wires of a routed database, so this
# scratch session reads the edited DEF, turns the wiring of every net that
# the change did not touch into fixed special wiring, and routes only the
# touched nets around it. The routes are then copied into the edited DEF.
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] metal_settings.tcl]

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
set tech   [ord::get_db_tech]
set_routing_layers -signal $signal_layers

set channel [open $::env(ECO_TOUCHED)]
set touched {}
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel

# --------------------------------------------------------------------------
# Held wiring
# --------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
    incr held
}
puts "held nets: $held with $shapes shapes, nets to route: [dict size $touched]"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Nets that cross between units take the upper layers, so that the wire
# at a gate is short on the lower layers and the charge of the long run
# meets the driver's diffusion on the same layer
set long_nets {}
foreach name [dict keys $touched] {
    if {[dict exists $metal_long_nets $name]} { lappend long_nets $name }
}
if {[llength $long_nets]} {
    set_net_routing -layers $metal_long_layers [get_nets $long_nets]
}

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report.congestion.rpt

# Antennas are cured by bridges alone, so no diode is added
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -output_drc $report.drc.rpt -verbose 1
check_antennas -report_file $report.antenna.rpt

# Only the touched nets' routes leave this session, so the held wiring is
# dropped before the DEF is written
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || ![$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $report.def
