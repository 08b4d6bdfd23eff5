#!/usr/bin/env bash
# Checks run on every landing, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Function: lock, design, bench, coverage and mutants by the sign-off command
step "sign-off lock, design, bench, coverage, mutants" make signoff-function

# Flow through placement: constraints, supplies, macros, equivalence and the early sign-off
step "flow through placement" make ci-flow

# Floorplan and scan targets of the placed design, and the check's own fault test
step "floorplan and scan targets" make check-floorplan
step "floorplan check catches faults" python3 tests/test_check_floorplan.py build/flow/placed.def

# Sign-off's configuration names the view table's timing views, and the comparison catches a wrong view
step "sign-off views equal the view table" python3 tests/check_views.py
step "view comparison catches faults" python3 tests/check_views.py --self-test
step "view differences catch faults" python3 tests/test_liberty_views_diff.py

# The own sign-off and hand-off scripts fail on planted bad inputs
step "own scripts catch faults" make checks-test
step "hand-off scripts catch faults" make handoff-tests

# Reference cases are those the model writes
step "reference cases match the model" make cases

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
