#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py  Pins of two LEF abstracts compared
# =============================================================================
"""Compares the macro outline and every pin (direction, use, layers and
shapes) of two LEF abstracts of one block, and writes a report whose last
line is PASS or FAIL.

    compare_lef_pins.py RELEASED.lef NEW.lef --report FILE [--selftest]

With --selftest the new abstract is read with one pin shape moved by one
grid step, and the comparison must fail on exactly that pin."""

import argparse
import re
import sys
from pathlib import Path

SHOWN = 10


class LefError(Exception):
    pass


def read_pins(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise LefError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise LefError(f"{path}: pin {name} has a shape before any layer")
                shapes.append((layer, tuple(round(float(value) * 10000) for value in words[1:5])))
            elif words[0] == "POLYGON":
                shapes.append((layer, tuple(round(float(value) * 10000) for value in words[1:])))
        if not shapes:
            raise LefError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    if not pins:
        raise LefError(f"{path}: no pins")
    return (size.group(1), size.group(2)), pins


def compare(released, new):
    problems = []
    if released[0] != new[0]:
        problems.append(f"outline {released[0][0]} x {released[0][1]} became {new[0][0]} x {new[0][1]}")
    old_pins, new_pins = released[1], new[1]
    for name in sorted(set(old_pins) - set(new_pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            problems.append(f"pin {name} differs")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--report", required=True)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    lines = []
    try:
        released = read_pins(arguments.released)
        new = read_pins(arguments.new)
        if arguments.selftest:
            name = sorted(new[1])[0]
            direction, use, shapes = new[1][name]
            layer, box = shapes[0]
            moved = (layer, (box[0] + 10, box[1], box[2] + 10, box[3]))
            new[1][name] = (direction, use, tuple(sorted((moved,) + shapes[1:])))
        problems = compare(released, new)
        lines.append(f"released: {arguments.released}, {len(released[1])} pins")
        lines.append(f"new: {arguments.new}, {len(new[1])} pins")
        lines.extend(f"FAIL  {problem}" for problem in problems[:SHOWN])
        if len(problems) > SHOWN:
            lines.append(f"      and {len(problems) - SHOWN} more")
        if arguments.selftest:
            passed = problems == [f"pin {name} differs"]
            lines.append(f"{'PASS' if passed else 'FAIL'}  bad input: pin {name} moved by one step is named")
        else:
            passed = not problems
            lines.append(f"{'PASS' if passed else 'FAIL'}  outline and {len(new[1])} pins equal")
    except (LefError, OSError, ValueError) as error:
        lines.append(f"FAIL  {error}")
        passed = False
    lines.append("PASS" if passed else "FAIL")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
