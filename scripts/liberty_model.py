#!/usr/bin/env python3
# =============================================================================
# liberty_model.py  Derated port arcs for the timing model
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_liberty import EXCEPTED, CheckError  # noqa: E402

# Mode that keeps the late and the early clock to output of one output apart.
# Liberty readers drop a second arc of the same pins, edge and role, and keep
# one that differs in its mode, so both stay in the model.
MODE = "path_timing"
MODE_DEFINITION = f"""    mode_definition({MODE}) {{
      mode_value(late) {{
      }}
      mode_value(early) {{
      }}
    }}
"""
SLEW_TEMPLATES = """  lu_table_template(clock_input_slew) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("{clock_slews}");
    index_2("{input_slews}");
  }}
  lu_table_template(clock_slew_load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{clock_slews}");
    index_2("{loads}");
  }}
"""
SLACKS = ("max_rise", "max_fall", "min_rise", "min_fall")
COMMENT = ("Written by liberty_model.py from write_timing_model and flat timing of the layout. "
           "The port arcs carry the sign-off derates and must not be derated again.")


# =============================================================================
# Inputs
# =============================================================================

def read_constraints(path):
    if not path.is_file():
        raise CheckError(f"constraints {path} not found")
    periods, loads, derates = {}, {}, {}
    for line in path.read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", line)
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
            continue
        # Global derates only. The derates by library cell name the SRAMs,
        # which no port path passes.
        match = re.match(r"set_timing_derate((?: -cell_delay)?) -(early|late) (\S+)$", line)
        if match:
            derates[match.group(2)] = float(match.group(3))
    for side in ("early", "late"):
        if side not in derates:
            raise CheckError(f"{path}: no global {side} derate on cell delays")
    if not periods:
        raise CheckError(f"{path}: no clock")
    return periods, loads, derates


def read_flat(path):
    if not path.is_file():
        raise CheckError(f"slack table {path} not found")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 11 or fields[2] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        try:
            values = [float(field) for field in fields[3:7]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if any(math.isnan(value) for value in values):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]] = {"clock": fields[1], "direction": fields[2], **dict(zip(SLACKS, values))}
    if not rows:
        raise CheckError(f"{path}: no port")
    return rows


def read_slews(path, flat):
    """Slacks with the derates by (clock slew, input slew), each measured
    with the other slew at 0, and the flat table's at (0, 0)."""
    rows = {port: {(0.0, 0.0): {name: row[name] for name in SLACKS}} for port, row in flat.items()}
    if path is None:
        return [0.0], [0.0], rows
    if not path.is_file():
        raise CheckError(f"slack table {path} not found")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[0] not in rows:
                raise ValueError
            slews = (float(fields[1]), float(fields[2]))
            values = [float(field) for field in fields[3:]]
            if min(slews) != 0 or any(math.isnan(value) for value in values):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]][slews] = dict(zip(SLACKS, values))
    clock_slews = sorted({clock for table in rows.values() for clock, data in table if data == 0})
    input_slews = sorted({data for table in rows.values() for clock, data in table if clock == 0})
    expected = sorted({(slew, 0.0) for slew in clock_slews} | {(0.0, slew) for slew in input_slews})
    for port, table in rows.items():
        if sorted(table) != expected:
            raise CheckError(f"{path}: {port} lacks a slew")
        for name in SLACKS:
            if len({math.isfinite(values[name]) for values in table.values()}) != 1:
                raise CheckError(f"{path}: {port} {name} is timed at some slews only")
    return clock_slews, input_slews, rows


# =============================================================================
# Liberty text
# =============================================================================

def closing_brace(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise CheckError(f"Liberty: group at offset {start} is not closed")


def timing_groups(body):
    """(start, end, related pin, timing type) of each timing group in a pin body."""
    groups = []
    for match in re.finditer(r"\n(\s*)timing\(\) \{", body):
        start = match.start() + 1
        end = closing_brace(body, start)
        text = body[start:end]
        related = re.search(r'related_pin : "([^"]+)"', text)
        kind = re.search(r"timing_type : (\w+);", text)
        groups.append((start, end, related.group(1) if related else None, kind.group(1) if kind else None))
    return groups


def load_table(text, name):
    match = re.search(name + r'\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', text)
    if not match:
        raise CheckError(f"Liberty: no load table {name}")
    return match.group(1), [float(value) for value in match.group(2).split(",")], \
        [float(value) for value in match.group(3).split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def numbers(values):
    return ",".join(f"{value:.5f}" for value in values)


def check_group(kind, values, clock_slews, input_slews):
    lines = ["      timing() {", '        related_pin : "{clock}";', f"        timing_type : {kind};"]
    for edge in ("rise", "fall"):
        if edge in values and len(clock_slews) == 1:
            lines += [f"        {edge}_constraint(scalar) {{", f'          values("{numbers(values[edge][0])}");', "        }"]
        elif edge in values:
            rows = ", \\\n                 ".join(f'"{numbers(row)}"' for row in values[edge])
            lines += [f"        {edge}_constraint(clock_input_slew) {{", f'          index_1("{numbers(clock_slews)}");',
                      f'          index_2("{numbers(input_slews)}");', f"          values({rows});", "        }"]
    lines.append("      }")
    return "\n".join(lines) + "\n"


def edge_group(mode, template, axis, delays, transitions, clock_slews):
    lines = ["      timing() {", '        related_pin : "{clock}";', "        timing_type : rising_edge;",
             f'        mode({MODE}, "{mode}");']
    for edge in ("rise", "fall"):
        if len(clock_slews) == 1:
            lines += [f"        cell_{edge}({template}) {{", f'          index_1("{numbers(axis)}");',
                      f'          values("{numbers(delays[edge][0])}");', "        }"]
        else:
            rows = ", \\\n                 ".join(f'"{numbers(row)}"' for row in delays[edge])
            lines += [f"        cell_{edge}(clock_slew_load) {{", f'          index_1("{numbers(clock_slews)}");',
                      f'          index_2("{numbers(axis)}");', f"          values({rows});", "        }"]
        lines += [f"        {edge}_transition({template}) {{", f'          index_1("{numbers(axis)}");',
                  f'          values("{numbers(transitions[edge])}");', "        }"]
    lines.append("      }")
    return "\n".join(lines) + "\n"


# =============================================================================
# Port arcs
# =============================================================================

def input_arcs(port, table, period, raw_kinds, clock_slews, input_slews):
    """Setup and hold values at the port's own clock with the derates: each
    check of the flat layout, with the port at zero delay, read back as the
    constraint that gives the same slack. The effects of the two slews are
    measured apart and added."""
    def value(side, edge, clock_slew, input_slew):
        slack = (table[(clock_slew, 0.0)][f"{side}_{edge}"] + table[(0.0, input_slew)][f"{side}_{edge}"]
                 - table[(0.0, 0.0)][f"{side}_{edge}"])
        return period - slack if side == "max" else -slack

    setup, hold = {}, {}
    for side, values in (("max", setup), ("min", hold)):
        for edge in ("rise", "fall"):
            if math.isfinite(table[(0.0, 0.0)][f"{side}_{edge}"]):
                values[edge] = [[value(side, edge, clock_slew, input_slew) for input_slew in input_slews]
                                for clock_slew in clock_slews]
    for kind, values in (("setup_rising", setup), ("hold_rising", hold)):
        if bool(values) != (kind in raw_kinds):
            where = "the layout" if values else "write_timing_model"
            raise CheckError(f"{port}: {kind} only in {where}")
    text = ""
    if hold:
        text += check_group("hold_rising", hold, clock_slews, input_slews)
    if setup:
        text += check_group("setup_rising", setup, clock_slews, input_slews)
    return text, len(setup) + len(hold)


def output_arcs(port, table, period, raw_text, reference, derates, fallbacks, clock_slews):
    """Late and early clock to output at the port's own clock with the
    derates. The arrival of the flat layout at the constraints' load and
    each clock slew is the value at that load, and the load dependence of
    write_timing_model's table, derated, gives the rest."""
    template, axis, _ = load_table(raw_text, "cell_rise")
    raw = {edge: load_table(raw_text, f"cell_{edge}")[2] for edge in ("rise", "fall")}
    transitions = {edge: load_table(raw_text, f"{edge}_transition")[2] for edge in ("rise", "fall")}
    text = ""
    for mode, side in (("late", "max"), ("early", "min")):
        delays = {}
        for edge in ("rise", "fall"):
            at_reference = interpolate(axis, raw[edge], reference)
            if math.isfinite(table[(0.0, 0.0)][f"{side}_{edge}"]):
                delays[edge] = []
                for slew in clock_slews:
                    slack = table[(slew, 0.0)][f"{side}_{edge}"]
                    arrival = period - slack if side == "max" else slack
                    delays[edge].append([arrival + derates[mode] * (value - at_reference) for value in raw[edge]])
            elif side == "max":
                # No setup check in the layout (a false path): write_timing_model's
                # late arrival, derated as a whole.
                delays[edge] = [[derates[mode] * value for value in raw[edge]] for slew in clock_slews]
                fallbacks.append(f"{port} {edge}")
            else:
                raise CheckError(f"{port}: no {mode} arrival of {edge} in the layout")
        text += edge_group(mode, template, axis, delays, transitions, clock_slews)
    return text


def rewrite(raw_path, flat, clock_slews, input_slews, slew_rows, periods, loads, derates, lines):
    text = raw_path.read_text()
    text = re.sub(r'comment(\s*): "[^"]*";', lambda match: f'comment{match.group(1)}: "{COMMENT}";', text, count=1)

    pins = list(re.finditer(r'\n(\s*)pin\("([^"]+)"\) \{', text))
    pieces, position, counts = [], 0, {"input": 0, "output": 0}
    fallbacks = []
    seen = set()
    for match in pins:
        port = match.group(2)
        start = match.start() + 1
        end = closing_brace(text, start)
        body = text[start:end]
        row = flat.get(port)
        groups = timing_groups(body)
        timed = row is not None and any(math.isfinite(row[key]) for key in SLACKS)
        if port in EXCEPTED or not groups and not timed:
            continue
        if row is None:
            # Clock pins carry only their clock tree path arcs
            if any(related for _, _, related, _ in groups):
                raise CheckError(f"{port}: arcs in write_timing_model, no row in the flat table")
            continue
        seen.add(port)
        clock = row["clock"]
        if clock not in periods:
            raise CheckError(f"{port}: clock {clock} is not in the constraints")
        own = [group for group in groups if group[2] == clock]
        other = [group for group in groups if group[2] != clock]
        if other:
            raise CheckError(f"{port}: arcs to {', '.join(sorted({str(group[2]) for group in other}))}, "
                             f"not its own clock {clock}")
        kinds = [group[3] for group in own]
        head = body[:own[0][0]] if own else body[:body.rindex("}")]
        if row["direction"] == "input":
            if set(kinds) - {"setup_rising", "hold_rising"}:
                raise CheckError(f"{port}: arc types {', '.join(sorted(set(kinds)))} cannot be derated")
            arcs, count = input_arcs(port, slew_rows[port], periods[clock], set(kinds), clock_slews, input_slews)
            counts["input"] += count
        else:
            if kinds != ["rising_edge"]:
                raise CheckError(f"{port}: arc types {', '.join(kinds) or 'none'} where one rising_edge arc is expected")
            capacitance = re.search(r"capacitance : (\S+);", body)
            if port not in loads or not capacitance:
                raise CheckError(f"{port}: no load in the constraints or no capacitance in the model")
            reference = loads[port] + float(capacitance.group(1))
            arcs = output_arcs(port, slew_rows[port], periods[clock], body[own[0][0]:own[0][1]], reference, derates,
                               fallbacks, clock_slews)
            counts["output"] += 1
        pieces.append(text[position:start])
        pieces.append(head + arcs.replace("{clock}", clock) + match.group(1) + "}")
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    missing = sorted(port for port, row in flat.items()
                     if port not in seen and port not in EXCEPTED
                     and any(math.isfinite(row[key]) for key in SLACKS))
    if missing:
        raise CheckError(f"timed in the layout, not a pin of write_timing_model: {', '.join(missing[:5])}")

    templates = list(re.finditer(r"\n  lu_table_template\(\w+\) \{", text))
    if not templates:
        raise CheckError(f"{raw_path}: no table template")
    end = closing_brace(text, templates[-1].start() + 1)
    loads_axis = re.search(r'index_1\("([^"]*)"\)', text[templates[0].start():end]).group(1)
    load_values = [float(value) for value in loads_axis.split(",")]
    if len(clock_slews) > 1:
        text = text[:end] + "\n" + SLEW_TEMPLATES.format(clock_slews=numbers(clock_slews), input_slews=numbers(input_slews),
                                                          loads=numbers(load_values)) + text[end:]
    macro = re.search(r"\n    is_macro_cell : true;\n", text)
    if not macro:
        raise CheckError(f"{raw_path}: the cell is not a macro")
    text = text[:macro.end()] + MODE_DEFINITION + text[macro.end():]
    lines.append(f"arcs      {counts['input']} input checks and {counts['output']} outputs derated, "
                 f"late and early clock to output")
    lines.append(f"derates   early {derates['early']}, late {derates['late']}")
    if fallbacks:
        lines.append(f"late      {len(fallbacks)} output edges without a setup check in the layout "
                     f"take write_timing_model's arrival times {derates['late']} ({', '.join(fallbacks[:4])})")
    for port in sorted(EXCEPTED):
        lines.append(f"kept      {port} as write_timing_model wrote it: {EXCEPTED[port]}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_timing_model output")
    parser.add_argument("flat", help="flat port slacks from handoff_liberty.tcl")
    parser.add_argument("--constraints", required=True, help="model.sdc of the same session")
    parser.add_argument("--slews", help="flat port slacks at further slews on the clock pins and other inputs")
    parser.add_argument("--output", required=True, help="Liberty timing model")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = [f"source    {args.raw}", f"flat      {args.flat}"]
    output = Path(args.output)
    output.unlink(missing_ok=True)
    try:
        periods, loads, derates = read_constraints(Path(args.constraints))
        flat = read_flat(Path(args.flat))
        if not Path(args.raw).is_file():
            raise CheckError(f"model {args.raw} not found")
        clock_slews, input_slews, slew_rows = read_slews(Path(args.slews) if args.slews else None, flat)
        lines.append(f"slews     clock pins {', '.join(f'{slew:g}' for slew in clock_slews)} ps, "
                     f"other inputs {', '.join(f'{slew:g}' for slew in input_slews)} ps")
        text = rewrite(Path(args.raw), flat, clock_slews, input_slews, slew_rows, periods, loads, derates, lines)
        output.write_text(text)
        lines.append(f"model     {output}")
        passed = True
    except (CheckError, OSError, ValueError) as error:
        lines.append(f"error     {error}")
        passed = False
    lines.append("PASS" if passed else "FAIL")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
