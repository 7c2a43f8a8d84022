#!/usr/bin/env bash
# =============================================================================
# test_check_spares.sh  Spare cell check against damaged databases
# =============================================================================
#
# Each case damages one thing in a copy of a good database and expects the
# named item of check_spares.tcl to fail; the good database must pass.
# SPARES_ODB, SPARES_SPEF and SPARES_LIST name the good database, its
# parasitics (empty: estimated from placement) and the list of groups.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
run=$root/flow/run.sh
work=${SAO_WORK:-$root/build/flow}
results=$work/results/asap7/sao_engine/base
good=${SPARES_ODB:-$results/6_final.odb}
spef=${SPARES_SPEF-$results/6_final.spef}
list=${SPARES_LIST:-$work/reports/asap7/sao_engine/base/spares.txt}
out=${SPARES_TEST_DIR:-$root/build/checks/spares/bad_input}
jobs=${SPARES_JOBS:-3}
export NUM_CORES=${NUM_CORES:-4}
mkdir -p "$out"

for file in "$good" "$list" ${spef:+"$spef"}; do
    if [[ ! -s $file ]]; then
        echo "MISS  $file is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# ----------------------------------------------------------------------------- cases
# name, item that must fail, damage
cases=(
    cell_deleted       group_mix         "a spare NAND3 deleted"
    group_moved        group_place       "a group moved up by one row"
    input_open         tied_inputs       "a NOR2 input disconnected"
    input_on_other_tie tied_inputs       "a NAND2 input moved to the next group's TIELO net"
    input_on_register  tied_inputs       "an AOI22 input moved to a register's D net"
    output_loaded      open_outputs      "a NAND2 output joined to a register's D net"
    dont_touch_cleared dont_touch        "dont_touch cleared on an OAI22"
    group_removed      register_distance "the group whose loss leaves a register farthest away removed"
    flop_unchained     flop_chain        "the gated spare flop taken out of its chain"
    scan_enable_moved  flop_scan_enable  "a spare flop's SE moved to test_mode"
    flop_ungated       flop_clock        "the gated spare flop moved to the ungated leaf"
    flop_on_fab_clk    flop_clock        "a clk spare flop moved to a fab_clk leaf"
    flop_clock_delayed flop_arrival      "three delay cells in front of the gated spare flop's clock pin"
    list_garbled       reference         "an unparsed line in the list of groups"
    list_short         group_mix         "the list without its second group, whose cells are then strays"
)

check() {
    local odb=$1 groups=$2 report=$3 name=$4
    env CHECK_ODB="$odb" CHECK_SPARES="$groups" CHECK_REPORT="$report" ${spef:+CHECK_SPEF="$spef"} \
        "$run" script "$root/scripts/check_spares.tcl" RUN_LOG_NAME_STEM="check_spares_$name" \
        >"${report%.txt}.log" 2>&1
}

run_case() {
    local name=$1 bad=$out/$1.odb groups=$list
    rm -f "$bad" "$out/$name.txt"
    if [[ $name == list_* ]]; then
        groups=$out/$name.spares.txt
        case $name in
            list_garbled) { cat "$list"; echo "spare_99  grid  12.5"; } >"$groups" ;;
            list_short)   awk 'NR != 3' "$list" >"$groups" ;;
        esac
        bad=$good
    else
        CHECK_ODB=$good BAD_CASE=$name BAD_ODB=$bad "$run" script "$root/scripts/bad_spares.tcl" \
            RUN_LOG_NAME_STEM="bad_spares_$name" >"$out/$name.damage.log" 2>&1
        [[ -s $bad ]] || return
    fi
    check "$bad" "$groups" "$out/$name.txt" "$name"
    [[ $bad == "$good" ]] || rm -f "$bad"
}

# ----------------------------------------------------------------------------- runs
check "$good" "$list" "$out/good.txt" good &
for ((index = 0; index < ${#cases[@]}; index += 3)); do
    while (($(jobs -rp | wc -l) >= jobs)); do wait -n; done
    run_case "${cases[index]}" &
done
wait

# ----------------------------------------------------------------------------- verdicts
passed=0
failed=0
verdict() { awk -v item="$2" '$1 == item { print $2 }' "$1" 2>/dev/null; }
failures() { awk '$2 == "FAIL" && NF >= 2 && $1 ~ /^[a-z_]+$/ { print $1 }' "$1" 2>/dev/null | sort -u | tr '\n' ' '; }

if [[ $(tail -n 1 "$out/good.txt" 2>/dev/null) == PASS ]]; then
    echo "ok    good database: PASS"
    passed=$((passed + 1))
else
    echo "MISS  good database did not pass: $(failures "$out/good.txt")"
    failed=$((failed + 1))
fi

for ((index = 0; index < ${#cases[@]}; index += 3)); do
    name=${cases[index]}
    item=${cases[index + 1]}
    what=${cases[index + 2]}
    report=$out/$name.txt
    if [[ ! -s $report ]]; then
        echo "MISS  $name ($what): no report, see $out/$name.damage.log"
        failed=$((failed + 1))
        continue
    fi
    got=$(verdict "$report" "$item")
    last=$(tail -n 1 "$report")
    if [[ $item == flop_arrival ]]; then
        # The arrival item can fail on the good database for other flops,
        # so the damaged flop's own row must pass there and fail here
        group=$(sed -n 's/^bad_spares: [a-z_]* on \(spare_[0-9]*\)$/\1/p' "$out/$name.damage.log")
        before=$(awk -F'\t' -v group="$group" '$1 == group && $2 == "flop_gated" { print $15 }' "$out/good.tsv")
        after=$(awk -F'\t' -v group="$group" '$1 == group && $2 == "flop_gated" { print $15 }' "$out/$name.tsv")
        if [[ $before == PASS && $after == FAIL && $got == FAIL && $last == FAIL ]]; then
            echo "ok    $name ($what): $item FAIL on ${group}_flop_gated, which passes on the good database"
            passed=$((passed + 1))
        else
            echo "MISS  $name ($what): ${group:-?}_flop_gated is '${before:-missing}' on the good database and '${after:-missing}' here"
            failed=$((failed + 1))
        fi
    elif [[ $(verdict "$out/good.txt" "$item") != PASS ]]; then
        echo "MISS  $name ($what): $item does not pass on the good database, so its failure shows nothing"
        failed=$((failed + 1))
    elif [[ $got == FAIL && $last == FAIL ]]; then
        echo "ok    $name ($what): $item FAIL; failing items: $(failures "$report")"
        passed=$((passed + 1))
    else
        echo "MISS  $name ($what): $item is '${got:-missing}', verdict '$last'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
