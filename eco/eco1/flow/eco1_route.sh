#!/usr/bin/env bash
# =============================================================================
# eco1_route.sh  ECO 1 route of the touched nets
# =============================================================================
#
# flow/eco1_route.sh [VAR=value ...]
#   ECO1_EDIT_DB    edited database          (5_eco1_edit.odb)
#   ECO1_NETS       touched-net list         (5_eco1_nets.txt)
#   ECO1_SDC        constraints of the edit  (5_eco1_edit.sdc)
#   ECO1_ROUTED_DB  routed database          (5_eco1_routed.odb)
# Names are taken in the variant's results folder unless absolute. The
# report is reports/.../5_eco1_route.txt, whose last line is PASS or FAIL.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${SAO_WORK:-$root/build/flow}
variant=base
routed=5_eco1_routed.odb
settings=(ECO1_EDIT_DB=5_eco1_edit.odb ECO1_NETS=5_eco1_nets.txt ECO1_SDC=5_eco1_edit.sdc
          ECO1_ROUTED_DB=$routed)
for argument in "$@"; do
    [[ $argument == FLOW_VARIANT=* ]] && variant=${argument#FLOW_VARIANT=}
    [[ $argument == ECO1_ROUTED_DB=* ]] && routed=${argument#ECO1_ROUTED_DB=}
    settings+=("$argument")
done
results=$work/results/asap7/sao_engine/$variant
report=$work/reports/asap7/sao_engine/$variant/5_eco1_route.txt
[[ $routed == /* ]] || routed=$results/$routed
rm -f "$report" "$routed" "${routed%.odb}.sdc"

# The route runs from DEF in a session of its own, between two sessions on
# the edited database. Each session ends the report with its own closing
# line, so a session that stops leaves the report without it.
declare -A closing=([eco1_route_export]='export minutes'
                    [eco1_route]='route minutes'
                    [eco1_route_splice]=PASS)
for step in eco1_route_export eco1_route eco1_route_splice; do
    "$root/flow/run.sh" script "$root/flow/$step.tcl" "${settings[@]}" || true
    last=$(tail -n 1 "$report" 2>/dev/null || true)
    if [[ $last != "${closing[$step]}"* ]]; then
        [[ $last == FAIL ]] || echo FAIL >>"$report"
        echo "eco1_route.sh: $step did not complete, see $report and $step.log" >&2
        exit 1
    fi
done
