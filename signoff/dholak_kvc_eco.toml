# ============================================================================
# dholak_kvc_eco.toml: sign-off of the metal-only fix at the 1.0 GHz base grade
# ============================================================================

include = ["signoff/dholak_kvc_eco.limits.toml", "signoff/dholak_kvc.common.toml", "signoff/dholak_kvc_eco.frozen.toml"]
name    = "dholak_kvc_eco"
design  = "build/feco/src/design.json"

[files]
synth = "build/feco/logic/synth/dholak_kvc.v"
def   = "build/meco/finish/dholak_kvc.def"
gds   = "build/meco/gds/dholak_kvc.gds"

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

# ----------------------------------------------------------------------------
# Frozen against the rebuilt 2.1 layout
# ----------------------------------------------------------------------------
# The rebuild's base layers equal the committed digest of release 2.1 before
# the ECO stage starts, so the fix is drawn on the released base layers.
[frozen]
start  = "build/finish/dholak_kvc.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "release 2.2 is a metal-only fix of the 2.1 layout: it moves the revision bits between the cells of their tie pairs and adds, removes, resizes and moves no cell"

# ----------------------------------------------------------------------------
# Size of the fix, from its plan
# ----------------------------------------------------------------------------
# The plan moves 6 pins and changes the pins of 12 nets. The router also
# moves the wires of neighbouring nets, 24% more in the functional ECO of
# release 1.1, so the bound is 12 x 1.24 = 14.9, rounded up to 15.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 15
