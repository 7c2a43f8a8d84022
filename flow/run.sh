#!/usr/bin/env bash
# =============================================================================
# run.sh  Runs a stage of the sao_engine flow
# =============================================================================
#
# flow/run.sh synth|floorplan|place|cts|route|final|ci [VAR=value ...]
# flow/run.sh do-floorplan|do-place|do-cts|do-route|do-finish [VAR=value ...]
# flow/run.sh eco [VAR=value ...]           repair on the routed database
# flow/run.sh script FILE [VAR=value ...]   openroad script in the flow's environment
# flow/run.sh check FILE [VAR=value ...]    same, fails unless its report ends in PASS

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${SAO_WORK:-$root/build/flow}
reports=$work/reports/asap7/sao_engine/base
stage=${1:?stage}
shift

# The platform sets DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin. SLVT is kept out of synthesis and
# left to timing repair.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
synth_dont_use="$dont_use *_ASAP7_75t_SL"

# The platform also sets MAKE_TRACKS after the design's configuration is
# read, so the tracks with the M7 reservation are given here too.
# A parallel make above (make ci) must not hand its job server down, or the
# flow's make stops between stages without a message.
orfs() {
    MAKEFLAGS= MFLAGS= make --no-print-directory -C "$flow_home" \
        DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" NUM_CORES="${NUM_CORES:-8}" \
        MAKE_TRACKS="$root/flow/tracks.tcl" "$@"
}

# The flow's 'run' target pipes through tee and loses the exit status, so
# every check writes a report whose last line is its verdict.
script() {
    local file=$1
    shift
    orfs DONT_USE_CELLS="$dont_use" RUN_SCRIPT="$(realpath "$file")" \
        RUN_LOG_NAME_STEM="$(basename "$file" .tcl)" "$@" run
}

check() {
    local file=$1 report=$2
    shift 2
    rm -f "$report"
    script "$file" "$@"
    if [[ ! -s $report || $(tail -n 1 "$report") != PASS ]]; then
        echo "run.sh: $(basename "$file") did not pass, see $report" >&2
        return 1
    fi
}

# The ECO's detailed route: the touched nets first, with every other wire
# held as FIXED, so that the router neither rips up nor rewrites it. When
# the router stops with DRT-1231 on a pin that has no access point, that
# pin's net loses its wire as well and the route starts again from the
# edited database, up to ECO_ROUTE_TRIES times. If the touched route does
# not complete, every signal wire is routed again on the kept guides with
# the clock wires held, and eco_trim.tcl repairs what that moves.
eco_route() {
    local results=$1 log tries=${ECO_ROUTE_TRIES:-2} attempt pin
    shift
    log=${results/\/results\/asap7\//\/logs\/asap7\/}/eco_route.log
    for ((attempt = 1; attempt <= tries; attempt++)); do
        script "$root/flow/eco_route.tcl" ECO_REROUTE=touched ECO_HOLD=kept "$@" || true
        [[ -s $results/5_4_eco_routed.odb ]] && return 0
        pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
        if [[ -z $pin ]] || grep -qxF -- "$pin" "$results/5_4_eco_retry.txt" 2>/dev/null; then
            break
        fi
        echo "$pin" >>"$results/5_4_eco_retry.txt"
        echo "run.sh: ECO route attempt $attempt stopped on $pin (DRT-1231), its net is rerouted too" >&2
    done
    if ((tries > 0)); then
        echo "run.sh: ECO route of the touched nets did not complete, every signal wire is routed again" >&2
    fi
    script "$root/flow/eco_route.tcl" ECO_REROUTE=all ECO_HOLD=clock "$@" || true
}

# The ECO's timing readings, one corner a session (eco_hold_read.tcl): hold
# at FF and setup at SS, each in func mode and with scan_en free (flow), and
# the flow's own reading with both corners for the port table. Each session
# runs on one thread, NUM_CORES at a time, and writes its table only when it
# completes.
eco_read() {
    local name=$1 db=$2 spef=$3 session corner mode running=0
    shift 3
    for session in fast:func fast:flow slow:func slow:flow both:flow; do
        corner=${session%:*}
        mode=${session#*:}
        if ((running >= ${NUM_CORES:-8})); then
            wait -n || true
            running=$((running - 1))
        fi
        NUM_CORES=1 script "$root/flow/eco_hold_read.tcl" ECO_READ_DB="$db" ECO_READ_SPEF="$spef" \
            ECO_READ_CORNER="$corner" ECO_READ_MODE="$mode" ECO_READ_TABLE="$readings/${name}_${corner}_${mode}.tsv" \
            "$@" RUN_LOG_NAME_STEM="eco_hold_read_${name}_${corner}_${mode}" >/dev/null || true &
        running=$((running + 1))
    done
    wait || true
}

# Plan (delay cells for the last reading) or check (the gate, with the
# endpoint table over every reading). Status 1 is an endpoint under the
# target, 2 a reading that could not be read.
eco_gate() {
    local phase=$1 cells=()
    shift
    for file in "$results"/5_4_eco_hold_cells_*.txt; do
        [[ -e $file ]] && cells+=("$file")
    done
    "${PYTHON:-python3}" "$root/flow/eco_hold_gate.py" "$phase" --folder "$readings" --readings "$@" \
        --cells "${cells[@]}" --plan "$results/5_4_eco_hold_plan.txt" --report "$eco_reports/5_4_eco.txt" \
        --table "$eco_reports/5_4_eco_hold.tsv" --failed "$readings/gate.txt"
}

eco_fail() {
    cp "$readings/gate.txt" "$failed"
    echo "run.sh: ECO FAILED, $1, see $failed" >&2
}

# The second round: delay cells alone on the ECO's database, the touched-net
# route with every other wire held, and its own extraction. Fails, leaving
# round 1's database, when the round writes none.
eco_hold_round() {
    local logs=${results/\/results\/asap7\//\/logs\/asap7\/}
    cp "$results/5_4_eco.odb" "$results/5_4_eco_round1.odb"
    cp "$logs/eco_route.log" "$logs/eco_route_round1.log" 2>/dev/null || true
    rm -f "$results/5_4_eco_edit.odb" "$results/5_4_eco_routed.odb" "$results/5_4_eco_retry.txt"
    script "$root/flow/eco.tcl" ECO_HOLD_ONLY=1 "$@" RUN_LOG_NAME_STEM=eco_hold_round || true
    mv "$results/5_4_eco_hold_cells.txt" "$results/5_4_eco_hold_cells_2.txt" 2>/dev/null || true
    if [[ -s $results/5_4_eco_edit.odb ]]; then
        eco_route "$results" "$@"
    fi
    if [[ ! -s $results/5_4_eco_routed.odb ]]; then
        echo "run.sh: the second ECO round wrote no database, round 1's stands" >&2
        return 1
    fi
    script "$root/flow/eco_extract.tcl" ECO_EXTRACT_DB=5_4_eco_routed.odb \
        ECO_EXTRACT_SPEF=5_4_eco_after2.spef "$@" || true

    # This route moves paths too, so the round ends with the trim, as round 1
    # does
    rm -f "$results/5_4_eco_swaps.txt"
    script "$root/flow/eco_trim.tcl" ECO_TRIM_SPEF=5_4_eco_after2.spef "$@" || true
    if [[ -e $results/5_4_eco_swaps.txt ]]; then
        script "$root/flow/eco_swap.tcl" "$@" || true
    fi
    if [[ ! -s $results/5_4_eco.odb || $results/5_4_eco.odb -ot $results/5_4_eco_routed.odb ]]; then
        cp "$results/5_4_eco_routed.odb" "$results/5_4_eco.odb"
    fi
    eco_read after2 5_4_eco.odb 5_4_eco_after2.spef "$@"
}

mkdir -p "$work"
export TMPDIR=/tmp

case $stage in
    synth)
        orfs DONT_USE_CELLS="$synth_dont_use" "$@" synth
        orfs DONT_USE_CELLS="$synth_dont_use" "$@" \
            RUN_YOSYS_ARGS="-c $root/flow/unit_cells.tcl" run-yosys
        ;;
    floorplan|place|cts|route)
        orfs DONT_USE_CELLS="$dont_use" "$@" "$stage"
        ;;
    final)
        orfs DONT_USE_CELLS="$dont_use" "$@" finish
        ;;
    do-*)
        # One stage again on the database already built, without remaking
        # what it depends on
        orfs DONT_USE_CELLS="$dont_use" "$@" "$stage"
        ;;
    ci)
        orfs DONT_USE_CELLS="$synth_dont_use" "$@" synth
        orfs DONT_USE_CELLS="$dont_use" "$@" floorplan
        orfs DONT_USE_CELLS="$dont_use" "$@" 3_3_place_gp
        status=0
        CHECK_ODB=$work/results/asap7/sao_engine/base/2_floorplan.odb \
        CHECK_REPORT=$reports/check_floorplan_2.txt \
            check "$root/scripts/check_floorplan.tcl" "$reports/check_floorplan_2.txt" "$@" || status=1
        check "$root/scripts/check_floorplan.tcl" "$reports/check_floorplan.txt" "$@" || status=1
        for mode in flow func; do
            check "$root/scripts/check_placed.tcl" "$reports/check_placed_$mode.txt" \
                SDC_MODE=$mode "$@" || status=1
        done
        exit $status
        ;;
    eco)
        # Repair on the routed database, once for each detailed route
        variant=base
        for argument in "$@"; do
            [[ $argument == FLOW_VARIANT=* ]] && variant=${argument#FLOW_VARIANT=}
        done
        results=$work/results/asap7/sao_engine/$variant
        eco_reports=$work/reports/asap7/sao_engine/$variant
        failed=$eco_reports/5_4_eco_failed.txt
        readings=$results/5_4_eco_hold
        if [[ $results/5_4_eco.odb -nt $results/5_3_fillcell.odb ]]; then
            echo "run.sh: the ECO of $variant is up to date"
        else
            # A failed ECO leaves the routed database to the final stage and
            # a note that make signoff reports as a failure at its end
            rm -f "$results"/5_4_eco.odb "$results"/5_4_eco_*.odb "$results"/5_4_eco_*.spef \
                "$results/5_4_eco_retry.txt" "$results/5_4_eco_nets.txt" "$results/5_4_eco_swaps.txt" \
                "$results"/5_4_eco_hold_*.txt "$eco_reports/5_4_eco.txt" "$eco_reports/5_4_eco_hold.tsv" "$failed" \
                "$results/5_4_eco_spare_plan.txt" "$eco_reports/5_4_eco_spares.txt"
            rm -rf "$readings"
            mkdir -p "$eco_reports" "$readings"
            script "$root/flow/eco_extract.tcl" "$@" || true

            # Delay cells for the endpoints under the hold target at FF
            eco_read before 5_3_fillcell.odb 5_4_eco_before.spef "$@"
            if ! eco_gate plan before; then
                eco_fail "the final stage takes the routed database as it was"
                exit 0
            fi

            # Spare flops whose clock arrival misses the spare check's bar
            script "$root/flow/eco_spares.tcl" "$@" || true
            if [[ ! -e $results/5_4_eco_spare_plan.txt ]]; then
                echo "the spare flop plan was not written, see logs/asap7/sao_engine/$variant/eco_spares.log" \
                    >"$readings/gate.txt"
                eco_fail "the final stage takes the routed database as it was"
                exit 0
            fi

            script "$root/flow/eco.tcl" "$@" || true
            if [[ ! -s $results/5_4_eco.odb && -s $results/5_4_eco_edit.odb ]]; then
                eco_route "$results" "$@"
                if [[ -s $results/5_4_eco_routed.odb ]]; then
                    script "$root/flow/eco_extract.tcl" ECO_EXTRACT_DB=5_4_eco_routed.odb \
                        ECO_EXTRACT_SPEF=5_4_eco_after.spef "$@" || true
                    script "$root/flow/eco_trim.tcl" "$@" || true
                    if [[ -e $results/5_4_eco_swaps.txt ]]; then
                        script "$root/flow/eco_swap.tcl" "$@" || true
                    fi
                fi
            fi
            if [[ ! -s $results/5_4_eco.odb ]]; then
                echo "the ECO wrote no database, see logs/asap7/sao_engine/$variant/eco*.log" >"$readings/gate.txt"
                eco_fail "the final stage takes the routed database as it was"
                exit 0
            fi

            # The one-corner check of the result decides. The readings of
            # the routed database stand for a database written unchanged.
            gate=0
            if grep -qx "no repair needed" "$eco_reports/5_4_eco.txt"; then
                eco_gate check before || gate=$?
            else
                mv "$results/5_4_eco_hold_cells.txt" "$results/5_4_eco_hold_cells_1.txt" || true
                eco_read after1 5_4_eco.odb 5_4_eco_after.spef "$@"
                eco_gate check before after1 || gate=$?

                # One more round of delay cells alone, with the touched-net
                # route, while an endpoint under the target can take a cell
                if ((gate == 1)) && grep -q "^cell" "$results/5_4_eco_hold_plan.txt"; then
                    gate=0
                    if eco_hold_round "$@"; then
                        eco_gate check before after1 after2 || gate=$?
                    else
                        eco_gate check before after1 || gate=$?
                        echo "the second ECO round wrote no database, see logs/asap7/sao_engine/$variant/eco*.log" \
                            >>"$readings/gate.txt"
                    fi
                fi
            fi
            if ((gate != 0)); then
                eco_fail "the final stage takes the ECO's database"
            fi
            cp "$results/5_4_eco.odb" "$results/5_route.odb"
        fi
        ;;
    script)
        script "$@"
        ;;
    check)
        file=$1
        shift
        check "$file" "$reports/$(basename "$file" .tcl).txt" "$@"
        ;;
    *)
        echo "run.sh: unknown stage '$stage'" >&2
        exit 2
        ;;
esac
