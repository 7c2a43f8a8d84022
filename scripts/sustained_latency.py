#!/usr/bin/env python3
# ============================================================================
# sustained_latency.py  Long full-rate stream for the latency figure
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from gen_cases import BAND_A, EDGE_A, OFF, Case, band, edge  # noqa: E402

# One picture row of 120 CTUs and the start of the next, so that the up
# merge and the row change are in the stream as well as the steady state
CTUS = 134
COLUMNS = 120


def main():
    folder = Path(sys.argv[1]) / "workload"
    case = Case("workload")
    truths = [(edge(0, EDGE_A), band(BAND_A), OFF), (band(BAND_A), OFF, edge(1, EDGE_A)), (OFF, OFF, OFF)]
    for index in range(CTUS):
        case.ctu(index % COLUMNS, index // COLUMNS, 40 + 7 * (index % 13), truths[index % 3])
    case.write(folder)
    print(f"sustained_latency: {case.headers} CTUs, {len(case.beats)} beats in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
