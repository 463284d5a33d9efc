# ==========================================================================
# settings_fast.tcl  Layout settings of the fast grade at 6.734 ns
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree and repair (ns)
# --------------------------------------------------------------------------

# The repair behind the tree works to a margin that covers the kit's cell
# views, which read the late paths about 0.14 ns slower than sign-off's
set setup_margin           0.20

# Insertion delay may reach 30% of the period, 2.020 ns here. With the
# base's 0.15 ns skew bound the tree of release 1.6's placement balanced
# its latest sinks to 2.10 ns. A 0.20 ns bound, still under the 0.337 ns
# skew target, with 90 um leaf clusters gave 1.69 to 1.91 ns at the tree
# stage against 1.92 to 2.07 ns.
set clock_max_skew         0.20
set clock_cluster_diameter 90.0
