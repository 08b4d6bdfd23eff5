# ECO on the released databases
#
# rtl/ and the flow stay as released, so that the stages above rebuild the database of release 2.0 in $(FLOW_DIR).
# A fix is a patch of the RTL in eco/, which make applies to a copy, and an edit of the released netlist in eco/,
# which the ECO maps onto the layout's spare cells and wires in metal alone. Each ECO starts from the final database
# of the release before it and works in its own folder, whose routed database is written under the name that the
# final stage reads, so that the release's own final stage and GDS merge finish it.
#
# | release | folder      | starts from | patches of the RTL                  | edit                        |
# | 2.1     | build/eco21 | 2.0         | lane_ingress_2_1                    | lane_ingress_2_1.eco        |
# | 2.2     | build/eco   | 2.1         | lane_ingress_2_1, pairing_restart_2_2 | pairing_restart_2_2.eco   |

include tools/eco.mk

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SIGNOFF_DIR ?= build/signoff/cuttyhunk-eco
ECO_2_1_DIR ?= build/eco21
ECO_2_1_PATCHES := eco/lane_ingress_2_1.patch
ECO_2_2_PATCHES := $(ECO_2_1_PATCHES) eco/pairing_restart_2_2.patch

.PHONY: eco eco-source eco-start eco-synth eco-gds eco-timing eco-equivalence eco-picture signoff signoff-quick \
    bench-eco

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

# Release 2.1 on the database of release 2.0, and release 2.2 on that of release 2.1
$(eval $(call eco_release,$(ECO_2_1_DIR),$(FLOW_DIR),eco/release_2_0.sha256,eco/lane_ingress_2_1.eco,$(ECO_2_1_PATCHES)))
$(eval $(call eco_release,$(ECO_DIR),$(ECO_2_1_DIR),eco/release_2_1.sha256,eco/pairing_restart_2_2.eco,$(ECO_2_2_PATCHES)))

eco-source: $(ECO_SOURCE)/patched
eco-start: $(ECO_DIR)/start.checked
eco-synth: $(ECO_DIR)/synth.v
eco-gds: $(ECO_DIR)/final.gds
eco-timing: $(ECO_DIR)/timing.txt
eco-equivalence: $(ECO_DIR)/equivalence.done
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt $(ECO_DIR)/equivalence.done

# Sign-off of release 2.2, the ECO layout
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
