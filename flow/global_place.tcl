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
foreach region [mouth_regions] {
    create_blockage -region $region
}

global_placement -density $place_density -timing_driven -routability_driven

save_stage
