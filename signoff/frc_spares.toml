# ==========================================================================
# frc_spares.toml  Sign-off of the base layout r39 with spare cells
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml"]
design  = "eco/p3/design.json"

[files]
synth = "build/p3/synth/frc.v"
def   = "build/p4/spares/frc.def"
gds   = "build/p4/spares/frc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frc_shift.sdc"]

# --------------------------------------------------------------------------
# Frozen design
# --------------------------------------------------------------------------

# The spares take free sites of r38. Every r38 cell keeps its place, and
# the clock tree its cells and sinks, since the spare flops' clocks are
# tied.
[frozen]
start  = "build/p3/final/frc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "spare cells are placed into the free sites of the routed base database r38"
