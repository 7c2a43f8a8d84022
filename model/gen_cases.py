#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test cases for the top-level testbench
# ============================================================================

import copy
import math
import random
import shutil
import sys
from pathlib import Path

from sao_model import (
    ADDR_BITCOST, ADDR_COMMIT, ADDR_CTRL, ADDR_SCALE, BITCOST_WORDS, CB, CLASS_NEIGHBOURS, CR, KIND_BAND,
    KIND_EDGE, LUMA, OFF, WIDTH, Params, SaoEngine, choose_single, ctu_beats, edge_category, make_header,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATED = "model/gen_cases.py (python3 model/gen_cases.py rewrites every case folder)"
CTRL_ALL = 0x7


# ============================================================================
# Synthetic pictures
# ============================================================================

def clip(value):
    return max(0, min(1023, value))


class Picture:
    """Smooth deblocked picture with texture, and an original shaped by per-CTU true offsets."""

    def __init__(self, seed):
        self.seed = seed
        rng = random.Random(f"{seed}-picture")
        self.phase = [rng.uniform(0, 2 * math.pi) for _ in range(6)]
        self.period = [rng.uniform(70, 220) for _ in range(6)]

    def smooth(self, component, x, y):
        p, t = self.phase, self.period
        if component == LUMA:
            return (512 + 170 * math.sin(2 * math.pi * x / t[0] + p[0]) * math.cos(2 * math.pi * y / t[1] + p[1])
                    + 80 * math.sin(2 * math.pi * (x + y) / t[2] + p[2]))
        shift = 3 * component
        return (512 + 45 * math.sin(2 * math.pi * x / (t[3] / 2) + p[3] + shift)
                + 35 * math.cos(2 * math.pi * y / (t[4] / 2) + p[4] - shift))

    def deblocked(self, col, row):
        planes = []
        for component in (LUMA, CB, CR):
            width = WIDTH[component]
            rng = random.Random(f"{self.seed}-texture-{col}-{row}-{component}")
            texture = 5.0 if component == LUMA else 3.0
            planes.append([[clip(round(self.smooth(component, col * width + x, row * width + y)
                                       + rng.gauss(0, texture)))
                            for x in range(width)] for y in range(width)])
        return planes

    def original(self, col, row, deblocked, truth, noise=2.5):
        planes = []
        for component in (LUMA, CB, CR):
            rng = random.Random(f"{self.seed}-noise-{col}-{row}-{component}")
            offsets = true_offsets(deblocked[component], truth[component])
            planes.append([[clip(deblocked[component][y][x] + offsets[y][x] + round(rng.gauss(0, noise)))
                            for x in range(WIDTH[component])] for y in range(WIDTH[component])])
        return planes


def true_offsets(plane, params):
    """Offset that SAO with these parameters would add at each sample, inside one CTU."""
    width = len(plane)
    result = [[0] * width for _ in range(width)]
    if params.kind == KIND_BAND:
        for y in range(width):
            for x in range(width):
                index = ((plane[y][x] >> 5) - params.position) % 32
                if index < 4:
                    result[y][x] = params.offsets[index]
    elif params.kind == KIND_EDGE:
        (ax, ay), (bx, by) = CLASS_NEIGHBOURS[params.position]
        for y in range(1, width - 1):
            for x in range(1, width - 1):
                category = edge_category(plane[y][x], plane[y + ay][x + ax], plane[y + by][x + bx])
                if category:
                    result[y][x] = params.offsets[category - 1]
    return result


def busiest_band(plane):
    counts = [0] * 32
    for line in plane:
        for value in line:
            counts[value >> 5] += 1
    windows = [sum(counts[(p + i) % 32] for i in range(4)) for p in range(32)]
    return windows.index(max(windows))


def edge(edge_class, offsets):
    return Params(KIND_EDGE, edge_class, offsets)


def band(offsets):
    """Band parameters whose position is set from the CTU's own samples."""
    return Params(KIND_BAND, -1, offsets)


def placed(params, plane):
    if params.kind == KIND_BAND and params.position < 0:
        return Params(KIND_BAND, busiest_band(plane), params.offsets)
    return params


def uniform(value):
    return [[[value] * WIDTH[c] for _ in range(WIDTH[c])] for c in range(3)]


# ============================================================================
# Case assembly
# ============================================================================

class Case:
    def __init__(self, name):
        self.name = name
        self.picture = Picture(name)
        self.engine = SaoEngine()
        self.beats = []
        self.decisions = []
        self.ctrl_lines = []
        self.headers = 0
        self.notes = []
        self.truths = {}

    # ---------------------------------------------------------------- stream
    def push(self, beat):
        self.beats.append(beat)
        self.decisions += self.engine.push(beat)

    def header(self, col, row, lambda_value, valid_rows=64):
        self.push(make_header(col, row, valid_rows, lambda_value))
        self.headers += 1

    def planes(self, col, row, truth):
        deblocked = self.picture.deblocked(col, row)
        truth = tuple(placed(truth[c], deblocked[c]) for c in range(3))
        self.truths[(col, row)] = truth
        return deblocked, self.picture.original(col, row, deblocked, truth)

    def ctu(self, col, row, lambda_value, truth=(OFF, OFF, OFF), valid_rows=64, planes=None, beats=None):
        deblocked, original = planes or self.planes(col, row, truth)
        self.header(col, row, lambda_value, valid_rows)
        for beat in ctu_beats(deblocked, original)[:beats]:
            self.push(beat)

    def write_before_next(self, address, data):
        """Register write that the testbench performs between two headers."""
        self.ctrl_lines.append(f"before {self.headers} {address:03X} {data:08X}")
        assert self.engine.write(address, data)

    # ---------------------------------------------------------------- summary
    def counts(self):
        kinds = {"dropped": 0, "merge_left": 0, "merge_up": 0, "new": 0,
                 "luma_off": 0, "luma_band": 0, "luma_edge": 0, "chroma_off": 0, "chroma_band": 0, "chroma_edge": 0}
        classes = set()
        positions = set()
        for decision in self.decisions:
            if decision.dropped:
                kinds["dropped"] += 1
                continue
            if decision.choice != "new":
                kinds["merge_" + decision.choice] += 1
                continue
            kinds["new"] += 1
            enables = decision.descriptor.enables
            for component, prefix in ((LUMA, "luma"), (CB, "chroma")):
                if not enables[component]:
                    continue
                params = decision.new[component]
                kinds[prefix + "_" + ("off", "band", "edge")[params.kind]] += 1
                for part in decision.new[component:component + (2 if component == CB else 1)]:
                    if part.kind == KIND_EDGE:
                        classes.add(part.position)
                    elif part.kind == KIND_BAND:
                        positions.add(part.position)
        return kinds, classes, positions

    def ctu_lines(self, decisions=None):
        lines = []
        for index, decision in enumerate(decisions or self.decisions):
            descriptor = decision.descriptor
            flags = "".join(name for name, on in (("L", descriptor.left_avail), ("U", descriptor.up_avail),
                                                  ("C", descriptor.corner_avail)) if on) or "-"
            if decision.dropped:
                outcome = "dropped"
            else:
                shown = decision.new if decision.choice == "new" else decision.resolved
                outcome = f"{decision.choice} Y {shown[LUMA]} Cb {shown[CB]} Cr {shown[CR]}"
            lines.append(f"ctu            {index} col {descriptor.col} row {descriptor.row} "
                         f"lambda {descriptor.lambda_value} valid_rows {descriptor.valid_rows} "
                         f"ctrl {descriptor.merge_en}{descriptor.chroma_en}{descriptor.luma_en} "
                         f"avail {flags} {outcome}")
        return lines

    # ---------------------------------------------------------------- files
    def write(self, folder=None):
        folder = folder or CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        assert len(self.decisions) == self.headers

        write_lines(folder / "stream.hex", [f"{beat:044x}" for beat in self.beats])
        write_lines(folder / "expect_ec.hex", [f"{d.ec:032x}" for d in self.decisions])
        write_lines(folder / "expect_sf.hex", [f"{d.sf:032x}" for d in self.decisions])
        if self.ctrl_lines:
            write_lines(folder / "ctrl.txt", self.ctrl_lines)

        kinds, classes, positions = self.counts()
        info = [
            f"generated      {GENERATED}",
            f"case           {self.name}",
            "start          engine fresh from core reset, registers at their reset values",
            f"headers        {self.headers}",
            f"beats          {len(self.beats)}",
            f"status         0x{self.engine.status:X}",
        ]
        info += [f"{key:<15}{value}" for key, value in kinds.items()]
        info += [
            f"edge_classes   {' '.join(str(c) for c in sorted(classes)) or '-'}",
            f"band_positions {' '.join(str(p) for p in sorted(positions)) or '-'}",
        ]
        if self.ctrl_lines:
            info.append("ctrl_file      ctrl.txt lines 'before N AAA DDDDDDDD': write hex data DDDDDDDD to hex "
                        "byte address AAA after header N-1 has been accepted and before header N is sent "
                        "(headers counted from 0 in stream.hex order)")
        info += [f"note           {note}" for note in self.notes]
        info += self.ctu_lines()
        write_lines(folder / "info.txt", info)
        return kinds, classes, positions


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# ============================================================================
# Cases
# ============================================================================

EDGE_A = (4, 2, -2, -4)
EDGE_B = (3, 1, -1, -3)
EDGE_C = (5, 2, -2, -5)
BAND_A = (3, 4, -3, -2)
BAND_B = (-3, 2, 4, 3)
BAND_C = (2, 3, -2, -3)


def workload():
    case = Case("workload")
    truths = {
        (0, 0): (edge(0, EDGE_A), band(BAND_C), band(BAND_B)),
        (2, 0): (band(BAND_A), edge(1, EDGE_B), edge(1, EDGE_A)),
        (3, 0): (OFF, OFF, OFF),
        (1, 1): (edge(2, EDGE_C), OFF, OFF),
        (0, 2): (edge(3, EDGE_A), edge(2, EDGE_B), edge(2, EDGE_B)),
        (1, 2): (edge(1, EDGE_B), band(BAND_A), band(BAND_C)),
        (2, 2): (band(BAND_B), OFF, OFF),
        (3, 2): (OFF, edge(3, EDGE_C), edge(3, EDGE_A)),
    }
    # CTUs that repeat a neighbour's true offsets, band positions included
    copies = {(1, 0): (0, 0), (0, 1): (0, 0), (2, 1): (2, 0), (3, 1): (2, 1)}
    lambdas = [60, 75, 90, 45, 120, 55, 100, 80, 65, 140, 35, 110]

    for index, (col, row) in enumerate([(c, r) for r in range(3) for c in range(4)]):
        truth = case.truths[copies[(col, row)]] if (col, row) in copies else truths[(col, row)]
        case.ctu(col, row, lambdas[index], truth)

    kinds, _, _ = case.counts()
    for kind in ("merge_left", "merge_up"):
        assert kinds[kind] >= 1, f"workload has no {kind}"
    for kind in ("edge", "band", "off"):
        assert kinds["luma_" + kind] + kinds["chroma_" + kind] >= 1, f"workload has no {kind}"
    return case


def framing():
    case = Case("framing")
    case.ctu(10, 3, 80, (edge(0, EDGE_A), band(BAND_A), band(BAND_C)))
    case.ctu(11, 3, 85, (edge(1, EDGE_B), OFF, OFF), beats=300)
    case.ctu(12, 3, 90, (band(BAND_B), edge(2, EDGE_C), edge(2, EDGE_C)))
    stray = case.picture.deblocked(16, 3)
    for beat in ctu_beats(stray, stray)[:5]:
        case.push(beat)
    case.header(13, 3, 95)
    case.ctu(14, 3, 100, (edge(3, EDGE_C), OFF, OFF))
    case.ctu(125, 3, 105, (edge(0, EDGE_A), OFF, OFF))
    case.ctu(15, 3, 110, (band(BAND_A), band(BAND_B), OFF))
    case.notes.append("(11,3) is cut after 300 sample beats, (12,3) is followed by 5 stray sample beats, "
                      "(13,3) is header-only, column 125 is a bad header with 768 sample beats")
    return case


def edges():
    case = Case("edges")
    truths = [(edge(k % 4, EDGE_A), band(BAND_C), edge(k % 4, EDGE_B)) if k % 2 == 0 else
              (band(BAND_A), edge(k % 4, EDGE_C), edge(k % 4, EDGE_C)) for k in range(9)]
    positions = [(0, 0), (1, 0), (119, 0), (0, 1), (1, 1), (119, 1), (0, 67), (1, 67), (119, 67)]
    for index, (col, row) in enumerate(positions):
        valid_rows = 32 if row == 67 else 64
        deblocked, original = case.planes(col, row, truths[index])
        if valid_rows < 64:
            # Rows past the picture carry wild data that must stay out of every bin
            rng = random.Random(f"edges-padding-{col}")
            for component in (LUMA, CB, CR):
                first = valid_rows if component == LUMA else (valid_rows + 1) >> 1
                for y in range(first, WIDTH[component]):
                    for x in range(WIDTH[component]):
                        deblocked[component][y][x] = rng.randrange(1024)
                        original[component][y][x] = rng.randrange(1024)
        case.ctu(col, row, 50 + 10 * index, valid_rows=valid_rows, planes=(deblocked, original))
    case.notes.append("row 67 is the last picture row with 32 valid luma rows, its padding rows hold random data")
    return case


def chroma_split():
    case = Case("chroma_split")
    layout = [
        ((0, 0), edge(1, (4, 2, -2, -4)), band((3, 3, -3, -3)), 70),
        ((2, 0), edge(2, (6, 3, -3, -6)), band((2, 2, -2, -2)), 70),
        ((4, 0), edge(0, (2, 1, -1, -2)), band((5, 4, -4, -5)), 70),
        ((6, 0), edge(3, (2, 1, -1, -2)), band((6, 5, -5, -6)), 70),
        ((8, 0), edge(1, (4, 2, -2, -4)), edge(1, (3, 2, -2, -3)), 70),
    ]
    for (col, row), cb, cr, lambda_value in layout:
        case.ctu(col, row, lambda_value, (edge(0, EDGE_B), cb, cr))

    splits = 0
    for decision in case.decisions:
        assert decision.choice == "new"
        alone = [choose_single(decision.search[c], decision.rate)[0] for c in (CB, CR)]
        joint = decision.new[CB]
        descriptor = decision.descriptor
        case.notes.append(f"({descriptor.col},{descriptor.row}) Cb alone {alone[0]}, Cr alone {alone[1]}, "
                          f"joint {decision.new[CB]} and {decision.new[CR]}")
        if alone[0].kind == KIND_EDGE and alone[1].kind == KIND_BAND:
            assert joint.kind != alone[0].kind or joint.kind != alone[1].kind
            splits += 1
        else:
            assert alone[0].kind == alone[1].kind == joint.kind
    assert splits >= 3 and splits < len(case.decisions)
    return case


def extremes():
    case = Case("extremes")

    # Flat, zero error, lambda 0
    case.ctu(0, 0, 0, planes=(uniform(512), uniform(512)))

    # Largest positive and negative errors
    case.ctu(1, 0, 65535, planes=(uniform(0), uniform(1023)))
    case.ctu(2, 0, 300, planes=(uniform(1023), uniform(0)))

    # Checkerboard of 0 and 1023 against its inverse
    board = [[[1023 * ((x + y) & 1) for x in range(WIDTH[c])] for y in range(WIDTH[c])] for c in range(3)]
    inverse = [[[1023 - value for value in line] for line in plane] for plane in board]
    case.ctu(3, 0, 1000, planes=(board, inverse))

    # Enables off one at a time
    truth = (edge(2, EDGE_C), OFF, OFF)
    case.write_before_next(ADDR_CTRL, 0x6)
    case.ctu(0, 1, 90, (edge(1, EDGE_A), band(BAND_A), band(BAND_B)))
    case.write_before_next(ADDR_CTRL, 0x5)
    case.ctu(1, 1, 90, truth)

    # Confirm that this CTU would merge with merge_en set
    trial = copy.deepcopy(case)
    trial.engine.write(ADDR_CTRL, CTRL_ALL)
    trial.ctu(2, 1, 90, truth)
    would = trial.decisions[-1].choice
    assert would != "new"
    case.write_before_next(ADDR_CTRL, 0x3)
    case.ctu(2, 1, 90, truth)
    case.notes.append(f"(2,1) would choose merge {would} with merge_en set")

    case.write_before_next(ADDR_CTRL, CTRL_ALL)
    case.ctu(3, 1, 90, truth)
    return case


TABLE_B_SCALE = 0x08
TABLE_B_BITCOST = [2 + m // 4 for m in range(32)] + [2, 2, 3, 3, 6, 3, 2, 2]


def commit():
    layout = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)]
    lambdas = [420, 380, 460, 400, 440, 360]
    truths = [(edge(0, (2, 1, -1, -2)), band((2, 1, -1, -2)), band((1, 2, -2, -1))),
              (band((2, 2, -1, -2)), edge(1, (2, 1, -1, -2)), edge(1, (1, 1, -1, -2))),
              (edge(2, (2, 1, -1, -2)), OFF, OFF),
              (edge(3, (2, 1, -1, -2)), edge(3, (2, 1, -1, -1)), edge(3, (1, 1, -1, -2))),
              (band((-2, 1, 2, 1)), band((2, 1, -1, -2)), band((1, 1, -2, -2))),
              (edge(1, (2, 2, -2, -2)), edge(2, (1, 1, -1, -1)), edge(2, (2, 1, -1, -1)))]

    def run(switch):
        case = Case("commit")
        for index, (col, row) in enumerate(layout):
            if index == switch:
                for address, data in table_b_writes():
                    assert case.engine.write(address, data)
                assert case.engine.write(ADDR_COMMIT, 1)
            case.ctu(col, row, lambdas[index], truths[index])
        return case

    plain = run(None)
    variants = {n: run(n) for n in range(1, len(layout))}
    for n, variant in variants.items():
        changed = sum(a.ec != b.ec or a.sf != b.sf for a, b in zip(plain.decisions, variant.decisions))
        assert changed > 0
        plain.notes.append(f"variant s{n} differs from the plain expectation in {changed} of {len(layout)} CTUs")
    return plain, variants


def table_b_writes():
    writes = [(ADDR_SCALE, TABLE_B_SCALE)]
    for word in range(BITCOST_WORDS):
        writes.append((ADDR_BITCOST + 4 * word,
                       sum(TABLE_B_BITCOST[4 * word + j] << (8 * j) for j in range(4))))
    return writes


def after_reset():
    case = Case("after_reset")
    case.ctu(41, 5, 70, (edge(1, EDGE_A), band(BAND_A), band(BAND_B)))
    case.ctu(40, 6, 85, (band(BAND_C), edge(0, EDGE_B), edge(0, EDGE_B)))
    case.ctu(41, 6, 95, (edge(1, EDGE_A), band(BAND_A), band(BAND_B)))
    assert not case.decisions[1].descriptor.up_avail
    assert case.decisions[2].descriptor.left_avail and case.decisions[2].descriptor.up_avail
    return case


# ============================================================================
# Main
# ============================================================================

def write_commit(plain, variants):
    folder = CASES / "commit"
    kinds = plain.write(folder)
    for n, variant in variants.items():
        write_lines(folder / f"expect_ec.s{n}.hex", [f"{d.ec:032x}" for d in variant.decisions])
        write_lines(folder / f"expect_sf.s{n}.hex", [f"{d.sf:032x}" for d in variant.decisions])
    lines = [f"{address:03X} {data:08X}" for address, data in table_b_writes()] + ["COMMIT"]
    write_lines(folder / "table_b.txt", lines)

    info = (folder / "info.txt").read_text().splitlines()
    info.insert(5, "table_b        table_b.txt holds staging writes 'AAA DDDDDDDD' and a last line COMMIT "
                   "(write 00000001 to COMMIT) that the testbench performs while the stream runs")
    info.insert(6, "variants       expect_*.sN.hex: CTUs 0 to N-1 priced with the reset table and CTUs N to 5 "
                   "with table B (CTUs counted from 0), plain expect_*.hex: never switched")
    for n, variant in variants.items():
        info += [line.replace("ctu  ", f"s{n}_ctu", 1) for line in variant.ctu_lines()]
    write_lines(folder / "info.txt", info)
    return kinds


def main():
    results = {}
    for build in (workload, framing, edges, chroma_split, extremes, after_reset):
        case = build()
        results[case.name] = (case.headers, case.write())
    plain, variants = commit()
    results["commit"] = (plain.headers, write_commit(plain, variants))

    for name, (headers, (kinds, classes, positions)) in results.items():
        shown = " ".join(f"{key}={value}" for key, value in kinds.items() if value)
        print(f"{name:<13} ctus={headers:<3} {shown} classes={sorted(classes)} positions={sorted(positions)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
