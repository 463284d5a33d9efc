# ==========================================================================
# frc.toml  Sign-off of the base revision at 7.50 ns
# ==========================================================================

include = ["signoff/frc.limits.toml", "signoff/frc_common.toml"]
design  = "design.json"

[files]
synth = "build/p6/synth/frc.v"
def   = "build/p6/final/frc.def"
gds   = "build/p6/final/frc.gds"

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
# Faults of the capture measurement, caught by the own testbench top
# --------------------------------------------------------------------------

# A vsync run cut by a capture reset is taken as whole, and the mode is lost
[[fault]]
name    = "capture_reset_near_vsync"
patch   = "tests/cases/capture_check/capture_reset_near_vsync.patch"
command = "make capture-check CAPTURE_CASES=capture_reset_near_vsync"
says    = "so the capture reset was taken as a mode loss"

# A change of the measured hsync polarity restarts the period's saturation
[[fault]]
name    = "hsync_period_saturation"
patch   = "tests/cases/capture_check/hsync_period_saturation.patch"
command = "make capture-check CAPTURE_CASES=hsync_period_saturation"
says    = "MEAS_HSYNC_PERIOD is not saturated"

# The hsync run that a capture reset cuts is marked whole at once
[[fault]]
name    = "capture_reset_near_hsync"
patch   = "tests/cases/capture_check/capture_reset_near_hsync.patch"
command = "make capture-check CAPTURE_CASES=capture_reset_near_hsync"
says    = "so the low run that the reset cut was taken as complete"

# A capture reset just before the vsync pulse, among seven points of the
# frame, is taken as a loss when the cut vsync run counts as whole
[[fault]]
name    = "capture_reset_positions"
patch   = "tests/cases/capture_check/capture_reset_near_vsync.patch"
command = "make capture-check CAPTURE_CASES=capture_reset_positions"
says    = "released just under one line before the vsync pulse"

# --------------------------------------------------------------------------
# Mutant survivors of release 1.6, caught by the unit testbenches
# --------------------------------------------------------------------------

# A line port's held-beat flag never reset
[[fault]]
name    = "line_port_pending_no_reset"
patch   = "tests/cases/mutant_proof/line_port_pending_no_reset.patch"
command = "make unit-check"
says    = "unexpected macro access"

# The capture FIFO's write side leaves reset one cap_clk edge early
[[fault]]
name    = "fifo_write_reset_one_stage"
patch   = "tests/cases/mutant_proof/fifo_write_reset_one_stage.patch"
command = "make unit-check"
says    = "expected edge 4"

# --------------------------------------------------------------------------
# Frozen design
# --------------------------------------------------------------------------

# r41 lays out release 1.6's netlist anew on the base floorplan, so what
# its abstract shares with the earlier base layouts is held: ports, pin
# shapes, pin order and outline, all from r37's pin stage.
[frozen]
start  = "build/frc/3_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base revision's abstract stays a drop-in for the layouts of releases 1.2 to 1.5"

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour at this size, as at a
# release. They run on their own through signoff/frc_drc_extra.toml.
[decks]
extra_rules = false
