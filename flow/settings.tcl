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

# Pixel PLL and guard ring, south-west corner
set keepout_width          700.0
set keepout_height         635.0

# Placement rows stay this far from every macro
set macro_halo             10.0

# --------------------------------------------------------------------------
# Macros (um)
# --------------------------------------------------------------------------

# Line-buffer bank: two columns of three facing pairs around the filter strip
set bank_x                 556.0
set bank_y                 720.0
set bank_strip             320.0
set bank_channel           80.0
set bank_pair_gap          20.0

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

set signal_layers          Metal2-Metal5
set track_pitch_x          0.48
set track_pitch_y          0.42

# Global routing capacity held back; crowding Metal2 slows detailed routing
set route_adjustment       {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells             {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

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
set utilization_target     54.0
set utilization_tolerance  6.0

# --------------------------------------------------------------------------
# Clock tree and repair (ns, um)
# --------------------------------------------------------------------------

set clock_cluster_size     8
set clock_cluster_diameter 60.0
set clock_max_skew         0.15

# Hold into the SRAMs needs the extra margin
set setup_margin           0.0
set hold_margin            0.1
