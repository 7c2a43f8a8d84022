#!/usr/bin/env python3
# =============================================================================
# check_vt.py  Threshold-voltage mix of the standard cells
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "vt"

SLVT_LIMIT = 0.25

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|TAPCELL|DECAP)")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "genvar", "generate", "endgenerate", "specify", "endspecify", "initial", "always",
}


class CheckError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


INSTANCE = re.compile(
    r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)


def read_verilog(path):
    """Counts cell instances of the top module, with submodules expanded."""
    text = strip_verilog(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        cells = Counter()
        header_done = False
        for statement in body.split(";"):
            statement = statement.strip()
            if not header_done:
                # the port list ends with the first semicolon
                header_done = True
                continue
            if not statement:
                continue
            word = statement.split(None, 1)[0].split("(")[0]
            if word in VERILOG_KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{path}: module {name}: cannot parse '{statement[:80]}'")
            cells[instance.group(1)] += 1
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path}: no module found")

    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {tops}")

    def expand(name, depth):
        if depth > 64:
            raise CheckError(f"{path}: module hierarchy too deep at {name}")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[cell] += count
        return total

    return tops[0], expand(tops[0], 0)


def read_def(path):
    design = None
    cells = Counter()
    declared = None
    inside = False
    pending = ""
    with path.open() as handle:
        for line in handle:
            stripped = line.strip()
            if design is None and stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            if not inside:
                if stripped.startswith("COMPONENTS "):
                    declared = int(stripped.split()[1])
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending += " " + stripped
            if ";" not in stripped:
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise CheckError(f"{path}: cannot parse component '{' '.join(fields)[:80]}'")
            cells[fields[2]] += 1
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if sum(cells.values()) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {sum(cells.values())} read")
    return design or path.stem, cells


def odb_to_def(path):
    """Writes a DEF of an OpenROAD database under build/checks."""
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad not found, cannot read " + str(path))
    WORK.mkdir(parents=True, exist_ok=True)
    target = WORK / (path.stem + ".def")
    script = WORK / (path.stem + ".write_def.tcl")
    script.write_text(f"read_db {{{path}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not target.exists():
        raise CheckError(f"openroad could not write a DEF of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return target


# =============================================================================
# Count
# =============================================================================

def design_macros():
    try:
        return set(json.loads((ROOT / "design.json").read_text())["macros"] or [])
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"design.json gives no macro list: {error}")


def classify(cells, macros):
    flavours = Counter()
    excluded = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        if cell in macros:
            excluded["macro"] += count
            continue
        match = FLAVOUR_PATTERN.search(cell)
        if not match:
            unknown[cell] += count
        elif PHYSICAL_PATTERN.match(cell):
            excluded["fill and tap"] += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count
    return flavours, excluded, unknown


def report(source, design, flavours, excluded, unknown):
    total = sum(flavours.values())
    print(f"check_vt: {source} (design {design})")
    print(f"  {'flavour':<22}{'cells':>10}{'share':>10}")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        share = flavours[name] / total if total else 0.0
        print(f"  {name:<22}{flavours[name]:>10}{share:>10.2%}")
    print(f"  {'counted':<22}{total:>10}")
    for name, count in sorted(excluded.items()):
        label = "excluded " + name
        print(f"  {label:<22}{count:>10}")
    for cell, count in sorted(unknown.items()):
        print(f"  unknown cell {cell} x{count}")

    failures = []
    if total == 0:
        failures.append("no standard cell counted")
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of cells that are neither ASAP7 nor a listed macro")
    if total and flavours["SLVT"] / total > SLVT_LIMIT:
        failures.append(f"SLVT is {flavours['SLVT'] / total:.2%} of cells, over the {SLVT_LIMIT:.0%} limit")
    for failure in failures:
        print(f"check_vt: {failure}")
    return not failures


def check(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    if path.suffix == ".odb":
        design, cells = read_def(odb_to_def(path))
    elif path.suffix == ".def":
        design, cells = read_def(path)
    elif path.suffix in (".v", ".sv"):
        design, cells = read_verilog(path)
    else:
        raise CheckError(f"{path}: expected a .v, .def or .odb file")
    return report(path, design, *classify(cells, design_macros()))


# =============================================================================
# Self-test
# =============================================================================

def selftest():
    """A netlist of 20 cells, 6 of them SLVT (30%), must fail."""
    WORK.mkdir(parents=True, exist_ok=True)
    path = WORK / "slvt_30.v"
    lines = ["module slvt_30 (a, y);", "  input a;", "  output y;", "  wire [20:0] n;",
             "  assign n[0] = a;"]
    for index in range(20):
        flavour = "SL" if index < 6 else ("L" if index % 2 else "R")
        lines.append(f"  BUFx2_ASAP7_75t_{flavour} u_buffer_{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines += ["  TAPCELL_ASAP7_75t_R u_tap ();", "  FILLERxp5_ASAP7_75t_R u_fill ();",
              "  assign y = n[20];", "endmodule", ""]
    path.write_text("\n".join(lines))
    passed = check(path)
    if passed:
        print("check_vt: the 30% SLVT netlist was not caught")
        return False
    print("check_vt: the 30% SLVT netlist was caught")
    return True


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist, DEF or database")
    parser.add_argument("design", nargs="*", help=".v, .def or .odb")
    parser.add_argument("--selftest", action="store_true", help="expect a 30%% SLVT netlist to fail")
    arguments = parser.parse_args()
    if not arguments.design and not arguments.selftest:
        parser.error("give a design file or --selftest")

    passed = True
    try:
        if arguments.selftest:
            passed = selftest() and passed
        for design in arguments.design:
            passed = check(design) and passed
    except (CheckError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"check_vt: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
