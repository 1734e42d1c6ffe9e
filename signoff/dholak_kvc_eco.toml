# ============================================================================
# dholak_kvc_eco.toml: sign-off of release 1.1, the functional ECO
# ============================================================================

include = ["signoff/dholak_kvc_eco.limits.toml", "signoff/dholak_kvc.common.toml", "signoff/dholak_kvc_eco.frozen.toml"]
name    = "dholak_kvc_eco"
design  = "eco/design.json"

[files]
synth = "build/feco/synth/dholak_kvc.v"
def   = "build/feco/finish/dholak_kvc.def"
gds   = "build/feco/gds/dholak_kvc.gds"

# ----------------------------------------------------------------------------
# Frozen against the rebuilt 1.0 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/finish/dholak_kvc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an all-layer ECO of the 1.0 layout: its ports, pins, outline and every 1.0 cell that the patch keeps stay where they are"

# ----------------------------------------------------------------------------
# Size of the ECO, from its plan before layout
# ----------------------------------------------------------------------------
# The logic patch adds 940 cells (11 of them flops), removes 593 dead cells
# and changes the pins of 2,251 nets. The new flops' long stitches take up to
# 22 buffers, and repair of the late paths may add a fifth of the patch's
# cells, take out 10% more and route 10% more nets. Repair may resize the
# start cells of the late paths, about 300 at the patch's first timing.
#
# Sign-off counts every net whose wires differ from the start. The router
# also moves the wires of neighbouring nets that no pin change names, 399
# beside the 1,685 that the apply stage of run record 19 routed again
# (24%), which the first plan left out. The nets goal is therefore
# 2,251 x 1.24 x 1.10 = 3,070, rounded up to 3,100 as 2,476 was to 2,500.
[[goal]]
figure = "cells_added"
max    = 1150

[[goal]]
figure = "cells_removed"
max    = 650

[[goal]]
figure = "cells_resized"
max    = 400

[[goal]]
figure = "nets_rerouted"
max    = 3100
