#!/usr/bin/env python3
# =============================================================================
# eco1_design.py  Design description of the ECO 1 patched copy
# =============================================================================
"""Writes the design JSON of the patched copy, with every path taken from the
project's root, for signoff runs of signoff/sao_engine_eco1.toml.

    eco1_design.py COPY OUTPUT

COPY is the patched copy's folder relative to the project's root. The copy's
bench replays the copy's own cases (+cases=COPY/tests/cases/), and the
specification stays the project's, which describes both releases."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    copy = sys.argv[1].rstrip("/")
    output = Path(sys.argv[2])
    design = json.loads((Path(copy) / "design.json").read_text())

    def moved(path):
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases/" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(path).exists():
            sys.exit(f"eco1_design: {path} does not exist")
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
