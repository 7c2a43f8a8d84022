#!/usr/bin/env bash
# =============================================================================
# test_check_liberty.sh  Timing model writer and check on synthetic models
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
python=${PYTHON:-python3}
out=$root/build/checks/liberty
mkdir -p "$out"
passed=0
failed=0

# ----------------------------------------------------------------------------- synthetic model
# One input with 50 ps setup and 20 ps hold, one output and a two-bit output
# bus with 100 ps late and 90 ps early clock to output, and rst_n, which the
# check leaves out. The arcs carry the derates already, as the block's model
# does. The flat table is written by hand for a 1,000 ps clock and agrees
# with the clean model, and so does the clock table with its insertion.
if ! "$python" - "$out" <<'EOF'
import sys
from pathlib import Path

out = Path(sys.argv[1])

def check(kind, value):
    return (f'      timing() {{\n        related_pin : "clk";\n        timing_type : {kind}_rising;\n'
            f'        rise_constraint(scalar) {{\n          values("{value}");\n        }}\n'
            f'        fall_constraint(scalar) {{\n          values("{value}");\n        }}\n      }}\n')

def clocked(value, mode):
    tables = "".join(f'        {table}(scalar) {{\n          values("{number}");\n        }}\n'
                     for table, number in (("cell_rise", value), ("rise_transition", 10),
                                           ("cell_fall", value), ("fall_transition", 10)))
    selection = f'        mode(path_timing, "{mode}");\n' if mode else ""
    return (f'      timing() {{\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
            f'{selection}{tables}      }}\n')

def insertion(kind, value):
    tables = "".join(f'        {table}(scalar) {{\n          values("{value}");\n        }}\n'
                     for table in ("cell_rise", "cell_fall"))
    return (f'      timing() {{\n        timing_sense : positive_unate;\n'
            f'        timing_type : {kind}_clock_tree_path;\n{tables}      }}\n')

def pin(name, direction, arcs=""):
    return f'    pin("{name}") {{\n      direction : {direction};\n      capacitance : 1.0;\n{arcs}    }}\n'

def model(library="sao_engine_SS", setup=50, hold=20, output=100, early=90, hold_arc=True, latest=400):
    header = "\n".join([
        f"library ({library}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
        "  capacitive_load_unit (1,fF);", '  voltage_unit : "1V";', '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";', "  leakage_power_unit : 1pW;",
        "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
        "  nom_process : 1.0;", "  nom_temperature : 100.0;", "  nom_voltage : 0.63;",
        '  type ("out_d") {', "    base_type : array;", "    data_type : bit;", "    bit_width : 2;",
        "    bit_from : 1;", "    bit_to : 0;", "  }", '  cell ("sao_engine") {', "    area : 1.0",
        "    is_macro_cell : true;",
        "    mode_definition(path_timing) {", "      mode_value(late) {", "      }",
        "      mode_value(early) {", "      }", "    }", ""])
    arcs = clocked(output, "late" if early is not None else "")
    if early is not None:
        arcs += clocked(early, "early")
    body = pin("clk", "input", "      clock : true;\n" + insertion("min", 300) + insertion("max", latest))
    body += pin("in_a", "input", check("setup", setup) + (check("hold", hold) if hold_arc else ""))
    body += pin("in_u", "input")
    body += pin("rst_n", "input", check("setup", -300))
    body += pin("out_b", "output", arcs)
    body += '    bus("out_d") {\n      bus_type : out_d;\n      direction : output;\n'
    body += pin("out_d[1]", "output", arcs) + pin("out_d[0]", "output", arcs)
    body += "    }\n  }\n}\n"
    return header + body

(out / "clean.lib").write_text(model())
(out / "setup_shifted.lib").write_text(model(setup=44))
(out / "output_late.lib").write_text(model(output=110))
(out / "late_only.lib").write_text(model(early=None))
(out / "no_hold_arc.lib").write_text(model(hold_arc=False))
(out / "insertion_late.lib").write_text(model(latest=425))
(out / "no_corner.lib").write_text(model(library="sao_engine"))
(out / "truncated.lib").write_text(model()[:900])

(out / "model.sdc").write_text("\n".join([
    "create_clock -name clk -period 1000 [get_ports {clk}]",
    "set_propagated_clock [get_clocks {clk}]",
    "set_load -pin_load 4 [get_ports {out_b out_d[0] out_d[1]}]",
    "set_timing_derate -early 0.95",
    "set_timing_derate -late 1.05", ""]))
(out / "port_delays.sdc").write_text("\n".join(
    ["set_clock_uncertainty 0 [all_clocks]"]
    + [f"set_input_delay 0 -clock [get_clocks {{clk}}] [get_ports {{{port}}}]" for port in ("in_a", "in_u", "rst_n")]
    + [f"set_output_delay 0 -clock [get_clocks {{clk}}] [get_ports {{{port}}}]" for port in ("out_b", "out_d[0]", "out_d[1]")]
    + [""]))
(out / "clocks.tsv").write_text("# corner SS\nclock\tregisters\tmin_rise\tmin_fall\tmax_rise\tmax_fall\n"
                                "clk\t4\t300\t300\t400\t400\n")

columns = "port\tclock\tdirection\tocv_max_rise\tocv_max_fall\tocv_min_rise\tocv_min_fall\t" \
          "nominal_max_rise\tnominal_max_fall\tnominal_min_rise\tnominal_min_fall"
rows = {
    "in_a": "input\t950\t950\t-20\t-20\t960\t960\t-10\t-10",
    "in_u": "input\tINF\tINF\tINF\tINF\tINF\tINF\tINF\tINF",
    "rst_n": "input\t800\t800\tINF\tINF\t800\t800\tINF\tINF",
    "out_b": "output\t900\t900\t90\t90\t905\t905\t95\t95",
    "out_d[0]": "output\t900\t900\t90\t90\t905\t905\t95\t95",
    "out_d[1]": "output\t900\t900\t90\t90\t905\t905\t95\t95",
}

def flat(name, changes={}, extra=""):
    lines = ["# corner SS", columns]
    lines += [f"{port}\tclk\t{changes.get(port, row)}" for port, row in rows.items()]
    (out / name).write_text("\n".join(lines) + "\n" + extra)

flat("flat.tsv")

# A model as write_timing_model writes it, without derates and with one
# clock to output over the load, for liberty_model.py. Its flat table,
# slew table and constraints agree with the clean model above.
def loaded(name, values):
    return (f'        {name}(template_1) {{\n          index_1("1.0, 2.0, 4.0, 8.0");\n'
            f'          values("{", ".join(str(value) for value in values)}");\n        }}\n')

def raw_output():
    tables = "".join(loaded(table, values) for table, values in (
        ("cell_rise", (91, 92, 94, 98)), ("rise_transition", (10, 11, 12, 14)),
        ("cell_fall", (91, 92, 94, 98)), ("fall_transition", (10, 11, 12, 14))))
    return f'      timing() {{\n        related_pin : "clk";\n        timing_type : rising_edge;\n{tables}      }}\n'

raw = model(early=None).replace("  cell (", '  comment : "";\n  lu_table_template(template_1) {\n'
                                '    variable_1 : total_output_net_capacitance;\n'
                                '    index_1("1.0, 2.0, 4.0, 8.0");\n  }\n  cell (', 1)
raw = raw.replace("\n".join(["    mode_definition(path_timing) {", "      mode_value(late) {", "      }",
                             "      mode_value(early) {", "      }", "    }", ""]), "")
raw = raw.replace(clocked(100, ""), raw_output()).replace(check("setup", 50), check("setup", 44))
(out / "raw.lib").write_text(raw)
(out / "raw_no_setup.lib").write_text(raw.replace(check("setup", 44), "", 1))
slews = ["port\tclock_slew\tinput_slew\tocv_max_rise\tocv_max_fall\tocv_min_rise\tocv_min_fall"]
for clock_slew, input_slew in ((15, 0), (30, 0), (0, 15), (0, 30)):
    shift = (clock_slew - input_slew) / 10
    slews += [f"in_a\t{clock_slew}\t{input_slew}\t{950 + shift}\t{950 + shift}\t{-20 - shift}\t{-20 - shift}",
              f"in_u\t{clock_slew}\t{input_slew}\tINF\tINF\tINF\tINF",
              f"rst_n\t{clock_slew}\t{input_slew}\t800\t800\tINF\tINF"]
    slews += [f"{port}\t{clock_slew}\t{input_slew}\t{900 - clock_slew / 10}\t{900 - clock_slew / 10}\t"
              f"{90 + clock_slew / 10}\t{90 + clock_slew / 10}" for port in ("out_b", "out_d[0]", "out_d[1]")]
(out / "slews.tsv").write_text("\n".join(slews) + "\n")
(out / "slews_short.tsv").write_text("\n".join(slews[:-3]) + "\n")

flat("hold_optimistic.tsv", {"in_a": "input\t950\t950\t-26\t-26\t960\t960\t-10\t-10"})
flat("extra_port.tsv", extra="in_c\tclk\tinput\t900\t900\t0\t0\t900\t900\t0\t0\n")
flat("unreadable.tsv", extra="in_c\tclk\tinput\t900\tslow\t0\t0\t900\t900\t0\t0\n")
EOF
then
    echo "MISS  synthetic models were not written"
    exit 1
fi

# ----------------------------------------------------------------------------- cases
# A failing case must also name its cause in the report.
while read -r name model flat clocks want cause; do
    report=$out/$name.txt
    rm -f "$report"
    "$python" "$root/scripts/check_liberty.py" "$out/$model" "$out/$flat" --clocks "$out/$clocks" \
        --constraints "$out" --work "$out/work" --report "$report" >/dev/null 2>&1
    status=$?
    got=$(tail -n 1 "$report" 2>/dev/null)
    code=1
    [[ $want == PASS ]] && code=0
    reason=ok
    if [[ -n $cause ]] && ! grep -qF -- "$cause" "$report" 2>/dev/null; then
        reason="no '$cause' in the report"
    fi
    if [[ $got == "$want" && $status -eq $code && $reason == ok ]]; then
        echo "ok    $name: $got${cause:+ ($cause)}"
        passed=$((passed + 1))
    else
        echo "MISS  $name: '${got:-no report}' with exit $status, expected $want ($reason)"
        failed=$((failed + 1))
    fi
done <<EOF
clean            clean.lib           flat.tsv             clocks.tsv  PASS
setup_shifted    setup_shifted.lib   flat.tsv             clocks.tsv  FAIL  in_a ocv_max_rise: optimistic by more than 5.0 ps
output_late      output_late.lib     flat.tsv             clocks.tsv  FAIL  out_b ocv_max_rise: pessimistic by more than 5.0 ps
late_only        late_only.lib       flat.tsv             clocks.tsv  FAIL  out_b ocv_min_rise: optimistic by more than 5.0 ps
no_hold_arc      no_hold_arc.lib     flat.tsv             clocks.tsv  FAIL  timed only in the layout
hold_optimistic  clean.lib           hold_optimistic.tsv  clocks.tsv  FAIL  in_a ocv_min_rise: optimistic by more than 5.0 ps
insertion_late   insertion_late.lib  flat.tsv             clocks.tsv  FAIL  clock insertion differs by more than 0.5 ps
extra_port       clean.lib           extra_port.tsv       clocks.tsv  FAIL  not a port of the model
unreadable_flat  clean.lib           unreadable.tsv       clocks.tsv  FAIL  cannot read
no_clocks        clean.lib           flat.tsv             absent.tsv  FAIL  clock table
no_corner        no_corner.lib       flat.tsv             clocks.tsv  FAIL  names no corner
truncated        truncated.lib       flat.tsv             clocks.tsv  FAIL  error
missing_model    absent.lib          flat.tsv             clocks.tsv  FAIL  not found
EOF

# ----------------------------------------------------------------------------- model writer
# liberty_model.py writes the clean model's arcs from the raw model, and
# must refuse a raw model or a slew table that disagrees with the layout.
while read -r name raw slews want cause; do
    report=$out/$name.txt
    rm -f "$report" "$out/$name.lib"
    "$python" "$root/scripts/liberty_model.py" "$out/$raw" "$out/flat.tsv" --slews "$out/$slews" \
        --constraints "$out/model.sdc" --output "$out/$name.lib" --report "$report" >/dev/null 2>&1
    status=$?
    if [[ $want == PASS && $status -eq 0 ]]; then
        "$python" "$root/scripts/check_liberty.py" "$out/$name.lib" "$out/flat.tsv" --clocks "$out/clocks.tsv" \
            --constraints "$out" --work "$out/work" --report "$out/${name}_check.txt" >/dev/null 2>&1
        status=$?
        report=$out/${name}_check.txt
    fi
    got=$(tail -n 1 "$report" 2>/dev/null)
    code=1
    [[ $want == PASS ]] && code=0
    reason=ok
    if [[ -n $cause ]] && ! grep -qF -- "$cause" "$report" 2>/dev/null; then
        reason="no '$cause' in the report"
    fi
    if [[ $got == "$want" && $status -eq $code && $reason == ok ]]; then
        echo "ok    $name: $got${cause:+ ($cause)}"
        passed=$((passed + 1))
    else
        echo "MISS  $name: '${got:-no report}' with exit $status, expected $want ($reason)"
        failed=$((failed + 1))
    fi
done <<EOF
written          raw.lib             slews.tsv            PASS
no_setup_arc     raw_no_setup.lib    slews.tsv            FAIL  in_a: setup_rising only in the layout
short_slews      raw.lib             slews_short.tsv      FAIL  lacks a slew
EOF

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
