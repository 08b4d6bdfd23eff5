# Tool command lines of the ECO stages
#
# Every ECO stage runs in laypnr in the ECO's own build folder, and the ECO's netlist is proved equal to the patched
# RTL by eqcheck through tools/equivalence.py, with the patched synthesis's stages as hints.

# ECO layout step: $(call eco_layout,DIR,SCRIPT,LOG,VARIABLES)
eco_layout = env $(4) FLOW_DIR=$(1) FLOW_THREADS=$(THREADS) laypnr -exit $(2) > $(3) 2>&1 \
    || { tail -n 40 $(3); exit 1; }

# Equivalence of the ECO's netlist with the patched RTL: $(call eco_equivalence,WORK_DIR,NETLIST,STAGES,RTL_FILES)
eco_equivalence = $(PYTHON) tools/equivalence.py --work $(1) --netlist $(2) --stages $(3) --threads $(THREADS) $(4)

# laypnr's detailed_route cures antenna violations with repeaters and diodes unless told otherwise, which a
# metal-only ECO may not add. flow/eco_metal_route.tcl sources this script for the options that keep it to metal.
FLOW_ECO_ROUTE ?= tools/eco_route.tcl
export FLOW_ECO_ROUTE
