# ==========================================================================
# global_place.tcl  First global placement, ahead of the scan stitch
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

global_placement -density $place_density -timing_driven -routability_driven

save_stage
