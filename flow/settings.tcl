# ==========================================================================
# settings.tcl  Layout settings of the FRC block by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Floorplan (um)
# --------------------------------------------------------------------------

# Outline for 54% utilization of the core less the keep-out, from the
# measured cell area behind the clock tree
set die_width              2525.0
set die_height             1945.0
set core_margin            10.08
set site                   CoreSite

# Width over height, and the keep-out's share of the outline. The outline
# is rounded to 5 um, which moves the ratio by less than 0.01.
set aspect_target          1.3
set aspect_tolerance       0.01
set keepout_share          0.10
set keepout_share_tolerance 0.01

# Pixel PLL and guard ring, south-west corner
set keepout_width          700.0
set keepout_height         635.0

# Placement rows stay this far from every macro
set macro_halo             10.0

# --------------------------------------------------------------------------
# Macros (um)
# --------------------------------------------------------------------------

# Line-buffer bank: two columns of three facing pairs around the filter
# strip. The macro edges that face a channel or the strip lie on the 7.2 um
# global routing grid, so no gcell at a channel mouth is cut by a macro.
set bank_x                 554.72
set bank_y                 723.62
set bank_strip             324.0
set bank_channel           115.2
set bank_pair_gap          7.24

# Capture FIFO: turned facing pair in the west strip
set fifo_x                 152.0
set fifo_y                 920.0
set fifo_channel           70.0

# Coefficient macros below the east column, vertical one at the strip's mouth
set vcoef_gap              40.0
set hcoef_y                30.0

# --------------------------------------------------------------------------
# Pins (um along the edge)
# --------------------------------------------------------------------------

set core_clk_x             1262.5
set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3

# --------------------------------------------------------------------------
# Power grid (um)
# --------------------------------------------------------------------------

# TopMetal1 pitch puts a strap of each net on every supply pin of the
# turned FIFO macros
set rail_width             0.44
set core_tm1_width         2.2
set core_tm1_pitch         37.8
set core_tm1_offset        13.6

# Over the bank Metal5 is the only signal layer that crosses a macro
set sram_m5_width          2.0
set sram_m5_pitch          40.0
set sram_m5_offset         10.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers          Metal1-Metal5
set track_pitch_x          0.48
set track_pitch_y          0.42

# Global routing capacity held back. Cell pins are on Metal1 and reached on
# Metal2, so those two keep the most; the upper layers only carry via stacks.
set route_adjustment       {Metal1 0.5 Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set antenna_diode          sg13g2_antennanp
set reroute_attempts       2
set antenna_margin         30
set fill_cells             {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# --------------------------------------------------------------------------
# Size
# --------------------------------------------------------------------------

# Planned logic cells, buffers, ties and fill aside: the synthesized
# count of the specification's size table (the first estimate was 30,000)
set planned_cells          38293
set cell_count_tolerance   0.05

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains            8
set scan_cap_chains        {7}
set scan_balance           0.10

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density          0.60

# Utilization of the core less the keep-out. The outline follows from the
# cell area behind the clock tree, rounded to 5 um, which moves the figure
# by less than a point. A placed layout lacks the clock tree and the repair
# buffers, which added 1.3 points in r30 (52.7% placed, 54.0% routed), so
# the placed stage may lie up to 3 points lower.
set utilization_target           54.0
set utilization_tolerance        1.0
set utilization_placed_allowance 2.0

# Strip edge kept free of cells where each channel opens into it, and how
# far the free area reaches past the channel's edges along the macros (um).
# A free area that ended at the channel's edges let a macro's write data
# drivers sit at the strip's edge on the macro's pin corner, one gcell past
# each edge keeps them off it. At 24 um wide the cells beside the mouth
# still ran their upright wires in the gcell column at the strip's edge,
# one track over its capacity at the channel's corner (east column, red
# channel), so the free area is five gcells wide.
set mouth_width            36.0
set mouth_overhang         7.2

# --------------------------------------------------------------------------
# Clock tree and repair (ns, um)
# --------------------------------------------------------------------------

set clock_cluster_size     8
set clock_gate_cell        sg13g2_slgcp_1
set clock_cluster_diameter 60.0
set clock_max_skew         0.15

# Targets of the clock check, as shares of each clock's period: skew over
# all sinks, macro clock pins included, and the latest insertion delay
set clock_skew_share       0.05
set clock_latency_share    0.30

# Hold into the SRAMs needs the extra margin
set setup_margin           0.0
set hold_margin            0.1

# The timing round after routing judges each corner on the routed block's
# own extraction, setup at the slow corner with sign-off's cell views and
# with the kit's, and hold at the fast corner with the kit's, which the
# hand-off views are timed with and which read hold 15 ps thinner. The
# release needs 0.10 ns of setup and 0.030 ns of hold at sign-off and on
# the views, twice the 0.045 ns by which the two timings of release 1.1
# differed. The round repairs to twice that setup, and to 20 ps more hold,
# to leave room for its own routing and for the two extractions.
set post_route_setup_margin     0.20
set post_route_kit_setup_margin 0.20
set post_route_hold_margin      0.05

# --------------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------------

# A revision other than the base reads its own values over these
if {[info exists ::env(FLOW_REVISION)]} {
    source [file join [file dirname [info script]] settings_$::env(FLOW_REVISION).tcl]
}
