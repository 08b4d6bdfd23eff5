# Cuttyhunk-CP sign-off configuration

include = ["signoff/cuttyhunk.limits.toml", "signoff/cuttyhunk_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Power at the workload, typical corner, held at release 3.0's figure
# Run record "Area at release 3.0": the area recovered in release 3.1 must not cost power, and release 3.0 took
# 41.50 mW.
[[goal]]
figure = "power_mw"
max = 41.50
