#!/usr/bin/env python3
# =============================================================================
# eco1_spef.py  Extracted parasitics without the ECO's touched nets
# =============================================================================
"""Copies a SPEF file without the D_NET sections of the nets listed in NETS
(one name a line, as the database spells it), so that those nets keep the
estimate that the session already holds when the copy is read.

    eco1_spef.py SPEF NETS OUT

Names are compared with their escapes removed. Prints how many listed nets
were left out and how many the file does not hold (the ECO's new nets)."""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listed, target = sys.argv[1:]
    with open(listed) as file:
        wanted = {plain(line.strip()) for line in file if line.strip()}

    names = {}
    left_out = set()
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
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
                if name in wanted:
                    left_out.add(name)
                    skipping = True
                    continue
            out.write(line)
    if skipping:
        sys.exit(f"eco1_spef: {source} ends inside a D_NET section")
    print(f"eco1_spef: {len(left_out)} of {len(wanted)} listed nets left out, "
          f"{len(wanted - left_out)} not in {source}")


if __name__ == "__main__":
    main()
