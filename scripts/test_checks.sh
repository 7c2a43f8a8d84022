#!/usr/bin/env bash
# =============================================================================
# test_checks.sh  Own floorplan checks against broken databases
# =============================================================================
#
# Needs the floorplan and global placement of a flow run. Each case breaks
# one target in a copy and expects exactly that item to fail; the untouched
# databases must pass.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
run=$root/flow/run.sh
work=${SAO_WORK:-$root/build/flow}
results=$work/results/asap7/sao_engine/base
out=$work/bad_input
mkdir -p "$out"

floorplan=$results/2_floorplan.odb
placed=$results/3_3_place_gp.odb
passed=0
failed=0

verdict() {
    local report=$1 item=$2
    awk -v item="$item" '$1 == item { print $2 }' "$report" 2>/dev/null
}

expect() {
    local name=$1 report=$2 item=$3 want=$4
    local got
    got=$(verdict "$report" "$item")
    if [[ $got == "$want" ]]; then
        echo "ok    $name: $item $got"
        passed=$((passed + 1))
    else
        echo "MISS  $name: $item is '${got:-missing}', expected $want"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------- clean databases
for base in "$floorplan" "$placed"; do
    report=$out/clean_$(basename "$base" .odb).txt
    CHECK_ODB=$base CHECK_REPORT=$report "$run" script "$root/scripts/check_floorplan.tcl" >/dev/null 2>&1
    if [[ $(tail -n 1 "$report" 2>/dev/null) == PASS ]]; then
        echo "ok    clean $(basename "$base"): PASS"
        passed=$((passed + 1))
    else
        echo "MISS  clean $(basename "$base") did not pass"
        failed=$((failed + 1))
    fi
done

# ----------------------------------------------------------------------------- broken databases
while read -r name base script item; do
    bad=$out/$name.odb
    report=$out/$name.txt
    rm -f "$bad" "$report"
    CHECK_ODB=$base BAD_CASE=$name BAD_ODB=$bad "$run" script "$root/scripts/bad_input.tcl" >/dev/null 2>&1
    if [[ ! -s $bad ]]; then
        echo "MISS  $name: the broken database was not written"
        failed=$((failed + 1))
        continue
    fi
    CHECK_ODB=$bad CHECK_REPORT=$report "$run" script "$root/scripts/$script" >/dev/null 2>&1
    expect "$name" "$report" "$item" FAIL
done <<EOF
macro_flipped    $placed    check_floorplan.tcl macro_row
macro_swapped    $placed    check_floorplan.tcl macro_row
macro_overlap    $placed    check_placed.tcl    macros
pin_moved        $placed    check_floorplan.tcl pin_sides
blockage_removed $placed    check_floorplan.tcl reserved_m7
shape_on_track   $placed    check_floorplan.tcl reserved_m7
signal_on_m8     $placed    check_floorplan.tcl routing_layers
row_in_halo      $placed    check_floorplan.tcl keepouts
unscanned_flop   $placed    check_floorplan.tcl scan_flops
slvt_heavy       $placed    check_floorplan.tcl slvt_share
chain_broken     $placed    check_floorplan.tcl scan_chains
supply_open      $placed    check_placed.tcl    supplies
cells_added      $floorplan check_floorplan.tcl utilization
die_stretched    $floorplan check_floorplan.tcl outline
EOF

# ----------------------------------------------------------------------------- broken constraints
sdc=$root/constraints/sao_engine.sdc
{ cat "$sdc"; echo 'set_false_path -from [get_ports smp_strobe]'; } >"$out/unmatched.sdc"
grep -v 'set_output_delay.*sf_outputs' "$sdc" >"$out/unconstrained.sdc"
for name in unmatched unconstrained; do
    report=$out/sdc_$name.txt
    CHECK_ODB=$placed CHECK_REPORT=$report "$run" script "$root/scripts/check_placed.tcl" \
        SAO_SDC_FILE="$out/$name.sdc" >/dev/null 2>&1
    case $name in
        unmatched)     expect "sdc_$name" "$report" sdc_names FAIL ;;
        unconstrained) expect "sdc_$name" "$report" check_setup FAIL ;;
    esac
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
