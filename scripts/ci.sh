#!/usr/bin/env bash
# Runs the landing checks in order and ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${CI_CORES:-8}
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
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# A signoff run passes here when its verdict is PARTIAL or PASS.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" -j "$jobs" > "$log" 2>&1
    local status=$?
    tail -25 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

# TOOLS
step tools bash -c 'for tool in signoff yosys openroad verilator iverilog sta klayout python3; do command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }; done'

# FUNCTION
step slice-function signoff_step build/ci/slice-function.log signoff/slice.toml --only lock,design,bench --out build/ci/slice-function
step cluster-function signoff_step build/ci/cluster-function.log signoff/cluster.toml --only lock,design,bench,mutants --out build/ci/cluster-function

# FLOW THROUGH GLOBAL PLACEMENT
step slice-place make -f flow/Makefile NUM_CORES="$jobs" slice-gpl
step slice-early signoff_step build/ci/slice-early.log signoff/slice.toml --early build/flow/slice/results/asap7/slice/base/3_3_place_gp.odb --out build/ci/slice-early
step slice-floorplan-check python3 flow/checks/floorplan_check.py build/flow/slice/results/asap7/slice/base/3_3_place_gp.odb
step cluster-synth make -f flow/Makefile NUM_CORES="$jobs" cluster-synth
step cluster-early signoff_step build/ci/cluster-early.log signoff/cluster.toml --early build/flow/cluster/results/asap7/cluster/base/1_synth.v --out build/ci/cluster-early

# OWN CHECKS
step reset-x python3 scripts/checks/reset_x.py

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
