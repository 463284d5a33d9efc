# ==========================================================================
# settings.tcl  Settings of the release 1.3 functional ECO
# ==========================================================================

# Leaf buffer under a new clock gate with more sinks than one cluster, the
# cell that the tree builder chose for most leaves of release 1.2
set clock_leaf_buffer sg13g2_buf_2

# Setup margin of the repair of the new cones on placed wires (ns), about
# what detailed routing and extraction take back
set eco_setup_margin 1.00

# Leaf buffer on a clock gate's output, placed beside the gate
set clock_gate_leaf_buffer sg13g2_buf_8

# How far a new sink may lie from the driver of the old leaf that it joins
# (um); a leaf wire of this length costs less than a level of the tree
set clock_join_reach 150.0

# Setup margin of the repair of the new cones on routed wires (ns), the
# routed round's margin with room for its own extraction
set eco_routed_setup_margin 0.40

# New leaves keep their registers' mean clock arrival inside the old
# registers' range less these margins at its early and late ends (ns),
# judged on the flow's extracted wires. The late margin is the wider, as
# the flow reads the new leaves up to 40 ps earlier than the clock check.
set clock_window_margin      0.08
set clock_window_late_margin 0.12

# Delay of one leaf buffer in series on extracted wires at the slow corner
# (ns), for the number of buffers that an early leaf needs
set clock_step_delay 0.15
