# ============================================================================
# dholak_kvc_walk_turn.toml: bench of the walk turn for the next base layers
# ============================================================================

include = ["signoff/dholak_kvc_1200.limits.toml", "signoff/dholak_kvc.common.toml"]
name    = "dholak_kvc_walk_turn"
design  = "build/next_base/feco/src/design_1200.json"

# Only the bench and its mutants are run on this configuration, so the
# files are those of the 2.1 layout.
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
