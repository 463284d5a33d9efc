# ==========================================================================
# frc.toml  Sign-off of the base revision at 7.50 ns
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml", "signoff/frc_eco_frozen.toml"]
design  = "design.json"

[files]
synth = "build/p3/synth/frc.v"
def   = "build/p3/final/frc.def"
gds   = "build/p3/final/frc.gds"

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
# Faults of the design reviews
# --------------------------------------------------------------------------

# Each fault patches rtl/, which the bench reads directly
[[fault]]
patch = "tests/cases/faults/frame_mismatch_ignored.patch"
fails = "bench:run/test=same_rate"

[[fault]]
patch = "tests/cases/faults/capture_without_steady_frame.patch"
fails = "bench:run/test=pll_relock"

[[fault]]
patch = "tests/cases/faults/padding_waits_for_capture.patch"
fails = "bench:run/test=burst_abort"

[[fault]]
patch = "tests/cases/faults/publish_before_close.patch"
fails = "bench:run/test=same_rate"

[[fault]]
patch = "tests/cases/faults/abort_wins_publication_tie.patch"
fails = "bench:run/test=slot_collision"

[[fault]]
patch = "tests/cases/faults/width_check_removed.patch"
fails = "bench:run/test=same_rate"

# --------------------------------------------------------------------------
# Frozen design
# --------------------------------------------------------------------------

# Release 1.3 is a functional ECO on the routed base database r37 of
# release 1.2. Cells of r37 keep their places and the clock tree its cells.
# The removed cells and the new clock sinks are excepted in
# signoff/frc_eco_frozen.toml.
[frozen]
start  = "build/frc/final/frc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the mode-width change is a functional ECO on the routed base database r37"

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour at this size, as at a
# release. They run on their own through signoff/frc_drc_extra.toml.
[decks]
extra_rules = false
