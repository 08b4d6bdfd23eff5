# Cuttyhunk-CP sign-off configuration, release 1.1: the ECO on the released database

name = "cuttyhunk-eco"
include = ["signoff/cuttyhunk.limits.toml", "signoff/cuttyhunk_common.toml", "signoff/cuttyhunk_eco_frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Targets of the ECO itself
# A released cell may move only where repair gave it a larger master that no longer fits in its place.
[[goal]]
figure = "eco_cells_moved_less_resized"
value = "cells_moved - cells_resized"
max = 0

# The patch stays small beside the 63,663 placed cells and about 64,000 nets of release 1.0: past a twentieth of
# the cells or a tenth of the nets, a new layout from the fixed RTL would serve better than an ECO.
[[goal]]
figure = "cells_added"
max = 3200

[[goal]]
figure = "nets_rerouted"
max = 6400
