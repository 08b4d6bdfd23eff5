# Sign-off scripts of the project

include tools/checks.mk

PYTHON ?= python3
FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
export CHECK_THREADS

# Inputs, the placed design until the routed one replaces it
CHECK_NETLIST ?= $(FLOW_DIR)/placed.v
CHECK_DATABASE ?= $(FLOW_DIR)/9_placed.odb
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

.PHONY: checks scan-shift x-after-reset lane-report clock-report size-report checks-test

# Run every script, and fail when any of them fails
checks:
	@failed=""; \
	$(check_scan_shift) || failed="$$failed scan_shift"; \
	$(check_x_after_reset) || failed="$$failed x_after_reset"; \
	$(check_lane_report) || failed="$$failed lane_report"; \
	$(check_clock_report) || failed="$$failed clock_report"; \
	$(check_size_report) || failed="$$failed size_report"; \
	if [ -z "$$failed" ]; then echo "CHECKS PASS"; else echo "CHECKS FAIL:$$failed"; exit 1; fi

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

# Each script must pass its good inputs and fail its bad ones
checks-test:
	CHECK_SIMULATOR='$(CHECK_SIMULATOR)' CHECK_LAYOUT='$(CHECK_LAYOUT)' $(PYTHON) tests/test_scripts.py \
	    --out $(CHECKS_DIR)/test
