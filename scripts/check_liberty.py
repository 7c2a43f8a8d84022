#!/usr/bin/env python3
# =============================================================================
# check_liberty.py  Timing model against flat port timing
# =============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Limits in ps on the model's slack minus the flat slack of the layout with
# the sign-off derates, every port timed from zero delay against its own
# clock, and on the model's clock insertion against the layout's without
# derates, as section 5.3 of the sao_engine Integration Notes derives them.
OPTIMISM   = {"SS": 5.0, "TT": 5.0, "FF": 5.0}
PESSIMISM  = 5.0
INSERTION  = 0.5

# The block's constraints bound both resets by set_max_delay without clock
# latency, while the model's setup arcs for them include the latency.
EXCEPTED = {
    "rst_n": "asynchronous reset, bounded by set_max_delay -ignore_clock_latency",
    "fab_rst_n": "asynchronous reset, bounded by set_max_delay -ignore_clock_latency",
}

COLUMNS = ["ocv_max_rise", "ocv_max_fall", "ocv_min_rise", "ocv_min_fall"]
SHOWN = 20


class CheckError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(text):
    """Groups as (name, arguments, items), attributes as (name, value, None)."""
    words = tokens(text)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "end of file"
            raise CheckError(f"Liberty: expected '{word}', found '{found}' at token {position}")
        position += 1

    def group():
        nonlocal position
        items = []
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position >= len(words):
                raise CheckError(f"Liberty: file ends after '{name}'")
            if words[position] == ":":
                position += 1
                value = words[position].strip('"')
                position += 1
                # OpenSTA writes the cell's area without the semicolon
                if position < len(words) and words[position] == ";":
                    position += 1
                items.append((name, value, None))
            elif words[position] == "(":
                position += 1
                arguments = []
                while position < len(words) and words[position] != ")":
                    if words[position] != ",":
                        arguments.append(words[position].strip('"'))
                    position += 1
                expect(")")
                if position < len(words) and words[position] == "{":
                    position += 1
                    body = group()
                    expect("}")
                    items.append((name, arguments, body))
                else:
                    expect(";")
                    items.append((name, arguments, None))
            else:
                raise CheckError(f"Liberty: cannot read '{name} {words[position]}' at token {position}")
        return items

    items = group()
    if position != len(words):
        raise CheckError(f"Liberty: unmatched '}}' at token {position}")
    return items


def attributes(items):
    return {name: value for name, value, body in items if body is None and isinstance(value, str)}


def groups(items, kind):
    return [(arguments, body) for name, arguments, body in items if name == kind and body is not None]


def numbers(items, kind):
    return [float(word) for name, arguments, body in items if name == kind and body is None
            for argument in arguments for word in argument.split(",") if word.strip()]


def read_model(path):
    if not path.is_file():
        raise CheckError(f"model {path} not found")
    libraries = groups(parse_liberty(path.read_text()), "library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected 1")
    (library,), body = libraries[0]
    cells = groups(body, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected 1")
    (cell,), cell_body = cells[0]
    bus_types = {arguments[0]: attributes(items) for arguments, items in groups(body, "type")}

    ports, arcs, insertion = [], 0, {}

    def pin(name, items):
        nonlocal arcs
        fields = attributes(items)
        for _, timing in groups(items, "timing"):
            arcs += 1
            kind = attributes(timing).get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                for table in ("cell_rise", "cell_fall"):
                    for _, values in groups(timing, table):
                        insertion[(name, kind.split("_")[0], table[5:])] = numbers(values, "values")[0]
        return fields.get("direction")

    for name, arguments, items in cell_body:
        if items is None:
            continue
        if name == "pin":
            ports.append((arguments[0], pin(arguments[0], items), None))
        elif name == "bus":
            fields = attributes(items)
            kind = bus_types.get(fields.get("bus_type"))
            if kind is None:
                raise CheckError(f"{path}: bus {arguments[0]} has no type")
            directions = {pin(member, pin_items) for (member,), pin_items in groups(items, "pin")}
            direction = fields.get("direction") or (directions.pop() if len(directions) == 1 else None)
            ports.append((arguments[0], direction, (int(kind["bit_from"]), int(kind["bit_to"]))))
    for name, direction, _ in ports:
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{path}: port {name} has no direction")
    return {"library": library, "cell": cell, "ports": ports, "arcs": arcs, "insertion": insertion,
            "voltage": attributes(body).get("nom_voltage"), "temperature": attributes(body).get("nom_temperature")}


def write_wrapper(model, path):
    names = [name for name, _, _ in model["ports"]]
    lines = [f"module handoff_top ({', '.join(names)});"]
    for name, direction, bits in model["ports"]:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {model['cell']} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Slack tables
# =============================================================================

def read_slacks(path):
    if not path.is_file():
        raise CheckError(f"slack table {path} not found")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        if len(fields) == 11:
            del fields[1]
        if len(fields) not in (6, 10):
            raise CheckError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if any(math.isnan(value) for value in values) or fields[1] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]] = (fields[1], values[:len(COLUMNS)])
    if not rows:
        raise CheckError(f"{path}: no port")
    return rows


def read_clocks(path):
    if not path.is_file():
        raise CheckError(f"clock table {path} not found")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("clock\t"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        for (side, edge), value in zip([(side, edge) for side in ("min", "max") for edge in ("rise", "fall")], values):
            rows[(fields[0], side, edge)] = value
    if not rows:
        raise CheckError(f"{path}: no clock")
    return rows


def model_slacks(model, model_path, constraints, libraries, work, driving_cell):
    stem = model_path.stem + (f"_{driving_cell}" if driving_cell else "")
    wrapper = work / f"{stem}_wrapper.v"
    output = work / f"{stem}_slacks.tsv"
    log = work / f"{stem}_sta.log"
    write_wrapper(model, wrapper)
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(str(path) for path in [model_path, *libraries]),
                       CHECK_WRAPPER=str(wrapper), CHECK_MODEL_SDC=str(constraints / "model.sdc"),
                       CHECK_PORT_DELAYS=str(constraints / "port_delays.sdc"), CHECK_OUTPUT=str(output),
                       CHECK_DRIVING_CELL=driving_cell or "")
    command = ["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "check_liberty.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M) or not output.is_file():
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"sta on the model failed, see {log}:\n{tail}")
    return read_slacks(output)


# =============================================================================
# Comparison
# =============================================================================

def limit_failure(delta, optimism):
    if delta > optimism:
        return f"optimistic by more than {optimism} ps"
    if delta < -PESSIMISM:
        return f"pessimistic by more than {PESSIMISM} ps"
    return None


def compare_insertion(clocks, model, lines, failures):
    lines.append("")
    lines.append("clock insertion without derates, ps: model, layout registers")
    for key in sorted(clocks):
        clock, side, edge = key
        value = model["insertion"].get(key)
        if value is None:
            failures.append(f"{clock} {side} {edge}: no clock insertion in the model")
            continue
        delta = value - clocks[key]
        lines.append(f"  {clock:<8} {side} {edge:<4} {value:>9.2f} {clocks[key]:>9.2f} {delta:>+8.2f}")
        if not math.isfinite(delta) or abs(delta) > INSERTION:
            failures.append(f"{clock} {side} {edge}: clock insertion differs by more than {INSERTION} ps ({delta:+.2f} ps)")


def compare(flat, model, optimism, lines, failures):
    excepted, unconstrained = [], 0
    worst = {}
    for port, (direction, flat_values) in sorted(flat.items()):
        if port in EXCEPTED:
            excepted.append(port)
            continue
        if port not in model:
            failures.append(f"{port}: not a port of the model")
            continue
        if model[port][0] != direction:
            failures.append(f"{port}: {direction} in the layout, {model[port][0]} in the model")
            continue
        for column, flat_slack, model_slack in zip(COLUMNS, flat_values, model[port][1]):
            _, side, edge = column.split("_")
            if math.isinf(flat_slack) and math.isinf(model_slack):
                unconstrained += 1
                continue
            if math.isinf(flat_slack) or math.isinf(model_slack):
                where = "the model" if math.isinf(flat_slack) else "the layout"
                failures.append(f"{port} {column}: timed only in {where}")
                continue
            delta = model_slack - flat_slack
            key = (direction, side)
            low, high = worst.get(key, ((math.inf, ""), (-math.inf, "")))
            worst[key] = (min(low, (delta, f"{port} {edge}")), max(high, (delta, f"{port} {edge}")))
            problem = limit_failure(delta, optimism)
            if problem:
                failures.append(f"{port} {column}: {problem} ({delta:+.2f} ps)")

    lines.append("")
    lines.append("model slack minus flat slack with the derates, ps (positive: the model is optimistic)")
    lines.append(f"  {'ports':<7} {'check':<6} {'most pessimistic':>34} {'most optimistic':>34}")
    for (direction, side), (low, high) in sorted(worst.items()):
        check = "setup" if side == "max" else "hold"
        lines.append(f"  {direction:<7} {check:<6} {low[0]:>+9.2f} {low[1]:<24} {high[0]:>+9.2f} {high[1]:<24}")
    if not worst:
        failures.append("all ports: no port was compared")
    lines.append(f"checks    {len(worst)} groups, {unconstrained} untimed in both")
    for port in excepted:
        lines.append(f"not compared  {port}: {EXCEPTED[port]}")


def summarize(failures, lines):
    causes = {}
    for failure in failures:
        cause = re.sub(r" \([^)]*\)$", "", failure.split(": ", 1)[1])
        causes[cause] = causes.get(cause, 0) + 1
    summary = ", ".join(f"{count} {cause}" for cause, count in sorted(causes.items(), key=lambda entry: -entry[1]))
    lines.append(f"failures  {len(failures)}" + (f" ({summary})" if summary else ""))
    lines.extend(f"  {failure}" for failure in failures[:SHOWN])
    return not failures


def run(args, lines):
    model_path = Path(args.model)
    model = read_model(model_path)
    lines.append(f"model     {model_path} (library {model['library']}, cell {model['cell']}, "
                 f"{model['voltage']} V, {model['temperature']} C)")
    lines.append(f"          {len(model['ports'])} ports, {model['arcs']} arcs")
    for (pin, kind, edge), value in sorted(model["insertion"].items()):
        lines.append(f"insertion {pin} {kind} {edge} {value:.1f} ps")
    if model["cell"] != args.cell:
        raise CheckError(f"the model's cell is {model['cell']}, expected {args.cell}")
    corner = model["library"].rpartition("_")[2]
    if corner not in OPTIMISM:
        raise CheckError(f"library {model['library']} names no corner of {', '.join(OPTIMISM)}")

    flat_path = Path(args.flat)
    flat = read_slacks(flat_path)
    lines.append(f"flat      {flat_path}, {len(flat)} ports")
    clocks_path = Path(args.clocks)
    clocks = read_clocks(clocks_path)
    lines.append(f"clocks    {clocks_path}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    model_rows = model_slacks(model, model_path, Path(args.constraints), [Path(path) for path in args.library], work,
                              args.driving_cell)
    if args.driving_cell:
        lines.append(f"driver    {args.driving_cell} at every input of the model and of the layout")
    lines.append(f"limits    with the sign-off derates at most {OPTIMISM[corner]} ps optimistic and "
                 f"{PESSIMISM} ps pessimistic; clock insertion within {INSERTION} ps")
    failures = []
    compare_insertion(clocks, model, lines, failures)
    compare(flat, model_rows, OPTIMISM[corner], lines, failures)
    return summarize(failures, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty timing model")
    parser.add_argument("flat", help="flat port slacks from handoff_liberty.tcl")
    parser.add_argument("--clocks", required=True, help="flat clock insertion from handoff_liberty.tcl")
    parser.add_argument("--constraints", required=True, help="folder with model.sdc and port_delays.sdc")
    parser.add_argument("--library", action="append", default=[], help="further Liberty file the constraints name")
    parser.add_argument("--driving-cell", help="library cell driving every input, in the flat table as well")
    parser.add_argument("--cell", default="sao_engine")
    parser.add_argument("--work", default=str(ROOT / "build" / "handoff" / "work"))
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []
    try:
        passed = run(args, lines)
    except Exception as error:
        lines.append(f"error     {error}")
        passed = False
    lines.append("PASS" if passed else "FAIL")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        try:
            Path(args.report).write_text(text)
        except OSError as error:
            print(f"error     cannot write report: {error}", file=sys.stderr)
            return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
