#!/usr/bin/env bash
# =============================================================================
# fourstate.sh  Four-state RTL simulation of the engine's outputs
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=$root/build/checks/fourstate
mode=${1:-rtl}
timeout_s=600

verdict() {
    echo "$1"
    [[ $1 == PASS ]]
    exit $?
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "fourstate: $tool not found" >&2; verdict FAIL; }
done

mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
if [[ ${#files[@]} -eq 0 ]]; then
    echo "fourstate: design.json lists no RTL files" >&2
    verdict FAIL
fi

# =============================================================================
# Sources
# =============================================================================

case $mode in
    rtl|--rtl)
        name=rtl
        sources=("${files[@]/#/$root/}")
        ;;
    --selftest)
        # The links' valid flops keep their value in reset instead of
        # clearing, so ec_valid is unknown after reset and the bench must fail.
        name=selftest
        rm -rf "$work/selftest_rtl"
        mkdir -p "$work/selftest_rtl"
        sources=()
        for file in "${files[@]}"; do
            cp "$root/$file" "$work/selftest_rtl/"
            sources+=("$work/selftest_rtl/$(basename "$file")")
        done
        target=$work/selftest_rtl/sao_output.sv
        sed -i "s/head_valid <= 1'b0;/head_valid  <= head_valid;/" "$target"
        if cmp -s "$target" "$root/rtl/sao_output.sv"; then
            echo "fourstate: the unreset copy could not be made, sao_output.sv has no 'head_valid <= 1'b0;'" >&2
            verdict FAIL
        fi
        ;;
    *)
        echo "fourstate: unknown option '$mode' (use no option, or --selftest)" >&2
        verdict FAIL
        ;;
esac

# =============================================================================
# Build and run
# =============================================================================

mkdir -p "$work"
image=$work/$name.vvp

if ! iverilog -g2012 -o "$image" -s sao_fourstate_tb \
        "$root/tb/sao_fourstate_tb.sv" "${sources[@]}" \
        "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_128x64.v" "$root/sim/asap7_cells.v" \
        >"$work/$name.build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$work/$name.build.log" | head -n 40 >&2
    echo "fourstate: iverilog could not build the bench, see $work/$name.build.log" >&2
    verdict FAIL
fi

# Icarus only warns about constructs it takes in part. Anything but the
# known sensitivity and system-task notes is shown, with file and line.
grep -v -e 'sorry: constant selects in always_\* processes' \
        -e 'System task (\$error) cannot be synthesized' \
        "$work/$name.build.log" >&2 || true

# Each run is judged by its own log
run() {
    local log=$1
    shift
    timeout "$timeout_s" vvp -n "$image" "$@" >"$log" 2>&1
    local status=$?
    grep -E 'ERROR|FOURSTATE|done|taken' "$log" | head -n 30
    if [[ $status -eq 124 ]]; then
        echo "fourstate: $(basename "$log" .log) timed out after $timeout_s s" >&2
        return 1
    elif [[ $status -ne 0 ]]; then
        echo "fourstate: $(basename "$log" .log) exited with $status" >&2
        return 1
    fi
    [[ $(grep -c '^FOURSTATE PASS$' "$log") -eq 1 && $(grep -c 'ERROR' "$log") -eq 0 ]]
}

outcome=PASS
run "$work/$name.log" || outcome=FAIL

# Idle data inputs unknown as well, for the design as it stands only
if [[ $name == rtl ]]; then
    run "$work/$name.xdata.log" +xdata || outcome=FAIL
fi

# =============================================================================
# Verdict
# =============================================================================

if [[ $name == selftest ]]; then
    if [[ $outcome == FAIL ]] && grep -q 'ec_valid is x' "$work/$name.log"; then
        echo "fourstate: ec_valid left unreset was caught"
        verdict PASS
    fi
    echo "fourstate: ec_valid left unreset was not caught" >&2
    verdict FAIL
fi
verdict $outcome
