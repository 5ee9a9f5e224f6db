#!/bin/bash
# Flat ECO stage on the routed cluster (flat_eco.py): threshold swaps for hold at the slice edges and for
# slew, applied to the routed database without a wire changed, then fill and the routed result again.
# The database before the stage is kept beside it.
set -euo pipefail
cd "$(dirname "$0")/../.."
MK="make -s -f flow/Makefile NUM_CORES=${NUM_CORES:-10} CLUSTER_VARIANT=${CLUSTER_VARIANT:-final}"
value() { $MK --eval='print-%: ; @echo $($*)' print-$1; }
RESULTS=$(value CLUSTER_RESULTS)
VIEWS=$(value CLUSTER_SLICE_VIEWS)

cp $RESULTS/5_2_route.odb $RESULTS/5_2_route_before_flat_eco.odb
python3 flow/cluster/flat_eco.py --results $RESULTS --slice-views $VIEWS --work $RESULTS/flat_eco
openroad -python -no_splash -exit flow/scripts/route_eco_swap.py --odb $RESULTS/5_2_route_before_flat_eco.odb \
    --swaps $RESULTS/5_6_flat_eco_swaps.txt --out $RESULTS/5_2_route.odb
# Fill and the routed result, with the flow's own command line (its quoting kept), as cluster-eco ends.
$MK --eval='flat-eco-fill: ; $(CLUSTER) do-5_3_fillcell do-5_route do-5_route.sdc' flat-eco-fill
