# ============================================================================
# dholak_kvc_1200.toml: sign-off of the layout at the 1.2 GHz grade
# ============================================================================

include = ["signoff/dholak_kvc_1200.limits.toml", "signoff/dholak_kvc.common.toml"]
name    = "dholak_kvc_1200"
design  = "design_1200.json"

[files]
synth = "build/synth/dholak_kvc.v"
def   = "build/finish/dholak_kvc.def"
gds   = "build/gds/dholak_kvc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1200.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture_1200.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist_1200.sdc"]
