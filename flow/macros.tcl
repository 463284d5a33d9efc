# ==========================================================================
# macros.tcl  SRAM placement from the data flow
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc expect {names count what} {
    if {[llength $names] != $count} {
        error "expected $count $what macros, found [llength $names]"
    }
}

# Lower-left corner on the manufacturing grid
proc place {name x y orient} {
    set grid [expr {[$::tech getManufacturingGrid] / double($::dbu)}]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "placed %s at %.3f %.3f %s" $name $x $y $orient]
}

# --------------------------------------------------------------------------
# Line-buffer bank
# --------------------------------------------------------------------------

set line_buffers [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
expect $line_buffers 12 "line-buffer"

# Line and color from the names: a color word and the line number, or two
# numbers of which the one with three values is the color
set colors {red green blue}
set numbers {}
foreach name $line_buffers {
    dict set numbers $name [regexp -all -inline {\d+} $name]
}
set count [llength [dict get $numbers [lindex $line_buffers 0]]]
for {set i 0} {$i < $count} {incr i} {
    set values [lsort -unique [lmap name $line_buffers { lindex [dict get $numbers $name] $i }]]
    if {[llength $values] == 3} { set color_index $i }
    if {[llength $values] == 4} { set line_index $i }
}
set slot {}
foreach name $line_buffers {
    set number [dict get $numbers $name]
    if {[regexp -nocase {red|green|blue} $name word] && [info exists line_index]} {
        set color [lsearch $colors [string tolower $word]]
        set line  [lindex $number $line_index]
    } elseif {[info exists color_index] && [info exists line_index]} {
        set color [lindex $number $color_index]
        set line  [lindex $number $line_index]
    } else {
        error "line and color of $name can't be told from its name"
    }
    if {[dict exists $slot $line,$color]} { error "two line buffers for line $line color $color" }
    dict set slot $line,$color $name
}

# Facing pairs: the lower macro is mirrored (pins up), the upper one upright
# (pins down). Row k holds color k; lines 0 and 1 go west, 2 and 3 east.
lassign [cell_size RM_IHPSG13_1P_256x64_c2_bm_bist] sram_width sram_height
set pair_pitch    [expr {2 * $sram_height + $bank_channel + $bank_pair_gap}]
set column_x      [list $bank_x [expr {$bank_x + $sram_width + $bank_strip}]]
for {set color 0} {$color < 3} {incr color} {
    set y [expr {$bank_y + $color * $pair_pitch}]
    for {set line 0} {$line < 4} {incr line} {
        set x [lindex $column_x [expr {$line / 2}]]
        if {$line % 2 == 0} {
            place [dict get $slot $line,$color] $x $y MX
        } else {
            place [dict get $slot $line,$color] $x [expr {$y + $sram_height + $bank_channel}] R0
        }
    }
}

# --------------------------------------------------------------------------
# Capture FIFO
# --------------------------------------------------------------------------

# Turned so that the pins face each other across the channel
set fifo [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
expect $fifo 2 "FIFO"
set fifo_width [lindex [cell_size RM_IHPSG13_2P_256x32_c2_bm_bist] 1]
place [lindex $fifo 0] $fifo_x $fifo_y R90
place [lindex $fifo 1] [expr {$fifo_x + $fifo_width + $fifo_channel}] $fifo_y R270

# --------------------------------------------------------------------------
# Coefficient macros
# --------------------------------------------------------------------------

set coefficients [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
expect $coefficients 2 "coefficient"
set vertical   [lsearch -inline -all $coefficients *vertical*]
set horizontal [lsearch -inline -all $coefficients *horizontal*]
expect $vertical 1 "vertical coefficient"
expect $horizontal 1 "horizontal coefficient"

# The keep-out leaves no room below the west column, so the vertical
# coefficient macro sits below the east column with its west end at the
# strip's mouth, pins facing south
set coef_height [lindex [cell_size RM_IHPSG13_1P_64x64_c2_bm_bist] 1]
set east_x [lindex $column_x 1]
place $vertical $east_x [expr {$bank_y - $vcoef_gap - $coef_height}] R0

# Horizontal coefficients along the south edge, pins up to the scaler
place $horizontal $east_x $hcoef_y MX

# --------------------------------------------------------------------------
# Rows and halos
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
