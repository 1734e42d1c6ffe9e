# ============================================================================
# dholak_kvc_eco.toml: sign-off of release 1.1, the functional ECO
# ============================================================================

include = ["signoff/dholak_kvc_eco.limits.toml", "signoff/dholak_kvc.common.toml"]
name    = "dholak_kvc_eco"
design  = "eco/design.json"

[files]
synth = "build/feco/synth/dholak_kvc.v"
def   = "build/feco/finish/dholak_kvc.def"
gds   = "build/feco/gds/dholak_kvc.gds"
