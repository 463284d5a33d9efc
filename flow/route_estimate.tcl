# ==========================================================================
# route_estimate.tcl  Global routing of the placed block
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose -guide_file $::env(FLOW_OUTPUT).guide \
    -congestion_report_file $::env(FLOW_OUTPUT).congestion.rpt

# --------------------------------------------------------------------------
# Demand at the strip's mouth
# --------------------------------------------------------------------------

# Nets whose routes cross the south end of the filter strip on the upright
# layers, against the tracks there after the adjustments above
lassign [filter_strip] x0 y0 x1 y1
set mouth_y  [microns $y0]
set mouth_x0 [microns [expr {$x0 + $macro_halo}]]
set mouth_x1 [microns [expr {$x1 - $macro_halo}]]
set crossing {Metal2 {} Metal4 {}}
set guide [open $::env(FLOW_OUTPUT).guide]
while {[gets $guide line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $crossing $layer]} continue
    if {$y0 < $mouth_y && $y1 > $mouth_y && $x1 > $mouth_x0 && $x0 < $mouth_x1} {
        dict set crossing $layer $net 1
    }
}
close $guide
set mouth [open $::env(FLOW_OUTPUT).mouth.rpt w]
foreach layer {Metal2 Metal4} {
    set adjustment [dict get $route_adjustment $layer]
    set tracks [expr {int(($mouth_x1 - $mouth_x0) / [microns $track_pitch_x] * (1 - $adjustment))}]
    set nets   [dict size [dict get $crossing $layer]]
    puts $mouth [format "crossing %-8s nets %5d  tracks %5d  use %5.1f%%" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
}

# Overflow of the gcell edges left congested, in the strip's mouth, in the
# slot between the keep-out and the bank, and over the whole block
set regions [list \
    mouth    [list [expr {$mouth_x0 / $dbu}] [expr {$bank_y - 100.0}] [expr {$mouth_x1 / $dbu}] [expr {$bank_y + 20.0}]] \
    slot     [list $bank_x $keepout_height $keepout_width $bank_y] \
    block    [list 0 0 $die_width $die_height]]
set overflow [dict map {name box} $regions { set box 0 }]
set edges    [dict map {name box} $regions { set box 0 }]
if {[file exists $::env(FLOW_OUTPUT).congestion.rpt]} {
    set file [open $::env(FLOW_OUTPUT).congestion.rpt]
    set text [read $file]
    close $file
    foreach {all amount x0 y0 x1 y1} [regexp -all -inline \
            {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        dict for {name box} $regions {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                dict incr overflow $name $amount
                dict incr edges $name
            }
        }
    }
}
dict for {name box} $regions {
    puts $mouth [format "overflow %-8s tracks %6d  gcell edges %5d" $name [dict get $overflow $name] [dict get $edges $name]]
}
close $mouth

# --------------------------------------------------------------------------
# Timing on global routes
# --------------------------------------------------------------------------

# Reported in the functional mode, with scan_en held at 0 again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max > $::env(FLOW_OUTPUT).wns.rpt
report_tns              > $::env(FLOW_OUTPUT).tns.rpt

save_stage
