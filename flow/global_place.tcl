# ==========================================================================
# global_place.tcl  First global placement, ahead of the scan stitch
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------

# Where a channel opens into the filter strip, its 300 or so horizontal
# wires turn onto the strip's upright layers next to the macros' end pins.
# Cells there take the Metal2 tracks that this turn needs. The blockages
# are hard, because repair buffers placed there after global placement
# overflowed the mouths by a track.
lassign [cell_size RM_IHPSG13_1P_256x64_c2_bm_bist] sram_width sram_height
set pair_pitch [expr {2 * $sram_height + $bank_channel + $bank_pair_gap}]
lassign [filter_strip] strip_x0 strip_y0 strip_x1 strip_y1
for {set pair 0} {$pair < 3} {incr pair} {
    set y0 [expr {$bank_y + $pair * $pair_pitch + $sram_height}]
    set y1 [expr {$y0 + $bank_channel}]
    create_blockage -region [list $strip_x0 $y0 [expr {$strip_x0 + $mouth_width}] $y1]
    create_blockage -region [list [expr {$strip_x1 - $mouth_width}] $y0 $strip_x1 $y1]
}

global_placement -density $place_density -timing_driven -routability_driven

save_stage
