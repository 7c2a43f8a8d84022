#!/usr/bin/env bash
# =============================================================================
# test_eco_hold_gate.sh  ECO hold gate on kept readings
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cases=$root/tests/eco_hold
gate=$root/flow/eco_hold_gate.py
python=${PYTHON:-python3}
out=${1:-$root/build/checks/eco_hold_gate}
rm -rf "$out"
mkdir -p "$out/readings"
cp "$cases"/*.tsv "$out/readings/"
passed=0
missed=0

# A reading that stopped before its end line
for file in "$out"/readings/good_before_*.tsv; do
    cp "$file" "${file/good_before/cut_before}"
done
sed -i '/^end\t/d' "$out/readings/cut_before_fast_flow.tsv"

# Runs the gate on one case and expects its status and a line of its
# report. Arguments: case name, expected status, expected text, phase,
# readings, and cells files.
expect() {
    local name=$1 status=$2 text=$3 phase=$4 cells=()
    shift 4
    local readings=()
    while (($#)) && [[ $1 != --cells ]]; do
        readings+=("$1")
        shift
    done
    (($#)) && shift && cells=("$@")
    local folder=$out/$name
    mkdir -p "$folder"
    "$python" "$gate" "$phase" --folder "$out/readings" --readings "${readings[@]}" --cells "${cells[@]}" \
        --plan "$folder/plan.txt" --report "$folder/report.txt" --table "$folder/table.tsv" \
        --failed "$folder/failed.txt" >"$folder/gate.log" 2>&1
    local got=$?
    if ((got == status)) && grep -qF -- "$text" "$folder/report.txt"; then
        echo "ok    $name: status $got, '$text'"
        passed=$((passed + 1))
    else
        echo "MISS  $name: status $got (expected $status), '$text' not found in $folder/report.txt"
        missed=$((missed + 1))
    fi
}

# Expects a line in a file the gate wrote
expect_line() {
    local name=$1 file=$2 text=$3
    if grep -qF -- "$text" "$out/$file" 2>/dev/null; then
        echo "ok    $name: '$text' in $file"
        passed=$((passed + 1))
    else
        echo "MISS  $name: '$text' not in $out/$file"
        missed=$((missed + 1))
    fi
}

# ----------------------------------------------------------------------------- good case
expect good_plan 0 "HB4xp67_ASAP7_75t_L up to the hold margin" plan good_before
expect_line good_plan good_plan/plan.txt $'cell\tu_search.g_eval\\[6\\].u_evaluator.step_operand\\[1\\]$_DFF_P_/D\t4.87\t>250\tmargin'
expect_line good_ports good_plan/report.txt "port:smp_data[149]  u_input.port_data[149]\$_DFF_P_/D  10.07"
expect good_check 0 "hold gate PASS" check good_before good_after --cells "$cases/good_cells_1.txt"
expect_line good_table good_check/table.tsv $'4.87\t>250\tround 1: 1 x HB4xp67_ASAP7_75t_L (hold 11.02 ps estimated)\t11.20'

# ----------------------------------------------------------------------------- bad cases
expect left_check 1 "ECO hold gate FAIL: 1 endpoint under the 5 ps hold target at FF in reading left_after" \
    check good_before left_after --cells "$cases/good_cells_1.txt"
expect_line left_failed left_check/failed.txt "step_operand[1]\$_DFF_P_/D  hold 4.60 ps  setup >250 ps  can take a delay cell"

expect room_plan 0 "refused, setup at SS 104.50 ps, under 110 ps" plan room_before
expect_line room_port room_plan/report.txt "port:hreadyout  hold 2.40 ps  setup >250 ps  refused, a port, no register pin to delay"
expect room_check 1 "ECO hold gate FAIL: 2 endpoints under the 5 ps hold target at FF in reading room_before" \
    check room_before room_before
expect_line room_failed room_check/failed.txt "hold 3.10 ps  setup 104.50 ps  refused, setup at SS 104.50 ps, under 110 ps"

expect cut_plan 2 "cut_before_fast_flow.tsv is incomplete" plan cut_before
expect_line cut_failed cut_plan/failed.txt "ECO hold gate could not read its inputs"
expect missing_check 2 "missing_after_fast_func.tsv is missing" check good_before missing_after

echo "eco hold gate: $passed passed, $missed missed"
((missed == 0)) && echo PASS || echo FAIL
((missed == 0))
