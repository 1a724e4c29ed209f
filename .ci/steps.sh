#!/bin/bash
# ============================================================================
# steps.sh                          Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# One check: a name, then the command; its output goes to a log of its own
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes when its verdict line says what the run may reach
verdict() {
    local expected=$1
    shift
    "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF $expected "
}

# Generated cases match their generator
cases_current() {
    python3 model/gen_cases.py --out "$log_dir/cases" && diff -r -q --exclude README.rst tests/cases "$log_dir/cases"
}

# No constraint of the flow matches nothing
constraints_match() {
    local logs="build/rcu/floorplan.log build/rcu/place.log"
    for log in $logs; do
        test -s "$log" || { echo "missing $log"; return 1; }
    done
    ! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $logs
}

# ============================================================================
# Model and testbench
# ============================================================================

step model          python3 tests/model/test_model.py
step model-fault    make --no-print-directory model-test-fault
step cases          cases_current
step function       verdict PARTIAL signoff run signoff/rcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step lanes          env LANES_OUT=build/lanes sh tests/lanes/run.sh
step fourstate      env FOURSTATE_OUT=build/fourstate sh tools/sim_fourstate.sh
step units          make --no-print-directory units
step units-fault    make --no-print-directory units-fault
step mbist-faults   make --no-print-directory mbist-faults
step mbist-fault    make --no-print-directory mbist-faults-fault
step mbist-proof    make --no-print-directory mbist-mutant-proof
step mbist-refute   make --no-print-directory mbist-mutant-proof-fault
step reset-proof    make --no-print-directory reset-mutant-proof
step reset-refute   make --no-print-directory reset-mutant-proof-fault
step formulas-before make --no-print-directory formulas-before
step formulas-refute make --no-print-directory formulas-before-fault

# ============================================================================
# One-table derivative's function
# ============================================================================

step function-ct512 verdict PARTIAL signoff run signoff/rcu_ct512.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-ct512
step fourstate-ct512 make --no-print-directory OUTLINE=ct512 fourstate
step units-ct512    make --no-print-directory OUTLINE=ct512 units
step units-fault-ct512 make --no-print-directory OUTLINE=ct512 units-fault
step mbist-faults-ct512 make --no-print-directory OUTLINE=ct512 mbist-faults
step mbist-fault-ct512 make --no-print-directory OUTLINE=ct512 mbist-faults-fault

# ============================================================================
# Flow through placement
# ============================================================================

step place          make place place-timing
step constraints    constraints_match
step floorplan      make --no-print-directory check-floorplan check-floorplan-fault
step select-trees   make --no-print-directory select-trees select-trees-fault STAGE=3_place
step equivalence    make equiv-place
step pin-order      make --no-print-directory pin-order-placed pin-order-release-fault
step early          verdict PARTIAL make --no-print-directory early

# ============================================================================
# 160 MHz grade through placement
# ============================================================================

step place-160      make GRADE=160 place place-timing
step pin-order-160  make --no-print-directory GRADE=160 pin-order-placed
step early-160      verdict PARTIAL make --no-print-directory GRADE=160 early

# ============================================================================
# Compact outline through placement, from the 133 MHz grade's netlist
# ============================================================================

step place-compact  make OUTLINE=compact place place-timing
step floorplan-compact make OUTLINE=compact check-floorplan
step pin-order-compact make --no-print-directory OUTLINE=compact pin-order-placed pin-order-release-fault

# ============================================================================
# One-table derivative through placement, from its own netlist
# ============================================================================

step place-ct512    make OUTLINE=ct512 place place-timing
step equivalence-ct512 make OUTLINE=ct512 equiv-place
step floorplan-ct512 make --no-print-directory OUTLINE=ct512 check-floorplan check-floorplan-fault
step pin-order-ct512 make --no-print-directory OUTLINE=ct512 pin-order-placed pin-order-release-fault

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
