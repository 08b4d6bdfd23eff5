# Hand-off views

include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_DIR)/12_final.odb
HANDOFF_DEF ?= $(FLOW_DIR)/final.def
HANDOFF_GDS ?= $(FLOW_DIR)/final.gds
HANDOFF_SIGNOFF ?= build/signoff/cuttyhunk/report.json
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/cuttyhunk,.v .lef $(HANDOFF_CORNERS:%=_%.spef) _func.sdc _shift.sdc)
HANDOFF_FILES := $(HANDOFF_VIEWS) \
    $(addprefix $(HANDOFF_DIR)/cuttyhunk,.gds $(HANDOFF_CORNERS:%=_%.lib) _pads.csv _datasheet.rst)
HANDOFF_SETTINGS = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_PAD_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_io.lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef
HANDOFF_PAD_LIB = $(shell $(PYTHON) flow/views.py typical --kind pads)
HANDOFF_DATASHEETS := $(foreach mode,func shift,$(HANDOFF_WORK)/datasheet_$(mode)_slow.txt \
    $(HANDOFF_WORK)/datasheet_$(mode)_fast.txt)

.PHONY: handoff handoff-tests

$(HANDOFF_WORK):
	mkdir -p $@

# Content stamps of the flow's final files
# The hand-off takes the final database, DEF and GDS as they stand and never remakes them, so that it can't start
# the flow. Each view is rewritten when the content of its input changes.
define handoff_input
$(HANDOFF_WORK)/$(1).sha: FORCE | $(HANDOFF_WORK)
	@test -s $(2) || { echo "handoff: no $(2), which the final stages write (make signoff)"; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(2) changed"; fi
endef
$(eval $(call handoff_input,database,$(HANDOFF_DB)))
$(eval $(call handoff_input,def,$(HANDOFF_DEF)))
$(eval $(call handoff_input,gds,$(HANDOFF_GDS)))

# Netlist, abstract, parasitics and constraints
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/database.sha flow/handoff.tcl flow/settings.tcl flow/extraction.tcl \
    $(FLOW_EXTRACTION) $(wildcard constraints/*.sdc)
	rm -f $@
	$(call handoff_step,flow/handoff.tcl,$(HANDOFF_WORK)/views.log,HANDOFF_STEP=views $(HANDOFF_SETTINGS))
	touch $@

$(HANDOFF_VIEWS): $(HANDOFF_WORK)/views.done
	@test -s $@ || { echo "$@ is missing: remove $< to write the views again"; exit 1; }

# Timing models, each corner in a session of its own
$(HANDOFF_DIR)/cuttyhunk_%.lib: $(HANDOFF_WORK)/views.done flow/handoff.tcl flow/views.txt
	$(call handoff_step,flow/handoff.tcl,$(HANDOFF_WORK)/liberty_$*.log, \
	    HANDOFF_STEP=liberty HANDOFF_CORNER=$* $(HANDOFF_SETTINGS))

# Data-sheet paths of each mode and corner, and the table
$(HANDOFF_WORK)/datasheet_%.txt: $(HANDOFF_WORK)/views.done scripts/datasheet.tcl flow/views.txt
	$(call handoff_step,scripts/datasheet.tcl,$(HANDOFF_WORK)/datasheet_$*.log, \
	    HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_SETTINGS))

# The table moves into place only when every interface meets its constraints, and stays in the work folder otherwise.
$(HANDOFF_DIR)/cuttyhunk_datasheet.rst: $(HANDOFF_DATASHEETS) scripts/datasheet.py
	$(PYTHON) scripts/datasheet.py --slow $(HANDOFF_WORK)/datasheet_func_slow.txt \
	    --fast $(HANDOFF_WORK)/datasheet_func_fast.txt --shift-slow $(HANDOFF_WORK)/datasheet_shift_slow.txt \
	    --shift-fast $(HANDOFF_WORK)/datasheet_shift_fast.txt --out $(HANDOFF_WORK)/cuttyhunk_datasheet.rst
	mv $(HANDOFF_WORK)/cuttyhunk_datasheet.rst $@

# Pad list
$(HANDOFF_DIR)/cuttyhunk_pads.csv: $(HANDOFF_WORK)/def.sha scripts/pad_list.py
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_DEF) $(addprefix --lef ,$(HANDOFF_PAD_LEFS)) \
	    --lib $(HANDOFF_PAD_LIB) --out $@

# GDS, the one that sign-off checked
# Sign-off's report holds the sha256 of the GDS that it read, and a GDS without that entry is not handed off.
$(HANDOFF_DIR)/cuttyhunk.gds: $(HANDOFF_WORK)/gds.sha
	@sum=$$(cut -d' ' -f1 $<); grep -q "\"$$sum\"" $(HANDOFF_SIGNOFF) || { \
	    echo "handoff: $(HANDOFF_GDS) is not the GDS that $(HANDOFF_SIGNOFF) checked"; exit 1; }
	cp $(HANDOFF_GDS) $@.partial
	mv $@.partial $@

# Every view, from a routed database only
handoff: $(HANDOFF_FILES)
	@status=0; for file in $(HANDOFF_FILES); do \
	    if [ -s $$file ]; then echo "  $$file"; else echo "  $$file is missing or empty"; status=1; fi; \
	done; \
	if grep -q "no routed wires" $(HANDOFF_WORK)/views.log; then \
	    echo "handoff: $(HANDOFF_DB) has no routed wires, so the views are estimates"; status=1; fi; \
	if [ $$status = 0 ]; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; exit $$status

# Hand-off scripts and the GDS check on made-up and bad inputs, and the pad list on the layout's DEF if any
handoff-tests:
	$(PYTHON) tests/test_handoff_pad_list.py $(if $(wildcard $(HANDOFF_DEF)),--def $(HANDOFF_DEF) \
	    --lib $(HANDOFF_PAD_LIB) $(addprefix --lef ,$(HANDOFF_PAD_LEFS)))
	$(PYTHON) tests/test_handoff_datasheet.py
	$(PYTHON) tests/test_handoff_gds.py
	HANDOFF_TOOL="$(HANDOFF_TOOL)" $(PYTHON) tests/test_handoff_scripts.py
