# ==========================================================================
# settings_fast.tcl  Layout settings of the fast grade at 6.734 ns
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree and repair (ns)
# --------------------------------------------------------------------------

# The repair behind the tree works to a margin that covers the kit's cell
# views, which read the late paths about 0.14 ns slower than sign-off's
set setup_margin           0.20
