#!/bin/bash
# Rebuilds both levels from synthesis to GDS, signs both off and runs the own checks on the final databases.
set -u
cd "$(dirname "$0")/.."

SLICE_STAGES="slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-skew-eco
	slice-pins slice-final slice-gds slice-views"
CLUSTER_STAGES="cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco
	cluster-skew-eco cluster-final cluster-gds"
LOGS=build/logs/signoff
STATUS=$LOGS/status.txt
mkdir -p $LOGS
: > $STATUS

# Each step is logged on its own; a step that fails is recorded and the rest still run where they can.
step() {
    local name=$1
    shift
    echo "$(date -u +%H:%M:%S) $name"
    if "$@" > $LOGS/$name.log 2>&1; then
        echo "$name PASS" >> $STATUS
    else
        echo "$name FAIL" >> $STATUS
        return 1
    fi
}

# BUILD
# Thread counts are fixed, so that a rerun repeats.
step slice-flow make -f flow/Makefile NUM_CORES=8 $SLICE_STAGES || exit 1
step cluster-flow make -f flow/Makefile NUM_CORES=8 CLUSTER_VARIANT=final $CLUSTER_STAGES || exit 1

# SIGN-OFF
step signoff-slice signoff run signoff/slice.toml -j 6 --record
step signoff-cluster signoff run signoff/cluster.toml -j 12 --record

# OWN CHECKS
step scan-shift make scan-shift
step reset-x make reset-x-final
step flat-timing make flat-timing
step slice-floorplan make -f flow/Makefile slice-check-final
step cluster-floorplan make -f flow/Makefile cluster-check CLUSTER_VARIANT=final

python3 scripts/signoff_summary.py --status $STATUS build/signoff/slice/report.json build/signoff/cluster/report.json
