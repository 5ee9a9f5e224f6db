#!/usr/bin/env bash
# Landing checks: the function group and the flow group run side by side, then the own checks.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
rm -f build/ci/*.result

# STEP RUNNER
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*" > "build/ci/$name.log"
    if "$@" >> "build/ci/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    else
        echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
        return 1
    fi
}

# A signoff run passes here when its last line is a PASS or PARTIAL verdict.
signoff_step() {
    signoff run "$@" || return 1
}

# GROUPS
function_group() {
    step slice-function signoff_step signoff/slice.toml --only lock,design,bench,coverage --out build/ci/slice-function -j 2
    step cluster-function signoff_step signoff/cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function -j 5
}

flow_group() {
    step slice-place make -C flow NUM_CORES=8 slice-ci &&
        step slice-early signoff_step signoff/slice.toml --early build/flow/slice/ci/slice_placed.odb --out build/ci/slice-early -j 4
    step cluster-synth make -C flow NUM_CORES=4 cluster-ci &&
        step cluster-early signoff_step signoff/cluster.toml --early build/flow/cluster/results/asap7/cluster/ci/1_2_yosys.v --out build/ci/cluster-early -j 4
}

for tool in signoff yosys openroad verilator iverilog sta python3; do
    command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

# OWN CHECKS
step reset-x python3 scripts/checks/reset_x.py --work build/ci/reset_x \
    rtl/common/tfe_pkg.sv $(ls rtl/common/*.sv | grep -v tfe_pkg.sv) rtl/slice/*.sv rtl/spine/*.sv

step checks-bad make checks-bad

# SUMMARY
passed=0
failed=0
for name in slice-function cluster-function slice-place slice-early cluster-synth cluster-early reset-x checks-bad; do
    echo "##### $name"
    tail -30 "build/ci/$name.log" 2>/dev/null
    if [ -f "build/ci/$name.result" ] && grep -q '^passed' "build/ci/$name.result"; then
        passed=$((passed + 1))
        echo "--- $name passed in $(cut -d' ' -f2 build/ci/$name.result) s"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
