#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

signoff_step() {
    local out="$1"
    shift
    signoff run signoff/bolus_chip.toml --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$out.txt" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci
step "signoff function" signoff_step build/ci/function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j "${CI_CORES:-12}"
step "flow to global placement" make ci-flow
step "signoff early" signoff_step build/ci/early --early build/bolus_chip/3_2_scan_stitch.odb -j "${CI_CORES:-12}"
step "floorplan check on a bad input" make test-check-floorplan
step "constraint check on an SDC that stops" make test-ci-checks
step "four-state reset check on the synthesized netlist" make four-state
step "four-state check on a run without reset" make test-four-state
step "probe bench, with its listed misses" make probe-bench
step "probe bench checks on planted faults" make test-probe-bench
step "SRAM guard unit bench" make sram-guard
step "SRAM guard bench on planted faults" make test-sram-guard
step "PO unit bench at 4, 6, 8 and 12 lanes" make po-unit
step "PO unit bench on a sweep expectation one cycle long" make test-po-unit
step "current density check on good and bad inputs" make test-current-density
step "IR drop map on good and bad inputs" make test-ir-map
step "port skew and utilization scripts on bad inputs" make test-port-skew
step "power breakdown on an activity that annotates no register" make test-power-breakdown
step "guard diode check on a placement without diodes" make test-guard-diodes
step "strict antenna check on a gate with and without its diode" make test-antenna-strict
step "own TopMetal2 deck on wide lines 3.0 and 5.0 um apart" make test-own-decks

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
