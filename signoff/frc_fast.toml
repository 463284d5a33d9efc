# ==========================================================================
# frc_fast.toml  Sign-off of the fast grade at 6.734 ns
# ==========================================================================

include = ["signoff/frc_fast.limits.toml", "signoff/frc_common.toml"]
design  = "design.json"

# The layout folder can be pointed at another revision's final views to
# time it at the fast grade's period: -D layout=build/p6/final
[vars]
layout = "build/frc_fast/final"

[files]
synth = "build/p6/synth/frc.v"
def   = "$layout/frc.def"
gds   = "$layout/frc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# 148.5 MHz for the CEA-861 1080p60 raster. The setup uncertainty is the
# locked 0.202 ns, 3% of the period; the constraints' own rounding would
# give 0.203 ns.
[[mode]]
name = "func"
sdc  = ["constraints/frc_func.sdc"]
vars = { CORE_PERIOD = "6.734", CORE_UNCERTAINTY = "0.202" }

[[mode]]
name = "shift"
sdc  = ["constraints/frc_shift.sdc"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The workload run at the fast grade's period gives the activity. The
# locked workload case lists its hsync period at 7.50 and 7.22 ns only, and
# the testbench compares the listed value with the one it derives, so the
# run reads workload_fast, the same case with the value at 6.734 ns.
[power]
workload = "test=workload +period_ns=6.734 +case=workload_fast"

# --------------------------------------------------------------------------
# Frozen design
# --------------------------------------------------------------------------

# The fast grade is a new implementation of release 1.6's netlist on the
# base floorplan, so only what its abstract shares with r41 is held: ports,
# pin shapes, pin order and outline. Macros, keep-out and power grid come
# from the same floorplan scripts; the abstracts are compared by
# scripts/compare_lef.py.
[frozen]
start  = "build/p6/final/frc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the fast grade must be a drop-in for the base revision's abstract"

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 6.734

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour at this size. They run on
# their own through signoff/frc_drc_extra.toml.
[decks]
extra_rules = false
