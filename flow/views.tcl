# ==========================================================================
# views.tcl  Abstract and parasitics of the routed block
# ==========================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The abstract keeps the size and pins that the tool writes. Its own
# obstructions cover each layer in use over the whole die, keep-out
# included, so they are replaced by the L shape of the block on every
# layer up to the grid's TopMetal1. TopVia2 and TopMetal2 stay free for
# the chip, and the OVERLAP layer gives the L shape for placement.
set abstract_top_layer TopMetal1
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).pins.lef

set channel [open $::env(FLOW_OUTPUT).pins.lef]
set abstract [read $channel]
close $channel
set design [$block getName]
if {![regsub "\n  OBS\n.*?\n  END\n(END $design\n)" $abstract "\n@OBS@\\1" abstract]} {
    error "no obstructions in the tool's abstract"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set keepout_x [um [microns $keepout_width]]
set keepout_y [um [microns $keepout_height]]
set zero [um 0]
set l_shape [list \
    "RECT $keepout_x $zero $die_x $keepout_y ;" \
    "RECT $zero $keepout_y $die_x $die_y ;"]

set obstructions [list "  OBS" \
    "    LAYER OVERLAP ;" \
    "      POLYGON $keepout_x $zero $die_x $zero $die_x $die_y $zero $die_y $zero $keepout_y $keepout_x $keepout_y ;"]
set first_layer [[$tech findRoutingLayer 1] getNumber]
set top_layer   [[$tech findLayer $abstract_top_layer] getNumber]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getNumber] < $first_layer || [$layer getNumber] > $top_layer} continue
    lappend obstructions "    LAYER [$layer getName] ;"
    foreach rect $l_shape {
        lappend obstructions "      $rect"
    }
}
lappend obstructions "  END"

set channel [open $::env(FLOW_OUTPUT).lef w]
puts -nonewline $channel [string map [list @OBS@ [join $obstructions \n]\n] $abstract]
close $channel
file delete $::env(FLOW_OUTPUT).pins.lef

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Each corner's file from one extraction, as sign-off scales it
write_corner_parasitics $::env(FLOW_OUTPUT)
