# ==========================================================================
# frc.toml  Sign-off of the base revision at 7.50 ns
# ==========================================================================

include = "signoff/frc.limits.toml"
design  = "design.json"

[files]
synth = "build/frc/synth/frc.v"
def   = "build/frc/final/frc.def"
gds   = "build/frc/final/frc.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
