# Hand-off views

include tools/handoff.mk

FLOW_DIR ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_DIR)/12_final.odb
HANDOFF_DEF ?= $(FLOW_DIR)/final.def
HANDOFF_GDS ?= $(FLOW_DIR)/final.gds
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/cuttyhunk,.v .lef _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/cuttyhunk,.gds _slow.lib _fast.lib _pads.csv _datasheet.rst)
HANDOFF_SETTINGS = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_PAD_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef

.PHONY: handoff handoff-tests

$(HANDOFF_WORK):
	mkdir -p $@

# Netlist, abstract, parasitics and constraints
$(HANDOFF_WORK)/views.done: $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl $(wildcard constraints/*.sdc) | $(HANDOFF_WORK)
	rm -f $@
	$(call handoff_step,flow/handoff.tcl,$(HANDOFF_WORK)/views.log,HANDOFF_STEP=views $(HANDOFF_SETTINGS))
	touch $@

$(HANDOFF_VIEWS): $(HANDOFF_WORK)/views.done
	@test -s $@ || { echo "$@ is missing: remove $< to write the views again"; exit 1; }

# Timing models, each corner in a session of its own
$(HANDOFF_DIR)/cuttyhunk_%.lib: $(HANDOFF_WORK)/views.done flow/handoff.tcl
	$(call handoff_step,flow/handoff.tcl,$(HANDOFF_WORK)/liberty_$*.log,HANDOFF_STEP=liberty HANDOFF_CORNER=$* $(HANDOFF_SETTINGS))

# Data-sheet paths and table
$(HANDOFF_WORK)/datasheet_%.txt: $(HANDOFF_WORK)/views.done scripts/datasheet.tcl
	$(call handoff_step,scripts/datasheet.tcl,$(HANDOFF_WORK)/datasheet_$*.log,HANDOFF_CORNER=$* $(HANDOFF_SETTINGS))

# The table moves into place only when every interface meets its constraints, and stays in the work folder otherwise.
$(HANDOFF_DIR)/cuttyhunk_datasheet.rst: $(HANDOFF_WORK)/datasheet_slow.txt $(HANDOFF_WORK)/datasheet_fast.txt \
    scripts/datasheet.py
	$(PYTHON) scripts/datasheet.py --slow $(HANDOFF_WORK)/datasheet_slow.txt --fast $(HANDOFF_WORK)/datasheet_fast.txt \
	    --out $(HANDOFF_WORK)/cuttyhunk_datasheet.rst
	mv $(HANDOFF_WORK)/cuttyhunk_datasheet.rst $@

# Pad list
$(HANDOFF_DIR)/cuttyhunk_pads.csv: $(HANDOFF_DEF) scripts/pad_list.py | $(HANDOFF_WORK)
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_DEF) $(addprefix --lef ,$(HANDOFF_PAD_LEFS)) --out $@

# GDS
$(HANDOFF_DIR)/cuttyhunk.gds: $(HANDOFF_GDS) | $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $@

# Every view, from a routed database only
handoff: $(HANDOFF_FILES)
	@status=0; for file in $(HANDOFF_FILES); do \
	    if [ -s $$file ]; then echo "  $$file"; else echo "  $$file is missing or empty"; status=1; fi; \
	done; \
	if grep -q "no routed wires" $(HANDOFF_WORK)/views.log; then \
	    echo "handoff: $(HANDOFF_DB) has no routed wires, so the views are estimates"; status=1; fi; \
	if [ $$status = 0 ]; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; exit $$status

# Hand-off scripts on made-up and bad inputs, and the pad list on the layout's DEF where there is one
handoff-tests:
	$(PYTHON) tests/test_handoff_pad_list.py $(if $(wildcard $(HANDOFF_DEF)),$(HANDOFF_DEF) $(HANDOFF_PAD_LEFS))
	$(PYTHON) tests/test_handoff_datasheet.py
	HANDOFF_TOOL="$(HANDOFF_TOOL)" $(PYTHON) tests/test_handoff_scripts.py
