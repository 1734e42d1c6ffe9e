# ============================================================================
# dholak_kvc.toml: sign-off configuration of the block
# ============================================================================

include = ["signoff/dholak_kvc.limits.toml", "signoff/dholak_kvc.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/dholak_kvc.v"
def   = "build/finish/dholak_kvc.def"
gds   = "build/gds/dholak_kvc.gds"

