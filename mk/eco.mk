# ECO on the released database
#
# rtl/ and the flow stay as released, so that the stages above rebuild the released database in $(FLOW_DIR).
# A fix is a patch of the RTL in eco/, which make applies to a copy, and an edit of the released netlist in eco/,
# which the ECO maps onto the layout's spare cells and wires in metal alone. The ECO works in its own folder, and
# its routed database is written under the name that the final stage reads, so that the release's own final stage
# and GDS merge finish it. Release 2.1 carries the fix of eco/lane_ingress_2_1.patch.

include tools/eco.mk

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_EDITS := $(sort $(wildcard eco/*.eco))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_RELEASED := eco/release.sha256
ECO_SIGNOFF_DIR ?= build/signoff/cuttyhunk-eco

.PHONY: eco eco-source eco-start eco-synth eco-gds eco-timing eco-equivalence eco-picture signoff signoff-quick \
    bench-eco

$(ECO_DIR):
	mkdir -p $@

# Content stamps of the ECO's stages, as for the flow's own
define eco_stamp
$(ECO_DIR)/$(1).sha: $(2) FORCE | $(ECO_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# Patched copy of the RTL
$(eval $(call eco_stamp,source,$(RTL_FILES) $(ECO_PATCHES) design.json))
$(ECO_SOURCE)/patched: $(ECO_DIR)/source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no fix to carry"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --forward -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = ["$(ECO_SOURCE)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(ECO_DIR)/design.json", "w"), indent=2)'
	touch $@

$(ECO_RTL_FILES): $(ECO_SOURCE)/patched
	@test -f $@

eco-source: $(ECO_SOURCE)/patched

# Start: the released database, rebuilt by the unchanged flow and compared with the release's final DEF
$(ECO_DIR)/start.checked: $(FLOW_DIR)/final.def | $(ECO_DIR)
	@test -s $(ECO_RELEASED) || { echo "eco start: no $(ECO_RELEASED) with the released final DEF's sha256"; exit 1; }
	@sum=$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cut -d' ' -f1 $(ECO_RELEASED))" ]; then \
	    echo "eco start: $(FLOW_DIR)/final.def equals the released layout's final DEF ($$sum)"; \
	else \
	    echo "eco start: $(FLOW_DIR)/final.def ($$sum) differs from the released layout's, $(ECO_RELEASED)"; exit 1; fi
	touch $@

eco-start: $(ECO_DIR)/start.checked

# Synthesis of the patched RTL, with the release's script and constraints
$(eval $(call eco_stamp,synth,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sha
	rm -rf $@ $(ECO_DIR)/stages
	$(call synthesize,$(ECO_DIR),constraints/func.sdc,$(ECO_RTL_FILES))

eco-synth: $(ECO_DIR)/synth.v

# Layout stages of the ECO, each from the checkpoint before it
# eco_stage NAME, SCRIPT, INPUTS, OUTPUT CHECKPOINT, VARIABLES
define eco_stage
$(eval $(call eco_stamp,$(1),$(3) $(2) $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(4): $(ECO_DIR)/$(1).sha
	rm -f $$@
	$$(call eco_layout,$(ECO_DIR),$(2),$(ECO_DIR)/$(1).log,$(5))
endef

# Metal-only edit: each new gate of the edit on the nearest unused spare cell of its master
$(eval $(call eco_stamp,spares,flow/eco_spares.tcl flow/eco_common.tcl $(ECO_EDITS) $(FLOW_DIR)/12_final.odb \
    $(LAYOUT_COMMON)))
$(ECO_DIR)/13_eco_spares.odb: $(ECO_DIR)/spares.sha $(ECO_DIR)/start.checked
	@test -n "$(ECO_EDITS)" || { echo "eco: no edit in eco/, so there is nothing to carry"; exit 1; }
	rm -f $@
	$(call eco_layout,$(ECO_DIR),flow/eco_spares.tcl,$(ECO_DIR)/spares.log,\
	    ECO_START=$(FLOW_DIR)/12_final.odb ECO_EDITS=$(ECO_EDITS))
	@grep -h "^spare\|^edit:" $(ECO_DIR)/spares.log

# Routing of the changed nets, then the release's own final stage, which fills no row that the edit left full
$(eval $(call eco_stage,route,flow/eco_metal_route.tcl,$(ECO_DIR)/13_eco_spares.odb flow/eco_common.tcl $(FLOW_ECO_ROUTE),\
    $(ECO_DIR)/11_repaired.odb))
$(eval $(call eco_stage,finish,flow/finish.tcl,$(ECO_DIR)/11_repaired.odb flow/extraction.tcl $(FLOW_EXTRACTION),\
    $(ECO_DIR)/12_final.odb))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/12_final.odb
	@test -f $@

# GDS, merged and filled as the release's
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def \
	    --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	    $(foreach name,$(GDS_LEFS),--lef $(KIT_DIR)/lef/$(name).lef) \
	    $(foreach name,$(GDS_CELLS),--gds $(KIT_DIR)/gds/$(name).gds) \
	    --allow-empty '$(GDS_EMPTY)' --work $(ECO_DIR)/gds --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_DIR)/final.gds

# Timing of both modes at the three corners, failing on any setup, hold, slew or load miss
$(ECO_DIR)/timing.txt: $(ECO_DIR)/12_final.odb flow/eco_timing.tcl
	rm -f $@
	$(call eco_layout,$(ECO_DIR),flow/eco_timing.tcl,$(ECO_DIR)/timing.log)

eco-timing: $(ECO_DIR)/timing.txt

# Equivalence of the ECO's netlist with the patched RTL
$(ECO_DIR)/equivalence.done: $(ECO_DIR)/final.v $(ECO_DIR)/synth.v
	rm -f $@
	$(call eco_equivalence,$(ECO_DIR)/equivalence,$(ECO_DIR)/final.v,$(ECO_DIR)/stages,$(ECO_RTL_FILES))
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence.done

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt $(ECO_DIR)/equivalence.done

# Sign-off of release 2.1, the ECO layout
# The project's own scripts and the capacitance margin then run on the ECO layout, whatever the verdict, and any of
# them failing fails the target.
signoff: eco
	@status=0; \
	signoff run signoff/cuttyhunk_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) checks RTL_FILES="$(ECO_RTL_FILES)" CHECK_DATABASE=$(ECO_DIR)/12_final.odb CHECK_NETLIST=$(ECO_DIR)/final.v \
	    CHECK_SPEF_SLOW=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    CHECK_SPEF_FAST=$(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) margins MARGIN_SIGNOFF=$(ECO_SIGNOFF_DIR) || status=1; \
	exit $$status

# Timing, electrical and frozen checks of the sign-off command alone, between layouts
signoff-quick: eco
	signoff run signoff/cuttyhunk_eco.toml -j $(THREADS) --only slack,electrical,frozen --out $(SIGNOFF_QUICK_DIR)

# Picture of the ECO layout
eco-picture: $(ECO_DIR)/final.def
	$(call picture,$(ECO_DIR)/final.def,doc/images/routed.png,800)

# Hand-off views of the ECO layout
HANDOFF_DB := $(ECO_DIR)/12_final.odb
HANDOFF_DEF := $(ECO_DIR)/final.def
HANDOFF_GDS := $(ECO_DIR)/final.gds
HANDOFF_SIGNOFF := $(ECO_SIGNOFF_DIR)/report.json

# Every bench run on the patched RTL in the four-state simulator
bench-eco: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory bench RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=build/bench-eco
