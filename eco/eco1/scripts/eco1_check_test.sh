#!/usr/bin/env bash
# =============================================================================
# eco1_check_test.sh  ECO 1 edit check against broken copies
# =============================================================================
#
# scripts/eco1_check_test.sh [VAR=value ...]
# Needs the edit of flow/eco1_edit.tcl. The edit itself must pass, and each
# case breaks one target in a copy and expects exactly that item to fail.
# Arguments go to flow/run.sh (FLOW_VARIANT=eco1 for a lab variant).

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
run=$root/flow/run.sh
work=${SAO_WORK:-$root/build/flow}
variant=base
for argument in "$@"; do
    [[ $argument == FLOW_VARIANT=* ]] && variant=${argument#FLOW_VARIANT=}
done
results=$work/results/asap7/sao_engine/$variant
out=$work/bad_input/eco1
mkdir -p "$out"
passed=0
failed=0

verdict() {
    awk -v item="$2" '$1 == item { print $2 }' "$1" 2>/dev/null
}

# ----------------------------------------------------------------------------- the edit
report=$out/clean.txt
ECO1_CHECK_REPORT=$report "$run" script "$root/scripts/eco1_check.tcl" "$@" >"$out/clean.log" 2>&1
if [[ $(tail -n 1 "$report" 2>/dev/null) == PASS ]]; then
    echo "ok    edit: PASS"
    passed=$((passed + 1))
else
    echo "MISS  edit did not pass, see $report"
    failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------- broken copies
while read -r name item; do
    bad=$out/$name.odb
    report=$out/$name.txt
    rm -f "$bad" "$report"
    ECO1_CHECK_DB=$results/5_eco1_edit.odb BAD_CASE=$name BAD_ODB=$bad \
        "$run" script "$root/scripts/eco1_bad_edit.tcl" "$@" >"$out/$name.log" 2>&1
    if [[ ! -s $bad ]]; then
        echo "MISS  $name: the broken copy was not written"
        failed=$((failed + 1))
        continue
    fi
    ECO1_CHECK_DB=$bad ECO1_CHECK_REPORT=$report "$run" script "$root/scripts/eco1_check.tcl" "$@" \
        >>"$out/$name.log" 2>&1
    got=$(verdict "$report" "$item")
    if [[ $got == FAIL ]]; then
        echo "ok    $name: $item FAIL"
        passed=$((passed + 1))
    else
        echo "MISS  $name: $item is '${got:-missing}', expected FAIL"
        failed=$((failed + 1))
    fi
    rm -f "$bad"
done <<CASES
released_moved placement
flop_renamed   registers
chain_broken   chains
clock_tapped   registers
dead_gate      swept
wire_lost      nets
held_over      held_wires
CASES

echo "eco1_check_test: $passed passed, $failed missed"
((failed == 0))
