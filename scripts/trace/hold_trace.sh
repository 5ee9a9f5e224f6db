#!/bin/bash
# The slice's hold-buffer trace: for each repair stage (placement, tree, global route) and for the tree's
# database with every hold buffer taken out ("tree-all"), the buffers the stage inserted, the pins they
# serve, the flow's slack before repair at each corner, the slack in each sign-off mode and corner, and where
# the clock paths part. Reads the slice's stage databases in build/flow/slice and writes build/trace/slice;
# prints the tables of hold_table.py. Usage: bash scripts/trace/hold_trace.sh [RESULTS_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
ROOT=$PWD
RESULTS=${1:-$ROOT/build/flow/slice/results/asap7/slice/base}
OUT=${2:-$ROOT/build/trace/slice}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
mkdir -p "$OUT"
export TMPDIR=/tmp TFE_ROOT=$ROOT FLOW_HOME PLATFORM_DIR=$FLOW_HOME/platforms/asap7

for db in 3_5_place_dp 3_6_place_repair_timing 4_1_cts 5_1_grt; do
    [ -f "$RESULTS/$db.odb" ] || { echo "hold trace: $RESULTS/$db.odb is missing"; exit 1; }
    openroad -python -no_splash -exit scripts/trace/hold_names.py "$RESULTS/$db.odb" "$OUT/$db.holds" >/dev/null 2>&1 \
        || { echo "hold trace: cannot list the hold buffers of $db"; exit 1; }
done

# stage, database after the stage, its constraints, the hold buffers before it, whether the tree is built
STAGES="place:3_6_place_repair_timing:3_place.sdc:3_5_place_dp:0
cts:4_1_cts:4_cts.sdc:3_6_place_repair_timing:1
grt:5_1_grt:5_1_grt.sdc:4_1_cts:1
tree-all:4_1_cts:4_cts.sdc:3_5_place_dp:1"

trace_stage() {
    IFS=: read -r stage db sdc before tree <<< "$1"
    if [ "$(wc -l < "$OUT/$db.holds")" -eq "$(wc -l < "$OUT/$before.holds")" ]; then
        echo "hold trace: $stage inserted no hold buffer, skipped" > "$OUT/$stage.skipped"
        return 0
    fi
    env TFE_TRACE_DB=$db.odb TFE_TRACE_SDC=$sdc TFE_TRACE_BEFORE=$OUT/$before.holds TFE_TRACE_OUT=$OUT/$stage.tsv \
        TFE_TRACE_PRE_DB=$OUT/${stage}_pre.odb \
        make -C "$FLOW_HOME" DESIGN_CONFIG=$ROOT/flow/slice/config.mk NUM_CORES=2 DONT_USE_CELLS="$DONT_USE" \
        RESULTS_DIR="$RESULTS" LOG_DIR="$OUT" run RUN_SCRIPT=$ROOT/scripts/trace/hold_trace.tcl \
        RUN_LOG_NAME_STEM=$stage > "$OUT/$stage.log" 2>&1 || { echo "hold trace: $stage failed, see $OUT/$stage.log"; return 1; }
    local pids=()
    for mode in func bist shift; do
        for corner in slow fast; do
            env TFE_CORNER=$corner TFE_SDC_MODE=$mode TFE_TRACE_TREE=$tree TFE_TRACE_PRE_DB=$OUT/${stage}_pre.odb \
                TFE_TRACE_OUT=$OUT/$stage.tsv TFE_TRACE_MODE_OUT=$OUT/$stage.$mode.$corner.tsv \
                openroad -no_init -no_splash -threads 1 -exit scripts/trace/hold_modes.tcl \
                > "$OUT/$stage.$mode.$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "hold trace: a mode session of $stage failed, see $OUT/$stage.*.log"; return 1; }
    done
}

# One stage at a time, its six mode sessions side by side
while read -r line; do
    trace_stage "$line" || exit 1
done <<< "$STAGES"
stages=()
for stage in place cts grt tree-all; do
    [ -f "$OUT/$stage.skipped" ] && cat "$OUT/$stage.skipped" || stages+=($stage)
done
python3 scripts/trace/hold_table.py "$OUT" "${stages[@]}"
