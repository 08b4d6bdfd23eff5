# ECO on the released database
#
# rtl/ and the flow stay as released, so that the stages above rebuild the released database in $(FLOW_DIR).
# A fix is a patch in eco/, which make applies to a copy of the RTL. The ECO synthesizes the copy and carries the
# change into the released database in its own folder. Its routed database is written under the name that the final
# stage reads, so that the release's own final stage and GDS merge finish it. Release 2.0 carries no fix.

include tools/eco.mk

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_RELEASED := eco/release.sha256
ECO_FROZEN ?= signoff/cuttyhunk_eco_frozen.toml
ECO_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco eco-source eco-start eco-synth eco-gds eco-timing eco-equivalence eco-frozen

$(ECO_DIR):
	mkdir -p $@

# Content stamps of the ECO's stages, as for the flow's own
define eco_stamp
$(ECO_DIR)/$(1).sha: $(2) FORCE | $(ECO_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# Patched copy of the RTL
$(eval $(call eco_stamp,source,$(RTL_FILES) $(ECO_PATCHES)))
$(ECO_SOURCE)/patched: $(ECO_DIR)/source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no fix to carry"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --forward -d $(ECO_SOURCE) < $$patch || exit 1; done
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

# Patch: the changed registers' cones, matched against the released database
$(eval $(call eco_stamp,patch,flow/eco_patch.py $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v $(FLOW_DIR)/final.v))
$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.sha $(ECO_DIR)/start.checked
	$(PYTHON) flow/eco_patch.py --old $(FLOW_DIR)/synth.v --new $(ECO_DIR)/synth.v --database $(FLOW_DIR)/final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --inserted 'port/scan_out*' --inserted 'u_pad_scan_out_*.u_cell/c2p' \
	    --out $@ > $(ECO_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	@grep -v '^  changed' $(ECO_DIR)/patch.log

# Layout stages of the ECO, each from the checkpoint before it
# eco_stage NAME, SCRIPT, INPUTS, OUTPUT CHECKPOINT, VARIABLES
define eco_stage
$(eval $(call eco_stamp,$(1),$(3) $(2) $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(4): $(ECO_DIR)/$(1).sha
	rm -f $$@
	$$(call eco_layout,$(ECO_DIR),$(2),$(ECO_DIR)/$(1).log,$(5))
endef

$(eval $(call eco_stage,edit,flow/eco_edit.tcl,$(ECO_DIR)/patch.txt $(FLOW_DIR)/12_final.odb,$(ECO_DIR)/13_eco_edit.odb,\
    ECO_START=$(FLOW_DIR)/12_final.odb ECO_PATCH=$(ECO_DIR)/patch.txt))
$(eval $(call eco_stage,place,flow/eco_place.tcl,$(ECO_DIR)/13_eco_edit.odb,$(ECO_DIR)/14_eco_place.odb))
$(eval $(call eco_stage,route,flow/eco_route.tcl,$(ECO_DIR)/14_eco_place.odb flow/eco_common.tcl,\
    $(ECO_DIR)/15_eco_route.odb))
$(eval $(call eco_stage,repair,flow/eco_repair.tcl,$(ECO_DIR)/15_eco_route.odb flow/eco_common.tcl flow/extraction.tcl \
    $(FLOW_EXTRACTION),$(ECO_DIR)/11_repaired.odb))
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

# Cells that the [frozen] table lets differ from the start, from the start and final DEF
# The committed table must equal the one that the ECO writes.
$(ECO_DIR)/frozen.toml: $(ECO_DIR)/final.def $(FLOW_DIR)/final.def flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py --start $(FLOW_DIR)/final.def --final $(ECO_DIR)/final.def --out $@

eco-frozen: $(ECO_DIR)/frozen.toml
	@test -s $(ECO_FROZEN) || { echo "eco: no $(ECO_FROZEN), the fix's own [frozen] table"; exit 1; }
	@if cmp -s $< $(ECO_FROZEN); then echo "eco: $(ECO_FROZEN) is the ECO's own"; else \
	    diff $(ECO_FROZEN) $< | head -n 20; echo "eco: $(ECO_FROZEN) differs from $<"; exit 1; fi

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt $(ECO_DIR)/equivalence.done eco-frozen
