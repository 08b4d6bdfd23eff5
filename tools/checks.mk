# Tool command lines of the sign-off scripts
#
# The scripts in scripts/ take these lines and fill in their fields: {files}, {top} and {work} for the simulator,
# {script} for the layout tool.

CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# poppy runs four-state from X, without timing annotation; its own files stay in {work}
CHECK_SIMULATOR = poppy sim -f {files} --top {top} --seed $(CHECK_SEED) --threads $(CHECK_THREADS) \
    --timescale 1ns/1ps -nospecify --cache {work}

# laypnr runs the OpenROAD Tcl of the reports, and reads the flow's own databases
CHECK_LAYOUT = laypnr -exit {script}
