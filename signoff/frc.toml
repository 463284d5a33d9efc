# ==========================================================================
# frc.toml  Sign-off of the base revision at 7.50 ns
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml", "signoff/frc_eco_frozen.toml"]
design  = "eco/p3/design.json"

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

# The bench reads the release 1.3 copy of the RTL, so each fault in rtl/
# is followed by make p3-rtl, which patches the faulted copy again. The
# width check exists only in that copy, so its fault is planted there.
[[fault]]
patch = "tests/cases/faults/frame_mismatch_ignored.patch"
build = "make p3-rtl"
fails = "bench:run/test=same_rate"

[[fault]]
patch = "tests/cases/faults/capture_without_steady_frame.patch"
build = "make p3-rtl"
fails = "bench:run/test=pll_relock"

[[fault]]
patch = "tests/cases/faults/padding_waits_for_capture.patch"
build = "make p3-rtl"
fails = "bench:run/test=burst_abort"

[[fault]]
patch = "tests/cases/faults/publish_before_close.patch"
build = "make p3-rtl"
fails = "bench:run/test=same_rate"

[[fault]]
patch = "tests/cases/faults/abort_wins_publication_tie.patch"
build = "make p3-rtl"
fails = "bench:run/test=slot_collision"

[[fault]]
name  = "width_check_removed"
build = "make p3-rtl && patch -p1 < tests/cases/faults/width_check_removed.patch"
fails = "bench:run/test=same_rate"

# Release 1.4 holds the close word of a width-set entry's frame for an
# hsync width in the window. The patch is written against rtl/ holding
# release 1.4's files.
[[fault]]
name  = "width_confirmation_removed"
patch = "tests/cases/faults/width_confirmation_removed.patch"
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
