# Cuttyhunk-CP sign-off configuration, release 2.2: the metal-only ECO on the database of release 2.1

name = "cuttyhunk-eco"
include = ["signoff/cuttyhunk.limits.toml", "signoff/cuttyhunk_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Every cell and the fill stay where releases 2.0 and 2.1 left them, so the fix is in the metal layers alone
[frozen]
start = "build/eco21/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# Targets of the ECO itself
# The fix uses spare cells and metal alone, and the router touches only the 41 nets whose pins the edit changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41
