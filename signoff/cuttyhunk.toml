# Cuttyhunk-CP sign-off configuration

include = ["signoff/cuttyhunk.limits.toml", "signoff/cuttyhunk_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
