#!/bin/bash
# Rebuilds both levels from synthesis to GDS, signs both off and runs the own checks on the final databases
# and the hand-off. Each level gets one sign-off pass, with --release, which holds the figures to
# runs/signoff.csv; after a change that moves them, scripts/signoff.sh --record runs the passes with --record
# instead, and the file is committed before the release run.
#
# The whole run takes hours, so it resumes: each
# step leaves a stamp, build/stamps/NAME.key, holding a key made from the step's name and command, the key
# of the step before it, the tools' versions and the content (not the dates) of every tracked file the
# build reads. A step whose stamp holds the same key is skipped; any other step runs again, and so does
# every step after it. A step that stopped part-way has no stamp and runs again from its start: the steps
# that change a routed database in place first restore it from the copy kept after the step before them.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

PASS=--release
if [ "${1:-}" = --record ]; then
    PASS=--record
elif [ $# -gt 0 ]; then
    echo "usage: scripts/signoff.sh [--record]"
    exit 2
fi

LOGS=build/logs/signoff
STAMPS=build/stamps
STATUS=$LOGS/status.txt
mkdir -p $LOGS $STAMPS
: > $STATUS

# KEYS
# The slice's build reads the common and slice RTL, the memory models, the shared flow scripts and its own
# flow files, constraints and the timing views' script; the cluster's build reads the common and spine RTL,
# the shared scripts and its
# own files, and follows the slice's views through the key of the step before it. The flat ECO's own
# scripts are read by its step alone, so they key that step (and, through it, the steps after it) only.
# Sign-off and the own checks read every tracked file but the documents and the run records.
content_key() {
    git ls-files -z -- "$@" | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}
TOOLS=$( (openroad -version; yosys -V; signoff --version) 2>&1 | sha256sum | cut -d' ' -f1)
SHARED="flow/Makefile flow/scripts flow/floorplan flow/checks"
SLICE_KEY=$(echo "$TOOLS $(content_key rtl/common rtl/slice models $SHARED flow/slice constraints/slice.sdc \
    designs/slice.json scripts/handoff/exact_liberty.tcl scripts/handoff/shift_case.tcl)" | sha256sum | cut -d' ' -f1)
FLAT_ECO_FILES="flow/cluster/flat_eco.sh flow/cluster/flat_eco.py flow/cluster/flat_eco.tcl scripts/checks/flat_timing.py"
CLUSTER_KEY=$(echo "$TOOLS $(content_key rtl/common rtl/spine $SHARED flow/cluster ':!flow/cluster/flat_eco.*' \
    constraints/cluster.sdc designs/cluster.json)" | sha256sum | cut -d' ' -f1)
FLAT_ECO_KEY=$(echo "$CLUSTER_KEY $(content_key $FLAT_ECO_FILES)" | sha256sum | cut -d' ' -f1)
CHECK_KEY=$(echo "$TOOLS $(content_key . ':!doc' ':!runs' ':!README.md' ':!scripts/signoff.sh')" \
    | sha256sum | cut -d' ' -f1)
SLICE_CHECK_KEY=$(echo "$TOOLS $(content_key . ':!doc' ':!runs' ':!README.md' ':!scripts/signoff.sh' ':!flow/cluster' \
    ':!constraints/cluster.sdc' ':!designs/cluster.json' ':!signoff/cluster.toml')" | sha256sum | cut -d' ' -f1)

stage_key() {
    # name, base key, previous step's name (or -), command
    local name=$1 base=$2 prev=$3
    shift 3
    local prev_key=none
    [ "$prev" != - ] && prev_key=$(cat $STAMPS/$prev.key 2>/dev/null || echo missing)
    echo "$name $base $prev_key $*" | sha256sum | cut -d' ' -f1
}

# STEP RUNNER
# step NAME BASE PREV KEEP -- COMMAND: KEEP is a database the step leaves (a copy is kept beside the stamp),
# or '-'. A step whose predecessor kept a copy of the same file starts from that copy.
step() {
    local name=$1 base=$2 prev=$3 keep=$4
    shift 5
    local key
    key=$(stage_key $name $base $prev "$@")
    if [ "$(cat $STAMPS/$name.key 2>/dev/null)" = "$key" ]; then
        echo "$(date -u +%H:%M:%S) $name: stamp matches, skipped"
        echo "$name PASS" >> $STATUS
        return 0
    fi
    rm -f $STAMPS/$name.key
    if [ "$prev" != - ] && [ -f $STAMPS/$prev.keep ]; then
        cp "$STAMPS/$prev.keep" "$(cat $STAMPS/$prev.keep_path)"
    fi
    echo "$(date -u +%H:%M:%S) $name"
    local start=$SECONDS
    if "$@" > $LOGS/$name.log 2>&1; then
        if [ "$keep" != - ]; then
            cp "$keep" $STAMPS/$name.keep
            echo "$keep" > $STAMPS/$name.keep_path
        fi
        echo "$key" > $STAMPS/$name.key
        echo "$name PASS" >> $STATUS
        echo "$(date -u +%H:%M:%S) $name done in $(( (SECONDS - start) / 60 )) min"
    else
        echo "$name FAIL" >> $STATUS
        echo "$(date -u +%H:%M:%S) $name FAILED, see $LOGS/$name.log"
        return 1
    fi
}

# BUILD
# Thread counts are fixed, so that a rerun repeats: 8 for the slice, 10 for the cluster, whose stages run
# beside the slice's sign-off (4 jobs).
SLICE="make -f flow/Makefile NUM_CORES=8"
CLUSTER="make -f flow/Makefile NUM_CORES=10 CLUSTER_VARIANT=final"
SLICE_RESULTS=build/flow/slice/results/asap7/slice/base
CLUSTER_RESULTS=build/flow/cluster/results/asap7/cluster/final

slice_flow() {
    local prev=- s
    for s in slice-synth slice-floorplan slice-place slice-cts slice-grt; do
        step $s $SLICE_KEY $prev - -- $SLICE $s || return 1
        prev=$s
    done
    # The routed database is kept after each step that changes it, so that the next starts from it.
    for s in slice-route slice-eco slice-skew-eco; do
        step $s $SLICE_KEY $prev $SLICE_RESULTS/5_2_route.odb -- $SLICE $s || return 1
        prev=$s
    done
    for s in slice-pins slice-final slice-gds slice-views; do
        step $s $SLICE_KEY $prev - -- $SLICE $s || return 1
        prev=$s
    done
}

cluster_flow() {
    local prev=slice-views s
    for s in cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt; do
        step $s $CLUSTER_KEY $prev - -- $CLUSTER $s || return 1
        prev=$s
    done
    for s in cluster-route cluster-eco cluster-skew-eco; do
        step $s $CLUSTER_KEY $prev $CLUSTER_RESULTS/5_2_route.odb -- $CLUSTER $s || return 1
        prev=$s
    done
    # Threshold swaps for hold at the slice edges and for slew, judged flat with the slice's netlist and SPEF.
    step cluster-flat-eco $FLAT_ECO_KEY $prev $CLUSTER_RESULTS/5_2_route.odb -- \
        env NUM_CORES=10 CLUSTER_VARIANT=final bash flow/cluster/flat_eco.sh || return 1
    prev=cluster-flat-eco
    for s in cluster-final cluster-gds; do
        step $s $CLUSTER_KEY $prev - -- $CLUSTER $s || return 1
        prev=$s
    done
}

# SIGN-OFF AND OWN CHECKS
# The slice's sign-off and checks run beside the cluster's build; the cluster's sign-off, the own checks, the
# chip-wire checks and the hand-off run side by side once the cluster is built. Thread counts: the cluster's
# build 10 beside 4 for the slice's sign-off; after it, 8 for the cluster's sign-off and 4 each for the DRC
# copy and the hand-off.
slice_checks() {
    step signoff-slice $SLICE_CHECK_KEY slice-views - -- signoff run signoff/slice.toml -j 4 $PASS
    step slice-check-final $SLICE_CHECK_KEY slice-views - -- make -f flow/Makefile slice-check-final
    step chip-wires-router-slice $SLICE_CHECK_KEY slice-views - -- make chip-wires-router-slice CHIP_WIRES_CORES=1
}

cluster_checks() {
    step scan-shift $CHECK_KEY signoff-cluster - -- make scan-shift
    step reset-x $CHECK_KEY signoff-cluster - -- make reset-x-final
    step flat-timing $CHECK_KEY signoff-cluster - -- make flat-timing
}

# The floorplan checks are named after their make targets: a step's name is its stamp's name, and the build
# steps slice-floorplan and cluster-floorplan have stamps of their own.
wire_checks() {
    step cluster-check $CHECK_KEY cluster-gds - -- make -f flow/Makefile cluster-check CLUSTER_VARIANT=final
    step reserved-spacing $CHECK_KEY cluster-gds - -- make reserved-spacing CHIP_WIRES_CORES=1
    step chip-wires-router-cluster $CHECK_KEY cluster-gds - -- make chip-wires-router-cluster CHIP_WIRES_CORES=1
    step chip-wires-drc $CHECK_KEY cluster-gds - -- make chip-wires-drc CHIP_WIRES_CORES=4
}

# HAND-OFF
# The views of both levels, and the check of their constraints, abstracts, timing views and test
# description against the final netlists and layouts.
handoff_steps() {
    step handoff $CHECK_KEY cluster-gds - -- make handoff
    step handoff-check $CHECK_KEY handoff - -- make handoff-check
}

slice_flow || { echo "slice build failed"; }
if grep -q "slice-views PASS" $STATUS; then
    cluster_flow &
    cluster_pid=$!
    slice_checks &
    slice_checks_pid=$!
    wait $cluster_pid $slice_checks_pid
fi

if grep -q "cluster-gds PASS" $STATUS; then
    wire_checks &
    wire_pid=$!
    handoff_steps &
    handoff_pid=$!
    step signoff-cluster $CHECK_KEY cluster-gds - -- signoff run signoff/cluster.toml -j 8 $PASS
    cluster_checks
    wait $wire_pid $handoff_pid
fi

# A step that was not reached is listed as NOTRUN, which the summary counts as a failure.
for name in signoff-slice slice-check-final chip-wires-router-slice signoff-cluster scan-shift reset-x flat-timing \
    cluster-check reserved-spacing chip-wires-router-cluster chip-wires-drc handoff handoff-check; do
    grep -q "^$name " $STATUS || echo "$name NOTRUN" >> $STATUS
done

python3 scripts/signoff_summary.py --status $STATUS build/signoff/slice/report.json build/signoff/cluster/report.json
