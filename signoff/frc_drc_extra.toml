# ==========================================================================
# frc_drc_extra.toml  DRC with the kit's extra rules, either revision
# ==========================================================================

# signoff run signoff/frc_drc_extra.toml --only drc -D revision=frc_raised
# (the base revision, r41, lies in build/p6)
include = ["signoff/frc.limits.toml", "signoff/frc_common.toml"]
name    = "frc-drc-extra-$revision"
design  = "design.json"

[vars]
revision = "p6"

[files]
synth = "build/p6/synth/frc.v"
def   = "build/$revision/final/frc.def"
gds   = "build/$revision/final/frc.gds"

[[mode]]
name = "func"
sdc  = ["constraints/frc_func.sdc"]

[decks]
extra_rules = true
