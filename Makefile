# Cuttyhunk-CP build

include tools/tools.mk

# A stage that fails leaves no checkpoint behind
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
SIGNOFF_CONFIG ?= signoff/cuttyhunk.toml
SIGNOFF_OUT ?= build/signoff/cuttyhunk-early

# Sources
# design.json names the RTL in its order when it is there; the package comes first either way.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/cuttyhunk_pkg.sv $(filter-out rtl/cuttyhunk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# Timing views of each corner, from the view table; their content is part of every stage's inputs
VIEW_FILES := $(foreach role,slow typical fast,$(shell $(PYTHON) flow/views.py $(role)))
ifneq ($(words $(VIEW_FILES)),9)
$(error the timing view table flow/views.txt does not give nine readable views: $(shell $(PYTHON) flow/views.py slow 2>&1))
endif
SLOW_VIEW_FILES := $(shell $(PYTHON) flow/views.py slow)
VIEW_TABLE := flow/views.txt flow/views.tcl flow/views.py
LAYOUT_COMMON := flow/settings.tcl flow/liberty.tcl flow/common.tcl tools/tools.mk $(VIEW_TABLE) $(VIEW_FILES)

.PHONY: all synth floorplan place ci-flow check-floorplan picture clean-flow FORCE
all: place

$(FLOW_DIR):
	mkdir -p $@

# Content stamps
# Each stage keeps the sha256 of its inputs in NAME.sha, which is rewritten only when that content changes, so a
# stage reruns when its inputs' content moves and not when a file is merely touched or rebuilt alike.
define stamp
$(FLOW_DIR)/$(1).sha: $(2) FORCE | $(FLOW_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(VIEW_TABLE) $(SLOW_VIEW_FILES)))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha
	rm -rf $@ $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR),constraints/func.sdc,$(RTL_FILES))
	@grep -h "FLOW-040" $(FLOW_DIR)/synth.log || true

# Layout stages, each from the checkpoint before it
# stage NAME, SCRIPT, INPUT CHECKPOINT, OUTPUT CHECKPOINT
define layout_stage
$(eval $(call stamp,$(1),$(3) $(2) $(LAYOUT_COMMON) $(CONSTRAINTS)))
$(4): $(FLOW_DIR)/$(1).sha
	rm -f $$@
	$$(call layout,$(2),$(FLOW_DIR)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(FLOW_DIR)/synth.v $(FLOW_LAYOUT_PARTS),$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,macros,flow/macros.tcl,$(FLOW_DIR)/2_floorplan.odb,$(FLOW_DIR)/3_macros.odb))
$(eval $(call layout_stage,scan_replace,flow/scan_replace.tcl,$(FLOW_DIR)/3_macros.odb,$(FLOW_DIR)/4_scan.odb))
$(eval $(call layout_stage,clock_gates,flow/clock_gates.tcl,$(FLOW_DIR)/4_scan.odb,$(FLOW_DIR)/5_clock_gates.odb))
$(eval $(call layout_stage,power,flow/power.tcl,$(FLOW_DIR)/5_clock_gates.odb,$(FLOW_DIR)/6_power.odb))
$(eval $(call layout_stage,ties,flow/ties.tcl,$(FLOW_DIR)/6_power.odb,$(FLOW_DIR)/6_ties.odb))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(FLOW_DIR)/6_ties.odb,$(FLOW_DIR)/6_spares.odb))
$(eval $(call layout_stage,place,flow/place.tcl,$(FLOW_DIR)/6_spares.odb,$(FLOW_DIR)/7_global.odb))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/7_global.odb,$(FLOW_DIR)/8_stitched.odb))
$(eval $(call layout_stage,fanout_trees,flow/fanout_trees.tcl,$(FLOW_DIR)/8_stitched.odb flow/trees.tcl,$(FLOW_DIR)/8_trees.odb))
$(eval $(call layout_stage,detail_place,flow/detail_place.tcl,$(FLOW_DIR)/8_trees.odb flow/trees.tcl,$(FLOW_DIR)/9_placed.odb))

$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/9_placed.odb
	@test -f $@

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/6_power.odb
place: $(FLOW_DIR)/placed.def

# Placed design checks, equivalence and the early sign-off
# The checks fail on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or placement,
# and a supply pin off its net, in both modes.
ci-flow: $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v
	$(call layout,flow/check_placed.tcl,$(FLOW_DIR)/check_func.log,func)
	$(call layout,flow/check_placed.tcl,$(FLOW_DIR)/check_shift.log,shift)
	$(call unmatched_constraints,$(FLOW_DIR)/check_func.log $(FLOW_DIR)/check_shift.log $(FLOW_DIR)/place.log)
	$(MAKE) --no-print-directory check-floorplan
	$(call equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/placed.v,$(RTL_FILES))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)

# Floorplan and scan targets of the placed design, and the faults that the check must catch
check-floorplan: $(FLOW_DIR)/placed.def
	$(PYTHON) tests/check_floorplan.py $(FLOW_DIR)/placed.def
	$(PYTHON) tests/test_check_floorplan.py $(FLOW_DIR)/placed.def

# Layout picture
picture: $(FLOW_DIR)/placed.def
	$(call picture,$(FLOW_DIR)/placed.def,doc/images/placed.png,800)

clean-flow:
	rm -rf $(FLOW_DIR)

# simulation and bench

include tools/bench.mk

BENCH_DIR := build/bench
BENCH_TOP := cuttyhunk_tb
BENCH_RUNS := workload registers errors resets wrap stale stop overflow pairing selection lagging lag_cases
BENCH_SOURCES := tb/cuttyhunk_tb_lane.sv tb/cuttyhunk_tb.sv
CORE_PERIOD_NS ?= 7.5
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_ALL := $(RTL_FILES) $(KIT_MODELS) $(BENCH_SOURCES)

.PHONY: bench bench-verilator cases

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_DIR)/bench.f: $(BENCH_ALL) | $(BENCH_DIR)
	printf '%s\n' $(BENCH_ALL) > $@

# Every run in the four-state simulator
bench: $(BENCH_DIR)/bench.f
	@status=0; for run in $(BENCH_RUNS); do \
	    echo "bench $$run"; \
	    $(call simulate,$(BENCH_DIR)/bench.f,$(BENCH_TOP),+test=$$run +period_ns=$(CORE_PERIOD_NS),$(BENCH_DIR)/$$run.log,$(BENCH_DIR)/cache); \
	    code=$$?; \
	    $(call bench_verdict,$(BENCH_DIR)/$$run.log,$$run,$$code) || status=1; \
	done; exit $$status

# Every run in Verilator, built and run as sign-off does
# The kit's pad model declares its pad pin inout, which the wrappers' input ports drive, so ASSIGNIN is left off.
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_ALL) | $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -j $(SIM_THREADS) \
	    --x-initial unique --x-assign unique \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_ALL) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@status=0; for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $< +verilator+seed+1 +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(BENCH_DIR)/$$run.verilator.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(call bench_verdict,$(BENCH_DIR)/$$run.verilator.log,$$run in $$seconds s,$$code) || status=1; \
	done; exit $$status

# Cases from the reference model; they must match the committed ones
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	@if [ -n "$$(git status --porcelain -- tests/cases)" ]; then \
	    git status --short -- tests/cases | head -n 20; \
	    echo "tests/cases differ from the committed files"; exit 1; fi

# Later stages, own checks, hand-off views and the landing checks
include mk/layout.mk
include mk/eco.mk

include mk/checks.mk
include mk/handoff.mk
include mk/ci.mk
