#!/usr/bin/env python3
# =============================================================================
# eco1_spef.py  Extracted parasitics with the ECO's touched nets estimated
# =============================================================================
"""Copies a SPEF file without the D_NET sections of the nets listed in NETS
(one name a line, as the database spells it). Given ESTIMATE, only the
listed nets that it holds are left out, and their sections from it are
appended in the units of SPEF.

    eco1_spef.py SPEF NETS OUT [ESTIMATE]

A session that reads a SPEF keeps no other parasitic, and a net that the
file lacks has only its pin loads. ESTIMATE is a file that
estimate_parasitics -spef_file wrote, with full names and no name map; it
has no section for a clock net, which keeps its section of SPEF.

Names are compared with their escapes removed. Prints how many listed nets
were left out of SPEF, how many sections came from ESTIMATE, and how many
listed nets have a section in neither file (without ESTIMATE: the listed
nets that SPEF does not hold, which are the ECO's new nets)."""

import re
import sys

UNIT = re.compile(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)")
SCALE = {"C": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
         "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def units(line, found):
    match = UNIT.match(line)
    if match:
        kind, value, unit = match.groups()
        if unit.upper() not in SCALE[kind]:
            raise SpefError(f"unknown unit {unit} in '{line.strip()}'")
        found[kind] = float(value) * SCALE[kind][unit.upper()]


def number(text, factor):
    return f"{float(text) * factor:.6g}"


def estimate_sections(path, wanted, factors):
    """The D_NET sections of the wanted nets, converted to the target units."""
    found = {}
    sections = {}
    section = None
    part = None
    with open(path) as spef:
        for line in spef:
            if section is None:
                units(line, found)
                if line.startswith("*NAME_MAP"):
                    raise SpefError(f"{path} has a name map; an estimate has full names")
                if line.startswith("*D_NET"):
                    fields = line.split()
                    name = plain(fields[1])
                    if name not in wanted:
                        continue
                    if set(found) != {"C", "R"}:
                        raise SpefError(f"{path} gives no C_UNIT or R_UNIT before its first D_NET")
                    c = found["C"] / factors["C"]
                    r = found["R"] / factors["R"]
                    section = [f"*D_NET {fields[1]} {number(fields[2], c)}\n"]
                    part = None
                    current = name
                continue
            stripped = line.strip()
            if stripped.startswith("*END"):
                section.append(line)
                sections[current] = section
                section = None
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                part = stripped
                section.append(line)
                continue
            fields = stripped.split()
            if part == "*CAP" and len(fields) in (3, 4):
                fields[-1] = number(fields[-1], c)
                section.append(" ".join(fields) + "\n")
            elif part == "*RES" and len(fields) == 4:
                fields[-1] = number(fields[-1], r)
                section.append(" ".join(fields) + "\n")
            elif part == "*CONN" and fields and fields[0] in ("*I", "*P") and "*L" not in fields:
                section.append(line)
            elif not fields:
                section.append(line)
            else:
                raise SpefError(f"{path}: unread line in the section of {current}: '{stripped}'")
    if section is not None:
        raise SpefError(f"{path} ends inside a D_NET section")
    return sections


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, listed, target = sys.argv[1:4]
    estimate = sys.argv[4] if len(sys.argv) == 5 else None
    with open(listed) as file:
        wanted = {plain(line.strip()) for line in file if line.strip()}

    names = {}
    left_out = set()
    factors = {}
    in_map = False
    skipping = False
    added = {}
    try:
        if estimate:
            with open(source) as spef:
                for line in spef:
                    units(line, factors)
                    if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                        break
            if set(factors) != {"C", "R"}:
                raise SpefError(f"{source} gives no C_UNIT or R_UNIT before its name map")
            added = estimate_sections(estimate, wanted, factors)
        drop = set(added) if estimate else wanted
        with open(source) as spef, open(target, "w") as out:
            for line in spef:
                if skipping:
                    if line.startswith("*END"):
                        skipping = False
                    continue
                units(line, factors)
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and " " in line:
                    key, _, name = line.rstrip("\n").partition(" ")
                    names[key] = plain(name)
                elif in_map and line.strip() and not line.startswith("*"):
                    in_map = False
                if line.startswith("*D_NET"):
                    in_map = False
                    key = line.split()[1]
                    name = names.get(key, plain(key))
                    if name in drop:
                        left_out.add(name)
                        skipping = True
                        continue
                out.write(line)
            if skipping:
                raise SpefError(f"{source} ends inside a D_NET section")
            for name in sorted(added):
                out.write("\n")
                out.writelines(added[name])
    except SpefError as error:
        sys.exit(f"eco1_spef: {error}")
    if estimate:
        kept = (wanted - set(added)) & set(names.values())
        bare = sorted(wanted - set(added) - kept)
        print(f"eco1_spef: {len(added)} of {len(wanted)} listed nets from {estimate}, {len(kept)} kept from "
              f"{source}, {len(bare)} in neither" + (f" ({', '.join(bare[:5])})" if bare else ""))
    else:
        print(f"eco1_spef: {len(left_out)} of {len(wanted)} listed nets left out, "
              f"{len(wanted - left_out)} not in {source}")


if __name__ == "__main__":
    main()
