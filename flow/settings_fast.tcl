# ==========================================================================
# settings_fast.tcl  Layout settings of the fast grade at 6.734 ns
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree and repair (ns)
# --------------------------------------------------------------------------

# The repair behind the tree works to a margin that covers the kit's cell
# views, which read the late paths about 0.14 ns slower than sign-off's
set setup_margin           0.20

# --------------------------------------------------------------------------
# Placement (um)
# --------------------------------------------------------------------------

# With the base's pins, the write data drivers of a macro were placed at
# the strip's edge on the macro's pin corner, and the repairs on global
# routes left the upright edge there a track over its capacity (east
# column, green channel). The free area at each mouth reaches one gcell
# along the macros past the channel.
set mouth_overhang         7.2
