#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh  Shift simulation through every scan chain
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
results=$root/build/flow/results/asap7/sao_engine/base
work=$root/build/checks/scan
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
python=${PYTHON:-python3}
timeout_s=${SCAN_TIMEOUT:-3600}

verdict() {
    echo "$1"
    [[ $1 == PASS ]]
    exit $?
}

for tool in iverilog vvp yosys openroad "$python"; do
    command -v "$tool" >/dev/null || { echo "scan_shift: $tool not found" >&2; verdict FAIL; }
done
mkdir -p "$work"

# =============================================================================
# Cell models
# =============================================================================

# Standard cells are modelled from their Liberty functions. Yosys leaves the
# clock gate out, which comes from the project's own model with the macros.
models=$work/models
rm -rf "$models"
mkdir -p "$models"
read_libs=""
for flavour in LVT SLVT RVT SRAM; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
        if [[ -z $lib ]]; then
            echo "scan_shift: no $group $flavour Liberty file in $platform/lib/NLDM" >&2
            verdict FAIL
        fi
        plain=$models/$(basename "$lib" .gz)
        if [[ $lib == *.gz ]]; then zcat "$lib" >"$plain"; else cp "$lib" "$plain"; fi
        read_libs+="read_liberty -ignore_miss_func $plain; "
    done
done
if ! TMPDIR=/tmp yosys -q -p "$read_libs write_verilog -noattr $models/cells.v" >"$models/yosys.log" 2>&1; then
    cat "$models/yosys.log" >&2
    echo "scan_shift: yosys could not model the cells" >&2
    verdict FAIL
fi
rm -f "$models"/*.lib
sim_models=("$models/cells.v" "$root/sim/asap7_cells.v" "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v")

# Tap, fill and decap cells have no pins
physical_stubs() {
    local netlist=$1 stubs=$2
    grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" \
        | tr -d ' \t' | sort -u | sed 's/.*/module &();\nendmodule/' >"$stubs"
}

# =============================================================================
# One netlist through the shift
# =============================================================================

# The result file tells a broken chain (TRACE_FAIL) from a failed shift
# (SIM_FAIL), so that the self-test can expect each.
shift_netlist() {
    local name=$1 netlist=$2
    local folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "TRACE_FAIL" >"$folder/result"
    physical_stubs "$netlist" "$folder/physical.v"

    echo "scan_shift: $name from $netlist"
    if ! "$python" "$root/scripts/scan_bench.py" trace "$netlist" \
            --models "${sim_models[@]}" "$folder/physical.v" \
            --bench "$folder/sao_scan_tb.sv" --report "$folder/chains.txt"; then
        echo "scan_shift: $name: the chains could not be traced" >&2
        return 1
    fi

    echo "SIM_FAIL" >"$folder/result"
    if ! iverilog -g2012 -o "$folder/shift.vvp" -s sao_scan_tb "$folder/sao_scan_tb.sv" "$netlist" \
            "${sim_models[@]}" "$folder/physical.v" >"$folder/build.log" 2>&1; then
        grep -v 'timescale' "$folder/build.log" | head -n 20 >&2
        echo "scan_shift: $name: iverilog could not build the bench" >&2
        return 1
    fi
    local status=0
    local start=$SECONDS
    timeout "$timeout_s" vvp -n "$folder/shift.vvp" >"$folder/shift.log" 2>&1 || status=$?
    grep -E '^chain|^SCAN' "$folder/shift.log" | head -n 60
    echo "scan_shift: $name: simulated in $((SECONDS - start)) s"
    if [[ $status -eq 124 ]]; then
        echo "scan_shift: $name: timed out after $timeout_s s" >&2
        return 1
    fi
    if [[ $status -ne 0 ]]; then
        echo "scan_shift: $name: vvp exited with $status" >&2
        return 1
    fi
    if [[ $(grep -c '^SCAN PASS$' "$folder/shift.log") -ne 1 ]]; then
        return 1
    fi
    echo "PASS" >"$folder/result"
}

dev_netlist() {
    local name=$1 fault=${2:-}
    local synthesized=$results/1_2_yosys.v
    if [[ ! -s $synthesized ]]; then
        echo "scan_shift: $synthesized does not exist" >&2
        return 1
    fi
    "$python" "$root/scripts/scan_bench.py" stitch "$synthesized" "$work/$name.v" \
        --models "${sim_models[@]}" --per-chain 12 ${fault:+--fault $fault}
}

# =============================================================================
# Modes
# =============================================================================

case ${1:-} in
    --dev)
        dev_netlist dev || verdict FAIL
        shift_netlist dev "$work/dev.v" || verdict FAIL
        verdict PASS
        ;;
    --selftest)
        outcome=PASS
        dev_netlist dev || verdict FAIL
        shift_netlist dev "$work/dev.v" || outcome=FAIL
        echo "scan_shift: good short chains: $(cat "$work/dev/result"), expected PASS"

        # One stage with SE tied low captures D instead of SI
        dev_netlist dev_se se || verdict FAIL
        shift_netlist dev_se "$work/dev_se.v"
        echo "scan_shift: SE tied low: $(cat "$work/dev_se/result"), expected SIM_FAIL"
        [[ $(cat "$work/dev_se/result") == SIM_FAIL ]] || outcome=FAIL

        # One stage with SI tied low breaks the chain
        dev_netlist dev_si si || verdict FAIL
        shift_netlist dev_si "$work/dev_si.v"
        echo "scan_shift: SI tied low: $(cat "$work/dev_si/result"), expected TRACE_FAIL"
        [[ $(cat "$work/dev_si/result") == TRACE_FAIL ]] || outcome=FAIL
        verdict $outcome
        ;;
    -*)
        echo "scan_shift: unknown option '$1' (use FILE.odb, FILE.v, --dev or --selftest)" >&2
        verdict FAIL
        ;;
esac

input=${1:-}
if [[ -z $input ]]; then
    for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
        if [[ -s $results/$stage.odb ]]; then
            input=$results/$stage.odb
            break
        fi
    done
    if [[ -z $input ]]; then
        echo "scan_shift: no stitched database in $results (chains are stitched in global placement)" >&2
        verdict FAIL
    fi
fi
if [[ ! -s $input ]]; then
    echo "scan_shift: $input does not exist" >&2
    verdict FAIL
fi

stem=$(basename "$input")
stem=${stem%.*}
case $input in
    *.odb)
        netlist=$work/$stem.v
        echo "read_db {$input}
write_verilog {$netlist}" >"$work/$stem.write_verilog.tcl"
        if ! openroad -no_init -no_splash -threads 2 -exit "$work/$stem.write_verilog.tcl" \
                >"$work/$stem.write_verilog.log" 2>&1 || [[ ! -s $netlist ]]; then
            tail -n 20 "$work/$stem.write_verilog.log" >&2
            echo "scan_shift: openroad could not write the netlist of $input" >&2
            verdict FAIL
        fi
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        echo "scan_shift: expected a .odb or .v file, got $input" >&2
        verdict FAIL
        ;;
esac

if shift_netlist "$stem" "$netlist"; then verdict PASS; else verdict FAIL; fi
