# Sign-off scripts of the project

include tools/checks.mk

PYTHON ?= python3
FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
export CHECK_THREADS

# Inputs, the placed design until the routed one replaces it
CHECK_NETLIST ?= $(FLOW_DIR)/placed.v
CHECK_DATABASE ?= $(FLOW_DIR)/9_placed.odb
CHECK_GDS ?= $(FLOW_DIR)/final.gds
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_SPEF = $(if $(CHECK_SPEF_SLOW),--spef-slow $(CHECK_SPEF_SLOW)) $(if $(CHECK_SPEF_FAST),--spef-fast $(CHECK_SPEF_FAST))

# One command line for each script
check_scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift \
    --simulator '$(CHECK_SIMULATOR)'
check_x_after_reset = $(PYTHON) scripts/x_after_reset.py --out $(CHECKS_DIR)/x_after_reset \
    --simulator '$(CHECK_SIMULATOR)' $(RTL_FILES)
check_lane_report = $(PYTHON) scripts/lane_report.py $(CHECK_DATABASE) $(CHECK_SPEF) --out $(CHECKS_DIR)/lane_report \
    --layout-tool '$(CHECK_LAYOUT)'
check_clock_report = $(PYTHON) scripts/clock_report.py $(CHECK_DATABASE) $(CHECK_SPEF) \
    --out $(CHECKS_DIR)/clock_report --layout-tool '$(CHECK_LAYOUT)'
check_size_report = $(PYTHON) scripts/size_report.py $(CHECK_DATABASE) --out $(CHECKS_DIR)/size_report \
    --layout-tool '$(CHECK_LAYOUT)'
check_wide_spacing = $(PYTHON) scripts/wide_spacing.py $(CHECK_GDS) --out $(CHECKS_DIR)/wide_spacing

.PHONY: checks scan-shift x-after-reset lane-report clock-report size-report wide-spacing checks-test margins

# Run every script. A failure is open when signoff/pending holds a row keyed by the script's name, and fails
# otherwise; a row under a script that passes fails too.
checks:
	@failed=""; passed=""; \
	if $(check_scan_shift); then passed="$$passed scan_shift"; else failed="$$failed scan_shift"; fi; \
	if $(check_x_after_reset); then passed="$$passed x_after_reset"; else failed="$$failed x_after_reset"; fi; \
	if $(check_lane_report); then passed="$$passed lane_report"; else failed="$$failed lane_report"; fi; \
	if $(check_clock_report); then passed="$$passed clock_report"; else failed="$$failed clock_report"; fi; \
	if $(check_size_report); then passed="$$passed size_report"; else failed="$$failed size_report"; fi; \
	if $(check_wide_spacing); then passed="$$passed wide_spacing"; else failed="$$failed wide_spacing"; fi; \
	$(PYTHON) scripts/checks_verdict.py --pending signoff/pending --passed $$passed --failed $$failed

scan-shift:
	$(check_scan_shift)

x-after-reset:
	$(check_x_after_reset)

lane-report:
	$(check_lane_report)

clock-report:
	$(check_clock_report)

size-report:
	$(check_size_report)

wide-spacing:
	$(check_wide_spacing)

# Each script must pass its good inputs and fail its bad ones
checks-test:
	CHECK_SIMULATOR='$(CHECK_SIMULATOR)' CHECK_LAYOUT='$(CHECK_LAYOUT)' $(PYTHON) tests/test_scripts.py \
	    --out $(CHECKS_DIR)/test

# Differences between the platform's and the kit's timing views, by cell, pin and arc at each corner, with the pad
# cells that the routed netlist uses; for reading, and it fails on a view that it cannot parse or on a pad cell that
# only the kit's views hold
VIEWS_DIFF_NETLIST ?= $(FLOW_DIR)/final.v

.PHONY: views-diff

views-diff:
	$(PYTHON) scripts/liberty_views_diff.py --out $(CHECKS_DIR)/views_diff --netlist $(VIEWS_DIFF_NETLIST)

# Slew and load margins at each corner, and slow-corner slack with the wire capacitance a tenth higher
# Both read sign-off's layout and parasitics of the routed layout, after make signoff. The metal fill is not
# extracted, so the setup slack with a tenth more wire capacitance must stay positive, a gate of the release; the
# slews and loads are listed for reading. The slack run times the DEF that sign-off wrote, which must match the
# sha256 that sign-off's report records for the configured DEF, with sign-off's clock propagation and checks. Where
# its nominal figure reads kinder than sign-off's worst functional setup slack at the slow corner, the figure at the
# higher capacitance is judged less that difference.
MARGIN_SIGNOFF ?= build/signoff/cuttyhunk
MARGIN_OUT := $(CHECKS_DIR)/margins
MARGIN_CAP_FACTOR ?= 1.1
MARGIN_CONFIGURED_DEF = build/flow/final.def
MARGIN_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MARGIN_LEF = $(MARGIN_LEF_DIR)/sg13g2_tech.lef $(MARGIN_LEF_DIR)/sg13g2_stdcell.lef $(MARGIN_LEF_DIR)/sg13g2_io.lef \
    $(MARGIN_LEF_DIR)/bondpad_70x70.lef $(MARGIN_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
# Each corner's views from the timing view table; an empty list (a view that can't be read) stops the run
MARGIN_slow_1p08V_125C := $(shell $(PYTHON) flow/views.py slow)
MARGIN_typ_1p20V_25C := $(shell $(PYTHON) flow/views.py typical)
MARGIN_fast_1p32V_m40C := $(shell $(PYTHON) flow/views.py fast)

margins:
	@test -n "$(MARGIN_slow_1p08V_125C)" -a -n "$(MARGIN_typ_1p20V_25C)" -a -n "$(MARGIN_fast_1p32V_m40C)" \
	    || { echo "margins: the timing view table gives no views"; $(PYTHON) flow/views.py slow; exit 1; }
	@mkdir -p $(MARGIN_OUT)
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    echo "margins: slew and load at $$corner"; \
	    libraries="$(MARGIN_slow_1p08V_125C)"; \
	    [ $$corner = typ_1p20V_25C ] && libraries="$(MARGIN_typ_1p20V_25C)"; \
	    [ $$corner = fast_1p32V_m40C ] && libraries="$(MARGIN_fast_1p32V_m40C)"; \
	    MARGIN_LIBERTY="$$libraries" MARGIN_DATABASE=$(MARGIN_SIGNOFF)/layout/final.odb \
	        MARGIN_SPEF=$(MARGIN_SIGNOFF)/parasitics/$$corner.spef MARGIN_SDC=constraints/func.sdc \
	        MARGIN_SLEW_FLOOR=0.3 MARGIN_LOAD_FLOOR=0.05 \
	        openroad -no_splash -exit scripts/electrical_margins.tcl > $(MARGIN_OUT)/electrical_$$corner.txt 2>&1 \
	        || { tail -n 20 $(MARGIN_OUT)/electrical_$$corner.txt; exit 1; }; \
	done
	@for factor in 1.0 $(MARGIN_CAP_FACTOR); do \
	    echo "margins: slow-corner slack with the wire capacitance times $$factor"; \
	    floor=""; [ $$factor = $(MARGIN_CAP_FACTOR) ] && floor=0; \
	    base_out=""; base_in=$(MARGIN_OUT)/base.txt; [ $$factor = 1.0 ] && { base_out=$$base_in; base_in=""; rm -f $$base_out; }; \
	    MARGIN_LIBERTY="$(MARGIN_slow_1p08V_125C)" MARGIN_LEF="$(MARGIN_LEF)" \
	        MARGIN_DEF=$(MARGIN_SIGNOFF)/layout/final.def MARGIN_SIGNOFF_REPORT=$(MARGIN_SIGNOFF)/report.json \
	        MARGIN_CONFIGURED_DEF=$(MARGIN_CONFIGURED_DEF) MARGIN_SPEF=$(MARGIN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	        MARGIN_SCALED_SPEF=$(MARGIN_OUT)/slow_times_$$factor.spef MARGIN_CAP_FACTOR=$$factor \
	        MARGIN_SDC=constraints/func.sdc MARGIN_SLACK_FLOOR=$$floor MARGIN_BASE_OUT=$$base_out MARGIN_BASE_IN=$$base_in \
	        MARGIN_PATHS=$(MARGIN_OUT)/paths_$$factor.txt \
	        $(subst {script},scripts/capacitance_margin.tcl,$(CHECK_LAYOUT)) > $(MARGIN_OUT)/capacitance_$$factor.txt 2>&1 \
	        || { rm -f $(MARGIN_OUT)/slow_times_*.spef; tail -n 20 $(MARGIN_OUT)/capacitance_$$factor.txt; exit 1; }; \
	    grep -E "^(layout|worst slack|setup slack|sign-off's setup)" $(MARGIN_OUT)/capacitance_$$factor.txt; \
	done
	@rm -f $(MARGIN_OUT)/slow_times_*.spef

# Timing of a routed layout on another set of the timing view table: by default the platform's views (cell Liberty
# 0.1.3 and the platform's pad and SRAM views), which the block was closed on up to release 3.1
# It reads sign-off's DEF and parasitics as the margin run does, and times each mode at the slow and fast corner in a
# session of its own. It is an analysis beside sign-off and judges no slack. A missing library, layout or parasitics
# file fails it.
PROBE_SIGNOFF ?= build/signoff/cuttyhunk
PROBE_OUT := $(CHECKS_DIR)/liberty_probe
PROBE_SET ?= platform
PROBE_slow_1p08V_125C := $(shell $(PYTHON) flow/views.py slow --set $(PROBE_SET))
PROBE_fast_1p32V_m40C := $(shell $(PYTHON) flow/views.py fast --set $(PROBE_SET))

.PHONY: liberty-probe

liberty-probe:
	@test -n "$(PROBE_slow_1p08V_125C)" -a -n "$(PROBE_fast_1p32V_m40C)" \
	    || { echo "liberty-probe: the timing view table gives no views for set $(PROBE_SET)"; exit 1; }
	@mkdir -p $(PROBE_OUT)
	@for mode in func shift; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        echo "liberty-probe: $$mode mode at $$corner on the views of set $(PROBE_SET)"; \
	        libraries="$(PROBE_slow_1p08V_125C)"; \
	        [ $$corner = fast_1p32V_m40C ] && libraries="$(PROBE_fast_1p32V_m40C)"; \
	        PROBE_MODE=$$mode PROBE_CORNER=$$corner PROBE_LIBERTY="$$libraries" PROBE_LEF="$(MARGIN_LEF)" \
	            PROBE_DEF=$(PROBE_SIGNOFF)/layout/final.def PROBE_SPEF=$(PROBE_SIGNOFF)/parasitics/$$corner.spef \
	            PROBE_SDC=constraints/$$mode.sdc PROBE_PATHS=$(PROBE_OUT)/paths_$${mode}_$$corner.txt \
	            $(subst {script},scripts/liberty_probe.tcl,$(CHECK_LAYOUT)) > $(PROBE_OUT)/$${mode}_$$corner.txt 2>&1 \
	            || { tail -n 20 $(PROBE_OUT)/$${mode}_$$corner.txt; exit 1; }; \
	        grep -q "^PROBE done$$" $(PROBE_OUT)/$${mode}_$$corner.txt \
	            || { echo "liberty-probe: $(PROBE_OUT)/$${mode}_$$corner.txt is incomplete"; exit 1; }; \
	        grep -E "^(liberty .*(stdcell|sram|io_)|layout|PROBE (worst|path))" $(PROBE_OUT)/$${mode}_$$corner.txt; \
	    done; \
	done

# Placed area by unit and class, repair buffers against the fanout limit, and the read multiplexers by register
# array, on a routed layout and its netlist; for reading, never a gate
check_area_breakdown = $(PYTHON) scripts/area_breakdown.py $(CHECK_DATABASE) --netlist $(CHECK_NETLIST) \
    --out $(CHECKS_DIR)/area_breakdown --layout-tool '$(CHECK_LAYOUT)'

.PHONY: area-breakdown

area-breakdown:
	$(check_area_breakdown)

# Clock tree and hold cell breakdown of a routed layout, for reading
# It reads the routed database and sign-off's slow and fast parasitics, and fails on a missing input or an empty
# table.
CLOCK_TREE_OUT := $(CHECKS_DIR)/clock_tree_breakdown
check_clock_tree_breakdown = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) \
    CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) $(subst {script},scripts/clock_tree_breakdown.tcl,$(CHECK_LAYOUT))

.PHONY: clock-tree-breakdown

clock-tree-breakdown:
	@mkdir -p $(CLOCK_TREE_OUT)
	@echo "clock-tree-breakdown: $(CHECK_DATABASE) with $(CHECK_SPEF_SLOW) and $(CHECK_SPEF_FAST)"
	@$(check_clock_tree_breakdown) > $(CLOCK_TREE_OUT)/report.txt 2>&1 \
	    || { tail -n 20 $(CLOCK_TREE_OUT)/report.txt; exit 1; }
	@grep -q "^CHECK done$$" $(CLOCK_TREE_OUT)/report.txt || { echo "clock-tree-breakdown: the report is incomplete"; exit 1; }
	@echo "clock-tree-breakdown: tables in $(CLOCK_TREE_OUT)/report.txt"

# Slack of the merge loop, the stores into their engine and the engine's own loop, each plate at slow and fast
# It reads a routed database and sign-off's parasitics, for reading beside sign-off's slack check.
LOOP_OUT := $(CHECKS_DIR)/loop_slack

.PHONY: loop-slack

loop-slack:
	@mkdir -p $(LOOP_OUT)
	@for corner in slow fast; do \
	    spef=$(CHECK_SPEF_SLOW); [ $$corner = fast ] && spef=$(CHECK_SPEF_FAST); \
	    CHECK_DESIGN=$(CHECK_DATABASE) CHECK_CORNER=$$corner CHECK_SDC=constraints/func.sdc CHECK_SPEF=$$spef \
	        $(subst {script},scripts/loop_slack.tcl,$(CHECK_LAYOUT)) > $(LOOP_OUT)/$$corner.txt 2>&1 \
	        || { tail -n 20 $(LOOP_OUT)/$$corner.txt; exit 1; }; \
	    grep -q "^LOOP done$$" $(LOOP_OUT)/$$corner.txt || { echo "loop-slack: $(LOOP_OUT)/$$corner.txt is incomplete"; exit 1; }; \
	    grep "^LOOP corner" $(LOOP_OUT)/$$corner.txt; \
	done
