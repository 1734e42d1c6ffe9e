# ============================================================================
# dholak_kvc.toml: sign-off of the layout at the 1.0 GHz base grade
# ============================================================================

include = ["signoff/dholak_kvc.limits.toml", "signoff/dholak_kvc.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/dholak_kvc.v"
def   = "build/finish/dholak_kvc.def"
gds   = "build/gds/dholak_kvc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
