#!/usr/bin/env python3
# =============================================================================
# eco_hold_gate.py  ECO hold plan and gate from one-corner readings
# =============================================================================

import argparse
import sys
from pathlib import Path

# ----------------------------------------------------------------------------- rule
HOLD_TARGET_PS = 5.0
SETUP_MARGIN_PS = 10.0
CELL_ROOM_PS = 100.0
PORT_NOTE_PS = 10.0
DELAY_CELL = "HB4xp67_ASAP7_75t_L"
SESSIONS = (("fast", "func"), ("fast", "flow"), ("slow", "func"), ("slow", "flow"), ("both", "flow"))


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def figure(value):
    if value is None:
        return "-"
    return value if isinstance(value, str) else f"{value:.2f}"


def lesser(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return min(a, b)


# ----------------------------------------------------------------------------- readings
def read_session(path):
    if not path.is_file():
        raise Unreadable(f"{path.name} is missing")
    session = {"reading": None, "references": {}, "hold": {}, "setup": {}, "worst": {},
               "ports": {}, "port_counts": {}, "seconds": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "reading" and len(fields) == 5:
                session["reading"] = fields[1:]
            elif kind == "reference" and len(fields) == 3:
                session["references"][fields[1]] = plain(fields[2])
            elif kind in ("hold", "setup") and len(fields) == 4:
                session[kind][fields[1]] = lesser(session[kind].get(fields[1]), float(fields[2]))
            elif kind in ("worst_hold", "worst_setup") and len(fields) == 4:
                worst = None if fields[1] == "none" else float(fields[1])
                session["worst"][kind[6:]] = (worst, int(fields[2]), float(fields[3]))
            elif kind in ("port_hold", "port_setup") and len(fields) == 4:
                key = (kind[5:], fields[1], fields[2])
                session["ports"][key] = lesser(session["ports"].get(key), float(fields[3]))
            elif kind in ("ports_hold", "ports_setup") and len(fields) == 3:
                session["port_counts"][kind[6:]] = (int(fields[1]), float(fields[2]))
            elif kind == "end" and len(fields) == 2:
                session["seconds"] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path.name} line {number} is not understood: {line!r}")
    if session["reading"] is None or session["seconds"] is None:
        raise Unreadable(f"{path.name} is incomplete (no reading or end line)")
    return session


def read_all(folder, name):
    sessions = {}
    for corner, mode in SESSIONS:
        session = read_session(folder / f"{name}_{corner}_{mode}.tsv")
        checks = {"fast": ["hold"], "slow": ["setup"], "both": ["hold", "setup"]}[corner]
        for check in checks:
            if check not in session["worst"] or check not in session["port_counts"]:
                raise Unreadable(f"{name}_{corner}_{mode}.tsv has no {check} section")
        sessions[(corner, mode)] = session
    return sessions


# Worse of func and flow per endpoint, one corner a session. A listed
# endpoint missing from a list lies above that list's limit.
def one_corner(sessions, check):
    corner = "fast" if check == "hold" else "slow"
    worst = {}
    for mode in ("func", "flow"):
        for name, slack in sessions[(corner, mode)][check].items():
            worst[name] = lesser(worst.get(name), slack)
    return worst


def list_limit(sessions, check):
    corner = "fast" if check == "hold" else "slow"
    return min(sessions[(corner, mode)]["worst"][check][2] for mode in ("func", "flow"))


# ----------------------------------------------------------------------------- plan
def plan(sessions):
    hold = one_corner(sessions, "hold")
    setup = one_corner(sessions, "setup")
    setup_limit = list_limit(sessions, "setup")
    if setup_limit < SETUP_MARGIN_PS + CELL_ROOM_PS:
        raise Unreadable(f"setup is listed only to {setup_limit} ps, under the room that a cell needs")
    rows = []
    for name, slack in sorted(hold.items(), key=lambda item: item[1]):
        if slack >= HOLD_TARGET_PS:
            continue
        room = setup.get(name, f">{setup_limit:g}")
        if name.startswith("port:"):
            rows.append(("refused", name, slack, room, "a port, no register pin to delay"))
        elif isinstance(room, float) and room < SETUP_MARGIN_PS + CELL_ROOM_PS:
            rows.append(("refused", name, slack, room,
                         f"setup at SS {room:.2f} ps, under {SETUP_MARGIN_PS + CELL_ROOM_PS:.0f} ps"))
        else:
            rows.append(("cell", name, slack, room, "margin"))
    return rows


def write_plan(path, sessions, rows):
    hold_worst = min(sessions[("fast", mode)]["worst"]["hold"][0] for mode in ("func", "flow"))
    setup_worst = min(sessions[("slow", mode)]["worst"]["setup"][0] for mode in ("func", "flow"))
    with open(path, "w") as out:
        out.write(f"worst_hold\t{figure(hold_worst)}\n")
        out.write(f"worst_setup\t{figure(setup_worst)}\n")
        out.write(f"under\t{len(rows)}\n")
        for action, name, slack, room, detail in rows:
            out.write(f"{action}\t{name}\t{slack:.2f}\t{figure(room)}\t{detail}\n")


# ----------------------------------------------------------------------------- report
def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def reading_section(name, sessions):
    lines = [f"one-corner readings of {name}: {sessions[('fast', 'func')]['reading'][2]}"
             f" with {sessions[('fast', 'func')]['reading'][3]}"]
    rows = []
    for corner, mode in SESSIONS:
        session = sessions[(corner, mode)]
        for check in ("hold", "setup"):
            if check not in session["worst"]:
                continue
            worst, count, limit = session["worst"][check]
            rows.append([corner, mode, check, figure(worst), f"{count} under {limit:g}",
                         session["references"].get("clk", "-"), f"{session['seconds']} s"])
    table(lines, ["corner", "mode", "check", "worst ps", "endpoints", "clk reference", "session"], rows)
    return lines


# Port paths under PORT_NOTE_PS in any reading: the flow's figure (both
# corners in one session, flow mode, as eco.tcl reads) beside each one-corner
# reading
def port_section(sessions):
    both = sessions[("both", "flow")]
    keys = set(both["ports"])
    for corner in ("fast", "slow"):
        for mode in ("func", "flow"):
            keys |= set(sessions[(corner, mode)]["ports"])
    rows = []
    for key in sorted(keys):
        check, start, end = key
        corner = "fast" if check == "hold" else "slow"
        flow = both["ports"].get(key)
        func_one = sessions[(corner, "func")]["ports"].get(key)
        flow_one = sessions[(corner, "flow")]["ports"].get(key)
        values = [value for value in (flow, func_one, flow_one) if value is not None]
        if not values or min(values) >= PORT_NOTE_PS:
            continue
        worse = lesser(func_one, flow_one)
        difference = "-" if flow is None or worse is None else f"{flow - worse:+.2f}"
        rows.append([check, plain(start), plain(end), figure(flow), figure(func_one), figure(flow_one), difference])
    rows.sort(key=lambda row: min(float(value) for value in row[3:6] if value != "-"))
    limit = both["port_counts"]["hold"][1]
    lines = [f"port paths under {PORT_NOTE_PS:g} ps in any reading (- lies above {limit:g} ps)"]
    if rows:
        table(lines, ["check", "from", "to", "flow, both corners", "one corner func", "one corner flow",
                      "flow - one corner"], rows)
    else:
        lines.append("  none")
    return lines


# ----------------------------------------------------------------------------- endpoint table
def read_cells(paths):
    cells = {}
    for round_number, path in enumerate(paths, 1):
        if not path.is_file():
            raise Unreadable(f"{path.name} is missing")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise Unreadable(f"{path.name}: line not understood: {line!r}")
            name, count, note = fields
            cells.setdefault(name, []).append((round_number, int(count), note))
    return cells


def action_text(name, plans, cells):
    parts = []
    for round_number, count, note in cells.get(name, []):
        text = f"round {round_number}: " + (f"{count} x {DELAY_CELL}" if count else "no delay cell")
        parts.append(text + (f" ({note})" if note else ""))
    for round_number, rows in enumerate(plans, 1):
        for action, planned, _, _, detail in rows:
            if planned == name and action == "refused":
                parts.append(f"round {round_number}: refused, {detail}")
    return "; ".join(parts) if parts else "none"


def write_table(path, readings, plans, cells):
    first, last = readings[0], readings[-1]
    hold_before = one_corner(first, "hold")
    setup_before = one_corner(first, "setup")
    hold_after = one_corner(last, "hold")
    names = set(cells)
    for sessions in readings:
        names |= {name for name, slack in one_corner(sessions, "hold").items() if slack < HOLD_TARGET_PS}
    hold_limit = list_limit(first, "hold")
    setup_limit = list_limit(first, "setup")
    after_limit = list_limit(last, "hold")
    with open(path, "w") as out:
        out.write("endpoint\thold_ff_before_ps\tsetup_ss_before_ps\taction\thold_ff_after_ps\n")
        for name in sorted(names, key=lambda item: hold_before.get(item, hold_limit)):
            before = hold_before.get(name)
            setup = setup_before.get(name)
            after = hold_after.get(name)
            out.write("\t".join([
                plain(name),
                figure(before) if before is not None else f">{hold_limit:g}",
                figure(setup) if setup is not None else f">{setup_limit:g}",
                action_text(name, plans, cells),
                figure(after) if after is not None else f">{after_limit:g}"]) + "\n")
    return names, hold_before, hold_after


# ----------------------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("phase", choices=["plan", "check"])
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--readings", nargs="+", required=True)
    parser.add_argument("--cells", type=Path, nargs="*", default=[])
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--failed", type=Path)
    arguments = parser.parse_args()

    report = []
    try:
        readings = [read_all(arguments.folder, name) for name in arguments.readings]
        last = readings[-1]
        report += reading_section(arguments.readings[-1], last)
        report += port_section(last)
        rows = plan(last)
        plans = [plan(sessions) for sessions in readings[:-1]]
        if arguments.phase == "check":
            cells = read_cells(arguments.cells)
            write_table(arguments.table, readings, plans, cells)
    except (Unreadable, OSError) as error:
        message = f"ECO hold gate could not read its inputs: {error}"
        report.append(message)
        finish(arguments, report, [message], 2)

    if arguments.phase == "plan":
        write_plan(arguments.plan, last, rows)
        report.append(f"endpoints under the {HOLD_TARGET_PS:g} ps hold target at FF: {len(rows)}")
        for action, name, slack, room, detail in rows:
            decision = f"{DELAY_CELL} up to the hold margin" if action == "cell" else f"refused, {detail}"
            report.append(f"  {plain(name)}  hold {slack:.2f} ps  setup {figure(room)} ps  {decision}")
        finish(arguments, report, [], 0)

    if not rows:
        report.append(f"hold gate PASS: no endpoint under the {HOLD_TARGET_PS:g} ps target at FF, one corner a session")
        finish(arguments, report, [], 0)
    write_plan(arguments.plan, last, rows)
    count = f"{len(rows)} endpoint" + ("" if len(rows) == 1 else "s")
    failed = [f"ECO hold gate FAIL: {count} under the {HOLD_TARGET_PS:g} ps hold target at FF"
              f" in reading {arguments.readings[-1]}"]
    for action, name, slack, room, detail in rows:
        next_step = "can take a delay cell" if action == "cell" else f"refused, {detail}"
        failed.append(f"  {plain(name)}  hold {slack:.2f} ps  setup {figure(room)} ps  {next_step}")
    report += failed
    finish(arguments, report, failed, 1)


def finish(arguments, report, failed, status):
    with open(arguments.report, "a") as out:
        out.write("\n".join(report) + "\n")
    for line in failed:
        print(f"eco_hold_gate: {line}", file=sys.stderr)
    if failed and arguments.failed:
        with open(arguments.failed, "w") as out:
            out.write("\n".join(failed) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
