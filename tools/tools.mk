# Tool command lines of the flow
#
# Synthesis runs in gatesyn, every layout step in laypnr, the equivalence check in eqcheck. The Makefile calls
# only the variables and functions below.

THREADS ?= 8

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 \
    || { tail -n 40 $(1)/synth.log; exit 1; }

# Layout step: $(call layout,SCRIPT,LOG[,MODE])
layout = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_MODE=$(3) laypnr -exit $(1) > $(2) 2>&1 \
    || { tail -n 40 $(2); exit 1; }

# Names in the SDC that match nothing: the timer's warnings for lookups that found no object or exceptions left empty
unmatched_constraints = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# Layout picture, drawn by OpenROAD's viewer from a DEF
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(abspath $(2)) PICTURE_PIXELS=$(3) \
    openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# Equivalence of the placed netlist with the RTL: $(call equivalence,WORK_DIR,NETLIST,RTL_FILES)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
equivalence = $(PYTHON) tools/equivalence.py --work $(1) --netlist $(2) --stages $(FLOW_DIR)/stages \
    --threads $(THREADS) $(3)

PYTHON ?= python3
