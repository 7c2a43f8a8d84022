#!/usr/bin/env bash
# =============================================================================
# eco1.sh  ECO 1 on the final database of release 1.0.1
# =============================================================================
#
# flow/eco1.sh [VAR=value ...]
# Reads the released final database of build/flow and the resynthesized
# patched netlist of the copy's build, and writes the copy's final database
# and GDS. The stage is skipped when its inputs' content is unchanged.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
copy=$root/build/eco1
base=$root/build/flow/results/asap7/sao_engine/base
export SAO_WORK=$copy/build/flow
results=$SAO_WORK/results/asap7/sao_engine/base
reports=$SAO_WORK/reports/asap7/sao_engine/base
failed=$reports/eco1_failed.txt
report=$reports/eco1.txt

# The edit is measured at 4 threads and the route at 8, which keeps the
# route under 40 GB; runs repeat exactly only at a fixed count.
edit_threads=${ECO1_EDIT_THREADS:-4}
route_threads=${ECO1_ROUTE_THREADS:-8}
finish_threads=${ECO1_FINISH_THREADS:-${NUM_CORES:-8}}

# ----------------------------------------------------------------------------- up to date
inputs=$(cat "$base/6_final.odb" "$base/6_final.sdc" "$base/6_final.spef" "$results/1_2_yosys.v" \
    "$root"/flow/eco1_* "$root"/scripts/eco1_* "$root/flow/clock_wires.tcl" | sha256sum | cut -c1-16)
inputs="$inputs $edit_threads $route_threads $finish_threads"
if [[ -s $results/6_final.gds && ! -e $failed && "$(cat "$results/eco1_inputs.sha256" 2>/dev/null)" == "$inputs" ]]; then
    echo "eco1: the ECO 1 database is up to date"
    exit 0
fi
rm -f "$results"/5_eco1_* "$results"/5_route.* "$results"/6_* "$results/eco1_inputs.sha256" "$failed" "$report"
mkdir -p "$reports"
start=$(date +%s)

fail() {
    echo "$1" >"$failed"
    echo "eco1: FAILED, $1" >&2
    exit 1
}

# ----------------------------------------------------------------------------- edit
"$root/flow/run.sh" script "$root/flow/eco1_edit.tcl" NUM_CORES="$edit_threads" \
    ECO1_START_ODB="$base/6_final.odb" ECO1_START_SDC="$base/6_final.sdc" ECO1_START_SPEF="$base/6_final.spef" || true
[[ -s $results/5_eco1_edit.odb && $(tail -n 1 "$reports/eco1_edit.txt" 2>/dev/null) == PASS ]] \
    || fail "the edit did not pass, see $reports/eco1_edit.txt"

"$root/flow/run.sh" script "$root/scripts/eco1_check.tcl" NUM_CORES="$edit_threads" \
    ECO1_START_ODB="$base/6_final.odb" || true
[[ $(tail -n 1 "$reports/eco1_check.txt" 2>/dev/null) == PASS ]] \
    || fail "the edit check did not pass, see $reports/eco1_check.txt"

# ----------------------------------------------------------------------------- route
"$root/flow/eco1_route.sh" NUM_CORES="$route_threads" || fail "the route did not pass, see $reports/5_eco1_route.txt"

# ----------------------------------------------------------------------------- finish
cp "$results/5_eco1_routed.odb" "$results/5_route.odb"
cp "$results/5_eco1_routed.sdc" "$results/5_route.sdc"
"$root/flow/run.sh" do-finish NUM_CORES="$finish_threads" || fail "the final report stage failed"
"$root/flow/run.sh" do-gds NUM_CORES="$finish_threads" || fail "the GDS merge failed"
[[ -s $results/6_final.odb && -s $results/6_final.gds ]] || fail "no final database or GDS"

# ----------------------------------------------------------------------------- report
{
    echo "ECO 1 on $base/6_final.odb, $(( ($(date +%s) - start) / 60 )) minutes"
    echo
    echo "== edit (threads $edit_threads)"
    cat "$reports/eco1_edit.txt"
    echo
    echo "== edit check"
    cat "$reports/eco1_check.txt"
    echo
    echo "== route (threads $route_threads)"
    cat "$reports/5_eco1_route.txt"
} >"$report"
echo "$inputs" >"$results/eco1_inputs.sha256"
echo "eco1: $report"
