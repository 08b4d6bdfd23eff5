# Hand-off tool commands

HANDOFF_THREADS ?= 4

# Hand-off step in laypnr, one session each: $(call handoff_step,SCRIPT,LOG,VARIABLES)
handoff_step = env $(3) FLOW_THREADS=$(HANDOFF_THREADS) laypnr -exit $(1) > $(2) 2>&1 \
    || { tail -n 40 $(2); exit 1; }

# Command that runs a hand-off script, for the tests
HANDOFF_TOOL = laypnr -exit
