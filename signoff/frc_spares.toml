# ==========================================================================
# frc_spares.toml  Sign-off of the base layout r39 with spare cells
# ==========================================================================

# The RTL is release 1.3's, whose behaviour release 1.3's sign-off judged.
# The testbench of release 1.4 fails its W2 step on that RTL by design, so
# make signoff runs this configuration without the checks that run the
# testbench (bench, coverage, mutants, gatesim, faults).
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

# The spares take free sites of r38, and every r38 cell keeps its place.
# The clock tree keeps its cells and sinks. The check counts each spare
# flop as an added register, although its clock pin is tied low and no
# clock net reaches it, so the spare flops are excepted by their name.
[frozen]
start  = "build/p3/final/frc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_sdfrbpq_1_*"]
reason = "spare cells are placed into the free sites of the routed base database r38; spare flops have their clock pin tied low and are on no clock net"
