# ==========================================================================
# load.tcl  Libraries, design and constraints for a layout stage
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Technology and cell views as sign-off reads them: the flow platform's,
# and a macro's own where the platform has none
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Placement is timed at the slow corner alone; behind the clock tree the
# fast corner joins it, so that hold is repaired where it binds. A timing
# view is written with its own corner alone.
set corner_names {
    slow     {slow_1p08V_125C slow_1p08V_125C}
    typ      {typ_1p20V_25C   typ_1p20V_25C}
    fast     {fast_1p32V_m40C fast_1p32V_m55C}
    slow_kit {slow_1p08V_125C slow_1p08V_125C}
}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_libraries [list $::env(FLOW_CORNER) [dict get $corner_names $::env(FLOW_CORNER)]]
} elseif {[info exists slow_cells_as_signoff]} {
    define_corners slow slow_kit fast
    set corner_libraries [dict filter $corner_names key slow slow_kit fast]
} elseif {[info exists clock_tree_built]} {
    define_corners slow fast
    set corner_libraries [dict filter $corner_names key slow fast]
} else {
    set corner_libraries [dict filter $corner_names key slow]
}

# The timing round reads the slow corner's cells from the platform, whose
# cell views are an older revision than the kit's and are the ones that
# sign-off times setup with. The kit's own slow cells, which the hand-off
# views are timed with, then form a corner of their own.
dict for {corner names} $corner_libraries {
    lassign $names cell_name sram_name
    set option [expr {[dict size $corner_libraries] > 1 ? [list -corner $corner] : {}}]
    if {$corner eq "slow" && [info exists slow_cells_as_signoff]} {
        read_liberty {*}$option $platform/lib/sg13g2_stdcell_$cell_name.lib
    } else {
        read_liberty {*}$option $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_name.lib
    }
    foreach macro $macros {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$sram_name.lib
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_verilog $::env(FLOW_INPUT)
    link_design frc
}

# A constraints check stops at a pattern that matches nothing
if {[info exists check_names]} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::unchecked_$command
        proc $command {args} [string map [list COMMAND $command] {
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} { incr i; continue }
                if {[string match -* $word]} continue
                lappend patterns {*}$word
            }
            foreach pattern $patterns {
                if {![llength [::unchecked_COMMAND -quiet $pattern]]} {
                    error "COMMAND $pattern matches nothing"
                }
            }
            return [::unchecked_COMMAND {*}$args]
        }]
    }
}

read_sdc $::env(FLOW_SDC)
if {[info exists clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# The flow leaves scan_en free, so that shift paths are timed and repaired
# and scan_en gets a buffer tree. Sign-off holds it per mode. scan_mode
# stays at 0, as it only switches the reset synchronizers.
if {![info exists check_names]} {
    unset_case_analysis [get_ports scan_en]
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers
}

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

# Width and height of a library cell in microns
proc cell_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# The vertical filter strip between the bank's columns, in microns
proc filter_strip {} {
    lassign [cell_size RM_IHPSG13_1P_256x64_c2_bm_bist] width height
    set x0 [expr {$::bank_x + $width}]
    set y1 [expr {$::bank_y + 3 * (2 * $height + $::bank_channel) + 2 * $::bank_pair_gap}]
    return [list $x0 $::bank_y [expr {$x0 + $::bank_strip}] $y1]
}

# Strip edge where each channel opens into it, kept free of cells
proc mouth_regions {} {
    lassign [cell_size RM_IHPSG13_1P_256x64_c2_bm_bist] width height
    set pair_pitch [expr {2 * $height + $::bank_channel + $::bank_pair_gap}]
    lassign [filter_strip] strip_x0 strip_y0 strip_x1 strip_y1
    set regions {}
    for {set pair 0} {$pair < 3} {incr pair} {
        set y0 [expr {$::bank_y + $pair * $pair_pitch + $height - $::mouth_overhang}]
        set y1 [expr {$y0 + $::bank_channel + 2 * $::mouth_overhang}]
        lappend regions [list $strip_x0 $y0 [expr {$strip_x0 + $::mouth_width}] $y1]
        lappend regions [list [expr {$strip_x1 - $::mouth_width}] $y0 $strip_x1 $y1]
    }
    return $regions
}

# Nets named in a violation marker of the router's report
proc violation_nets {file} {
    if {![file exists $file]} { return {} }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend nets [string map {\\ {}} $name]
    }
    return [lsort -unique $nets]
}

# Detailed routing. A knot that the router leaves, such as two pin wires at
# a macro edge, is opened by routing its nets again from their guides.
proc route_in_detail {drc_report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    set options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                     -output_drc $drc_report -verbose 1]
    detailed_route {*}$options
    for {set attempt 1} {$attempt <= $::reroute_attempts} {incr attempt} {
        set nets [violation_nets $drc_report]
        if {![llength $nets]} { break }
        puts "reroute $attempt: [llength $nets] nets in violations: $nets"
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { continue }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route {*}$options
    }
}

# Parasitics of the routed block for each corner, as sign-off forms them:
# one extraction with the kit's nominal rules, the capacitance scaled up at
# the slow corner and down at the fast one. The cut layers get back the
# resistance of the technology LEF, which setRC.tcl lowers for the flow's
# estimates.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_parasitics {prefix} {
    set channel [open $::platform/lef/sg13g2_tech.lef]
    set technology [read $channel]
    close $channel
    foreach section [split [string map {"\nLAYER " \x01} $technology] \x01] {
        if {[regexp {^(\S+)\s+TYPE\s+CUT\s*;} $section -> name]
            && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $section -> ohms]} {
            [$::tech findLayer $name] setResistance $ohms
        }
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $prefix.nominal.spef

    dict for {corner scale} $::corner_capacitance {
        set source [open $prefix.nominal.spef]
        set target [open ${prefix}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $target $line
        }
        if {[eof $source]} {
            error "no capacitance unit in the extracted parasitics"
        }
        fcopy $source $target
        close $source
        close $target
    }
    file delete $prefix.nominal.spef
}

# Database and DEF after each stage
proc save_stage {} {
    write_db  $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}
