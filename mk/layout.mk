# Layout after placement

include tools/layout.mk

SIGNOFF_DIR ?= build/signoff/cuttyhunk
SIGNOFF_QUICK_DIR ?= build/signoff/cuttyhunk-quick
SIGNOFF_FLAGS ?=
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

.PHONY: cts route repair finish gds routed-picture signoff signoff-quick

# Clock trees, routing, repair on extracted parasitics and the final checks
$(eval $(call layout_stage,cts,flow/cts.tcl,$(FLOW_DIR)/9_placed.odb $(FLOW_CTS_OPTIONS),$(FLOW_DIR)/10_cts.odb))
$(eval $(call layout_stage,route,flow/route.tcl,$(FLOW_DIR)/10_cts.odb $(FLOW_ROUTE_REPAIR),$(FLOW_DIR)/11_route.odb))
# The repair runs each step in a process of its own, so that no step keeps the scenes and parasitics of the one
# before: a step that repairs writes 11_repair_N.odb and repair_state.txt, and the step that judges the last pass
# enough writes 11_repaired.odb.
$(eval $(call stamp,repair,$(FLOW_DIR)/11_route.odb flow/extraction.tcl $(FLOW_EXTRACTION) flow/repair.tcl \
    $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(FLOW_DIR)/11_repaired.odb: $(FLOW_DIR)/repair.sha
	rm -f $@ $(FLOW_DIR)/11_repair_*.odb $(FLOW_DIR)/repair_state.txt $(FLOW_DIR)/repair_*.log
	for step in 1 2 3 4; do \
	    FLOW_REPAIR_STEP=$$step $(call layout,flow/repair.tcl,$(FLOW_DIR)/repair_$$step.log); \
	    grep -h "^repair pass" $(FLOW_DIR)/repair_$$step.log; \
	    test -f $@ && break; \
	    test -f $(FLOW_DIR)/repair_state.txt || { echo "repair step $$step wrote neither $@ nor a state"; exit 1; }; \
	done
	@test -f $@ || { echo "repair: no step wrote $@"; exit 1; }
$(eval $(call layout_stage,finish,flow/finish.tcl,$(FLOW_DIR)/11_repaired.odb flow/extraction.tcl $(FLOW_EXTRACTION),$(FLOW_DIR)/12_final.odb))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/12_final.odb
	@test -f $@

cts: $(FLOW_DIR)/10_cts.odb
route: $(FLOW_DIR)/11_route.odb
repair: $(FLOW_DIR)/11_repaired.odb
finish: $(FLOW_DIR)/final.def

# GDS
# The routed DEF is merged with the layouts of the cells, pads and SRAM, the merge adds its own Activ and metal
# fill, and the kit's scripts add the seal ring and the rest of the fill.
GDS_LEFS := sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_CELLS := sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_EMPTY := ^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def \
	    --tech $(KIT_DIR)/sg13g2.lyt --map $(KIT_DIR)/sg13g2.map \
	    $(foreach name,$(GDS_LEFS),--lef $(KIT_DIR)/lef/$(name).lef) \
	    $(foreach name,$(GDS_CELLS),--gds $(KIT_DIR)/gds/$(name).gds) \
	    --allow-empty '$(GDS_EMPTY)' --work $(FLOW_DIR)/gds --out $@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/final.gds

# Sign-off of the layout
# The project's own scripts and the capacitance margin then run on the routed layout, whatever the verdict, and any of
# them failing fails the target.
signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run signoff/cuttyhunk.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) checks CHECK_DATABASE=$(FLOW_DIR)/12_final.odb CHECK_NETLIST=$(FLOW_DIR)/final.v \
	    CHECK_SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    CHECK_SPEF_FAST=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) margins MARGIN_SIGNOFF=$(SIGNOFF_DIR) || status=1; \
	exit $$status

# Timing and electrical checks of the sign-off command alone, between layouts
signoff-quick: $(FLOW_DIR)/final.gds
	signoff run signoff/cuttyhunk.toml -j $(THREADS) --only slack,electrical --out $(SIGNOFF_QUICK_DIR)

# Picture of the routed layout
routed-picture: $(FLOW_DIR)/final.def
	$(call picture,$(FLOW_DIR)/final.def,doc/images/routed.png,800)
