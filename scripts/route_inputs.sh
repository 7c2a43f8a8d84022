#!/usr/bin/env bash
# =============================================================================
# route_inputs.sh  Checksums of the route's inputs and the host
# =============================================================================
#
# scripts/route_inputs.sh RESULTS_DIR [LOG_DIR]
# Two builds whose detailed routes differ are compared by these lines.

set -euo pipefail
results=${1:?results folder}
logs=${2:-${results/\/results\//\/logs\/}}

echo "host $(hostname) cpus $(nproc) model $(lscpu | sed -n 's/^Model name: *//p' | head -n 1)"
echo "openroad $(openroad -version 2>/dev/null | head -n 1)"
threads=$(sed -n 's/.*ORD-0030\] Using \([0-9]*\) thread.*/\1/p' "$logs/5_2_route.log" 2>/dev/null | head -n 1 || true)
echo "detailed route threads ${threads:-not found}"
for file in 3_place.odb 4_cts.odb 5_1_grt.odb route.guide 5_2_route.odb 5_3_fillcell.odb \
            5_4_eco_edit.odb 5_4_eco_routed.odb 6_final.odb; do
    if [[ -e $results/$file ]]; then
        echo "$(sha256sum "$results/$file" | cut -c1-16)  $file"
    else
        echo "missing           $file"
    fi
done
first=$(grep -m 1 'Number of violations' "$logs/5_2_route.log" 2>/dev/null | awk '{print $NF}' || true)
echo "markers after the first router iteration ${first:-not found}"
