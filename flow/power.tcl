# ==========================================================================
# power.tcl  Power of a routed database from simulated activity
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set annotated_pct_min 95.0

# --------------------------------------------------------------------------
# Parasitics and activity
# --------------------------------------------------------------------------

read_spef $::env(POWER_SPEF)

# Clocks are deleted before the activity is read, because a defined clock
# gives every pin of its network the full clock rate. Gated and stopped
# clocks then keep the rate that the simulation saw.
delete_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# --------------------------------------------------------------------------
# Each instance and each pin
# --------------------------------------------------------------------------

set instances [open $::env(FLOW_OUTPUT).instances.tsv w]
set pins [open $::env(FLOW_OUTPUT).pins.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "pin\tdensity\tduty\torigin"

set scene [sta::cmd_scene]
set counted 0
set annotated 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    puts $instances [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        error "no timing view of $cell ($name)"
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        incr counted
        if {$origin eq "saif"} {
            incr annotated
        }
        puts $pins "$name.[get_property $pin lib_pin_name]\t$density\t$duty\t$origin"
    }
}
close $instances
close $pins

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

if {$counted == 0} {
    error "no cell pin on a net"
}
set annotated_pct [expr {100.0 * $annotated / $counted}]
lassign [sta::design_power $scene] internal switching leakage total

set summary [open $::env(FLOW_OUTPUT).summary w]
puts $summary "activity        $::env(POWER_ACTIVITY)"
puts $summary "pins            $counted"
puts $summary "annotated_pins  $annotated"
puts $summary [format "annotated_pct   %.3f" $annotated_pct]
puts $summary [format "internal_mw     %.6f" [expr {$internal * 1e3}]]
puts $summary [format "switching_mw    %.6f" [expr {$switching * 1e3}]]
puts $summary [format "leakage_mw      %.6f" [expr {$leakage * 1e3}]]
puts $summary [format "power_mw        %.6f" [expr {$total * 1e3}]]
close $summary

puts [format "annotated %d of %d cell pins (%.3f%%), power %.4f mW" $annotated $counted $annotated_pct \
          [expr {$total * 1e3}]]
if {$annotated_pct < $annotated_pct_min} {
    error [format "activity annotates %.3f%% of the cell pins, under %.1f%%" $annotated_pct $annotated_pct_min]
}
