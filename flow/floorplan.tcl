# ==========================================================================
# floorplan.tcl  Outline, rows, keep-out and tracks
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------------

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# Rows that reach into the keep-out restart at its east edge. A row whose
# rail would touch the keep-out counts as reaching into it, since the grid
# can't join that rail.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x      [microns $core_margin]
set keepout_x   [microns $keepout_width]
set keepout_y   [microns $keepout_height]
set rail_clear  [microns [expr {$keepout_height + $rail_width}]]
set row_start   [expr {$core_x + (($keepout_x - $core_x + $site_width - 1) / $site_width) * $site_width}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $rail_clear || [$box xMin] >= $keepout_x} continue
    set name   [$row getName]
    set master [$row getSite]
    set orient [$row getOrient]
    set sites  [expr {([$box xMax] - $row_start) / $site_width}]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $master $row_start $y $orient HORIZONTAL $sites $site_width
}

create_blockage -region [list 0 0 $keepout_width $keepout_height]

# No wire of any layer, supply wires included, enters the keep-out
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
}

# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------

# Metal1 to Metal5 get tracks both ways on the cells' pin grid, on which
# the router reaches pins faster than on the platform's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

save_stage
