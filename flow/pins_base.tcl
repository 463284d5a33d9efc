# ==========================================================================
# pins_base.tcl  Ports placed as in the base layout
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# The pin stage's DEF of the base layout gives each port one shape on one
# layer. A revision that must be a drop-in for the base takes them as they
# are, since the pin placer orders pins by the netlist it reads.
set channel [open $::env(FLOW_PINS_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $::env(FLOW_PINS_DEF)"
}

set placed 0
foreach entry [lrange [split [string map {"\n    - " \x01} "\n$section"] \x01] 1 end] {
    set pattern {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp $pattern [string trim $entry] -> name layer_name x0 y0 x1 y1 status x y]} {
        error "cannot read the pin entry: [string range $entry 0 80]"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name of the base layout is not in this netlist"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name for port $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr placed
}

# Every port must have found its place
set ports [llength [$block getBTerms]]
set supplies 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { incr supplies }
}
if {$placed != $ports - $supplies} {
    error "$placed ports placed from the base layout, the netlist has [expr {$ports - $supplies}]"
}
puts "pins: $placed ports placed as in the base layout"

save_stage
