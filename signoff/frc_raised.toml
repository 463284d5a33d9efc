# ==========================================================================
# frc_raised.toml  Sign-off of the raised revision at 7.22 ns
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml"]
design  = "design.json"

[files]
synth = "build/p6/synth/frc.v"
def   = "build/frc_raised/final/frc.def"
gds   = "build/frc_raised/final/frc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# The setup uncertainty stays at 0.225 ns, the locked limit, which is more
# than 3% of 7.22 ns
[[mode]]
name = "func"
sdc  = ["constraints/frc_func.sdc"]
vars = { CORE_PERIOD = "7.22", CORE_UNCERTAINTY = "0.225" }

[[mode]]
name = "shift"
sdc  = ["constraints/frc_shift.sdc"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The workload run at the raised period gives the activity
[power]
workload = "test=workload +period_ns=7.22"

# --------------------------------------------------------------------------
# Frozen design
# --------------------------------------------------------------------------

# RTL, floorplan, macros, pins and clock tree stay as in the base revision.
# The rounds only resize cells, add buffers and move cells.
[frozen]
start  = "build/p6/final/frc.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the raised revision is a timing ECO on the base routed database"

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 7.22

# 3% of the 56,026 placed instances of the base routed database of release
# 1.3 (the ECO on r37), fill aside
[[goal]]
figure = "cells_moved"
max    = 1680

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour at this size, as at a
# release. They run on their own through signoff/frc_drc_extra.toml.
[decks]
extra_rules = false
