# ==========================================================================
# frc.toml  Sign-off of the base revision at 7.50 ns
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml"]
design  = "design.json"

[files]
synth = "build/p4/synth/frc.v"
def   = "build/p4/final/frc.def"
gds   = "build/p4/final/frc.gds"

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

# Release 1.4 is a metal-only ECO on r39, the routed base database of
# release 1.3 with spare cells. Every cell, fill included, keeps its master
# and place. The change's nets run from the timing controller to the frame
# buffer's writer, 1.5 mm apart, and reach the spares' Metal1 pins, so
# wires and vias of every signal layer may change: Metal1 to Metal5 and
# Via1 to Via4. The grid's layers above them, TopVia1, TopMetal1 and
# TopVia2, and TopMetal2, which belongs to the chip, are held unchanged.
[frozen]
start  = "build/p4/spares/frc.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the width confirmation is a metal-only ECO on the spare cells of the routed base database r39"

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour at this size, as at a
# release. They run on their own through signoff/frc_drc_extra.toml.
[decks]
extra_rules = false
