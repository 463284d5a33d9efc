# ==========================================================================
# checks.tcl  Constraints, macros and supplies of a placed stage
# ==========================================================================

set check_names 1
source [file join [file dirname [info script]] load.tcl]

set failures {}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every endpoint timed, every input with a delay, no loop or clockless
# register in this mode
set report $::env(FLOW_OUTPUT).check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} { lappend failures "constraints: $text" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set keepout [odb::Rect x 0 0 [microns $keepout_width] [microns $keepout_height]]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} { lappend failures "macro $name: not placed"; continue }
    if {$x % $grid || $y % $grid} { lappend failures "macro $name: off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {[$box xMin] < [microns $keepout_width] && [$box yMin] < [microns $keepout_height]} {
        lappend failures "macro $name: in the keep-out"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps $other"
        }
    }
    lappend placed $name $box
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName]: unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set out [open $::env(FLOW_OUTPUT).rpt w]
foreach failure $failures { puts $out $failure }
close $out
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
    error "[llength $failures] check(s) failed"
}
puts "checks passed"
