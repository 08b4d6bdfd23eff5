# ECO on a released database
#
# A fix after a release is a patch of the RTL in eco/, which make applies to a copy, and an edit of the released
# netlist in eco/, which the ECO maps onto the layout's spare cells and wires in metal alone. The ECO starts from the
# final database of the release and works in its own folder, whose routed database is written under the name that
# the final stage reads, so that the release's own final stage and GDS merge finish it. eco/ holds the sha256 of the
# released final DEF that the next ECO must start from.
#
# An ECO instantiates the template below with its folder, the release's folder, that sum, its edit and its patches,
# and gets a sign-off configuration of its own with a [frozen] table that keeps base_layers.

include tools/eco.mk

# Content stamp of an ECO stage, as for the flow's own: $(call eco_stamp,DIR,NAME,INPUTS)
define eco_stamp
$(1)/$(2).sha: $(3) FORCE | $(1)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1) $(2): inputs changed"; fi
endef

# Stages of one ECO: $(call eco_release,DIR,START_DIR,RELEASED_SUM,EDIT,PATCHES)
# START_DIR holds the final database of the release before, whose final DEF must equal the one that RELEASED_SUM
# names, and DIR gets the patched RTL, its synthesis, the edit on the spares, the routing of the changed nets, the
# final stage, the GDS, the timing and the equivalence check.
define eco_release
$(1):
	mkdir -p $$@

# Patched copy of the RTL
$$(eval $$(call eco_stamp,$(1),source,$$(RTL_FILES) $(5) design.json))
$(1)/source/patched: $(1)/source.sha
	rm -rf $(1)/source
	mkdir -p $(1)/source
	cp -r rtl $(1)/source/rtl
	for patch in $(5); do echo "applying $$$$patch"; patch -p1 --forward -d $(1)/source < $$$$patch || exit 1; done
	$$(PYTHON) -c 'import json; design = json.load(open("design.json")); \
	    design["files"] = ["$(1)/source/" + name for name in design["files"]]; \
	    json.dump(design, open("$(1)/design.json", "w"), indent=2)'
	touch $$@

$(addprefix $(1)/source/,$(RTL_FILES)): $(1)/source/patched
	@test -f $$@

# Start: the release before, compared with its final DEF
$(1)/start.checked: $(2)/final.def $(3) | $(1)
	@sum=$$$$(sha256sum < $(2)/final.def | cut -d' ' -f1); \
	if [ "$$$$sum" = "$$$$(cut -d' ' -f1 $(3))" ]; then \
	    echo "eco start: $(2)/final.def equals the released layout's final DEF ($$$$sum)"; \
	else \
	    echo "eco start: $(2)/final.def ($$$$sum) differs from the released layout's, $(3)"; exit 1; fi
	touch $$@

# Synthesis of the patched RTL, with the release's script and constraints
$$(eval $$(call eco_stamp,$(1),synth,$(addprefix $(1)/source/,$(RTL_FILES)) $$(CONSTRAINTS) tools/synth.tcl))
$(1)/synth.v: $(1)/synth.sha
	rm -rf $$@ $(1)/stages
	$$(call synthesize,$(1),constraints/func.sdc,$(addprefix $(1)/source/,$(RTL_FILES)))

# Metal-only edit: each new gate of the edit on an unused spare cell of its master
$$(eval $$(call eco_stamp,$(1),spares,flow/eco_spares.tcl flow/eco_common.tcl $(4) $(2)/12_final.odb \
    $$(LAYOUT_COMMON) $$(CONSTRAINTS)))
$(1)/13_eco_spares.odb: $(1)/spares.sha $(1)/start.checked
	rm -f $$@
	$$(call eco_layout,$(1),flow/eco_spares.tcl,$(1)/spares.log,ECO_START=$(2)/12_final.odb ECO_EDITS=$(4))
	@grep -h "^spare\|^edit:" $(1)/spares.log

# Routing of the changed nets, then the release's own final stage, which fills no row that the edit left full
$$(eval $$(call eco_stamp,$(1),route,$(1)/13_eco_spares.odb flow/eco_common.tcl $$(FLOW_ECO_ROUTE) \
    flow/eco_metal_route.tcl $$(LAYOUT_COMMON) $$(CONSTRAINTS)))
$(1)/11_repaired.odb: $(1)/route.sha
	rm -f $$@
	$$(call eco_layout,$(1),flow/eco_metal_route.tcl,$(1)/route.log)

$$(eval $$(call eco_stamp,$(1),finish,$(1)/11_repaired.odb flow/extraction.tcl $$(FLOW_EXTRACTION) flow/finish.tcl \
    $$(LAYOUT_COMMON) $$(CONSTRAINTS)))
$(1)/12_final.odb: $(1)/finish.sha
	rm -f $$@
	$$(call eco_layout,$(1),flow/finish.tcl,$(1)/finish.log)

$(1)/final.def $(1)/final.v: $(1)/12_final.odb
	@test -f $$@

# GDS, merged and filled as the release's
$(1)/final.gds: $(1)/final.def flow/gds.py
	$$(PYTHON_EXE) flow/gds.py --def $(1)/final.def \
	    --tech $$(KIT_DIR)/sg13g2.lyt --map $$(KIT_DIR)/sg13g2.map \
	    $$(foreach name,$$(GDS_LEFS),--lef $$(KIT_DIR)/lef/$$(name).lef) \
	    $$(foreach name,$$(GDS_CELLS),--gds $$(KIT_DIR)/gds/$$(name).gds) \
	    --allow-empty '$$(GDS_EMPTY)' --work $(1)/gds --out $$@ > $(1)/gds.log 2>&1 \
	    || { tail -n 30 $(1)/gds.log; exit 1; }

# Timing of both modes at the three corners, failing on any setup, hold, slew or load miss
$(1)/timing.txt: $(1)/12_final.odb flow/eco_timing.tcl
	rm -f $$@
	$$(call eco_layout,$(1),flow/eco_timing.tcl,$(1)/timing.log)

# Equivalence of the ECO's netlist with the patched RTL
$(1)/equivalence.done: $(1)/final.v $(1)/synth.v
	rm -f $$@
	$$(call eco_equivalence,$(1)/equivalence,$(1)/final.v,$(1)/stages,$(addprefix $(1)/source/,$(RTL_FILES)))
	touch $$@
endef
