#!/usr/bin/env tclsh
# ==========================================================================
# check_crossing_bounds.tcl  Crossing bounds against the clock periods
# ==========================================================================

# Status 1 is kept for a bound over a period. Anything that stops the check
# itself ends with status 2, so it can never pass for either.
proc stop {message} {
    puts stderr "check_crossing_bounds: $message"
    exit 2
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    stop "usage: tclsh scripts/check_crossing_bounds.tcl SDC \[CORE_PERIOD\]"
}
lassign $argv sdc core_period
if {![file isfile $sdc]} {
    stop "missing $sdc"
}
if {$core_period ne ""} {
    if {![string is double -strict $core_period]} {
        stop "core period $core_period is not a number"
    }
    set ::env(CORE_PERIOD) $core_period
}

# --------------------------------------------------------------------------
# Constraints read with recording stand-ins
# --------------------------------------------------------------------------

# Only the clocks and the delay bounds matter here. Object queries return
# tagged names, and every other command of the file is taken as a no-op.
set reader [interp create]
$reader eval {
    set clocks {}
    set bounds {}

    # The helpers that the file sources serve the port delays alone
    proc source {file} {}
    proc unknown {args} { return "" }
    proc get_clocks {names} { lmap name $names { list clock $name } }
    proc get_ports {names} { lmap name $names { list port $name } }
    proc get_pins {names} { lmap name $names { list pin $name } }

    proc create_clock {args} {
        set name ""
        set period ""
        for {set i 0} {$i < [llength $args]} {incr i} {
            switch -- [lindex $args $i] {
                -name   { set name [lindex $args [incr i]] }
                -period { set period [lindex $args [incr i]] }
            }
        }
        lappend ::clocks $name $period
    }

    proc set_max_delay {args} {
        set bound ""
        set from {}
        set to {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -from    { set from [lindex $args [incr i]] }
                -to      { set to [lindex $args [incr i]] }
                -through { incr i }
                default {
                    if {[string is double -strict $word]} { set bound $word }
                }
            }
        }
        lappend ::bounds [list $bound $from $to]
    }
}
set file [open $sdc]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
    stop "could not read $sdc: $message"
}
set clocks [$reader eval { set clocks }]
set bounds [$reader eval { set bounds }]
interp delete $reader

# --------------------------------------------------------------------------
# Bounds against the shortest period
# --------------------------------------------------------------------------

# A Gray pointer keeps its bits within one step only while its bound stays
# under the period of the clock that launches it, so every bound is held to
# the shortest period that the file creates
if {![llength $clocks]} {
    stop "$sdc creates no clock"
}
if {![llength $bounds]} {
    stop "$sdc sets no delay bound"
}
set shortest ""
dict for {name period} $clocks {
    if {![string is double -strict $period]} {
        stop "clock $name has no period"
    }
    puts [format "clock  %-10s %8.3f ns" $name $period]
    if {$shortest eq "" || $period < [dict get $clocks $shortest]} {
        set shortest $name
    }
}
set limit [dict get $clocks $shortest]

set over 0
foreach entry $bounds {
    lassign $entry bound from to
    if {$bound eq ""} {
        stop "a set_max_delay without a value"
    }
    set ends "from [join [lmap item $from { join $item { } }] {, }]"
    if {[llength $to]} {
        append ends " to [join [lmap item $to { join $item { } }] {, }]"
    }
    if {$bound > $limit + 1e-9} {
        puts [format "FAIL   bound %6.3f ns %s is over the %.3f ns period of %s" $bound $ends $limit $shortest]
        incr over
    } else {
        puts [format "bound  %6.3f ns %s" $bound $ends]
    }
}
puts "crossing bounds: [llength $bounds] bounds, $over over the shortest period"
exit [expr {$over ? 1 : 0}]
