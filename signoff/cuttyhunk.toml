# Cuttyhunk-CP sign-off configuration

include = ["signoff/cuttyhunk.limits.toml", "signoff/cuttyhunk_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Aim of release 3.0: power at the workload with the busy registers behind clock gates, typical corner
# Run record "Registers clocked on every cycle" derives it from release 2.2's 50.48 mW and the groups' load rates.
[[goal]]
figure = "power_mw"
max = 43.0
