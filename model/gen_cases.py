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
    KIND_EDGE, LUMA, OFF, PAIRS, WIDTH, Params, SaoEngine, best_offset, choose_single, clear_cuts, ctu_beats,
    edge_category, make_header, make_sample_beat,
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
        self.register_lines = []
        self.headers = 0
        self.notes = []
        self.truths = {}
        self.handoff_stop = None
        self.cut_summary = None

    # ---------------------------------------------------------------- stream
    def push(self, beat):
        self.beats.append(beat)
        self.decisions += self.engine.push(beat)

    def stray(self, count):
        """Sample beats where a header is due, which the engine discards."""
        for _ in range(count):
            self.push(make_sample_beat([(512, 512)] * PAIRS))

    def header(self, col, row, lambda_value, valid_rows=64, cuts=(0, 0)):
        self.push(make_header(col, row, valid_rows, lambda_value, *cuts))
        self.headers += 1

    def planes(self, col, row, truth):
        deblocked = self.picture.deblocked(col, row)
        truth = tuple(placed(truth[c], deblocked[c]) for c in range(3))
        self.truths[(col, row)] = truth
        return deblocked, self.picture.original(col, row, deblocked, truth)

    def ctu(self, col, row, lambda_value, truth=(OFF, OFF, OFF), valid_rows=64, planes=None, beats=None,
            cuts=(0, 0)):
        deblocked, original = planes or self.planes(col, row, truth)
        self.header(col, row, lambda_value, valid_rows, cuts)
        for beat in ctu_beats(deblocked, original)[:beats]:
            self.push(beat)

    def write_before_stream(self, address, data):
        """Register write that the testbench performs before the stream starts."""
        assert not self.beats
        self.register_lines.append(f"{address:03X} {data:08X}")
        assert self.engine.write(address, data)

    def commit_before_stream(self):
        assert not self.beats
        self.register_lines.append("COMMIT")
        assert self.engine.write(ADDR_COMMIT, 1)

    def luma_handoff(self):
        """The testbench holds the stream here until the CTU's luma handoff has taken the commit."""
        assert self.handoff_stop is None and self.engine.commit_pending
        self.handoff_stop = len(self.beats)
        self.engine.luma_handoff()
        assert not self.engine.commit_pending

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

    def uncut_decisions(self):
        """Decisions for the same stream with both cut bits at 0, as release 1.0.1 gives them."""
        assert not self.ctrl_lines and not self.register_lines
        engine = SaoEngine()
        decisions = []
        for beat in self.beats:
            decisions += engine.push(clear_cuts(beat))
        return decisions

    def cut_changes(self):
        """Indices of the CTUs whose beats differ from the uncut stream's."""
        uncut = self.uncut_decisions()
        return [index for index, (decision, plain) in enumerate(zip(self.decisions, uncut))
                if (decision.ec, decision.sf) != (plain.ec, plain.sf)]

    def ctu_lines(self, decisions=None):
        lines = []
        uncut = None
        if decisions is None and any(d.descriptor.left_cut or d.descriptor.up_cut for d in self.decisions):
            uncut = self.uncut_decisions()
        for index, decision in enumerate(decisions or self.decisions):
            descriptor = decision.descriptor
            flags = "".join(name for name, on in (("L", descriptor.left_avail), ("U", descriptor.up_avail),
                                                  ("C", descriptor.corner_avail)) if on) or "-"
            cuts = "".join(name for name, on in (("L", descriptor.left_cut), ("U", descriptor.up_cut)) if on)
            if decision.dropped:
                outcome = "dropped"
            else:
                shown = decision.new if decision.choice == "new" else decision.resolved
                outcome = f"{decision.choice} Y {shown[LUMA]} Cb {shown[CB]} Cr {shown[CR]}"
            if cuts:
                outcome = f"cut {cuts} {outcome}"
            if uncut and (decision.ec, decision.sf) != (uncut[index].ec, uncut[index].sf):
                outcome += f" (uncut {uncut[index].choice})"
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
        if self.register_lines:
            write_lines(folder / "regs.txt", self.register_lines)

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
        if self.register_lines:
            info.append("regs_file      regs.txt lines 'AAA DDDDDDDD' are register writes before the stream, "
                        "and a last line COMMIT asks for 00000001 written to COMMIT after them")
        if self.handoff_stop is not None:
            info.append(f"handoff_stop   {self.handoff_stop} the testbench holds the stream before beat "
                        f"{self.handoff_stop} of stream.hex (counted from 0) until COMMIT reads 0, which the "
                        "luma handoff of the CTU being received makes it do")
        if self.cut_summary:
            info.append(f"cut_changes    {self.cut_summary}")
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
# Bin coverage at lambda 0
# ============================================================================
# With every rate at zero, each chosen bin shows its own E / N as its offset,
# so a count or sum that is off in any bin changes the decision.

BAND_START = {LUMA: 0, CB: 1, CR: 2}
BAND_SMALL_COUNTS = {LUMA: (25, 9, 41), CB: (13, 40, 27), CR: (24, 11, 56)}
COUNTED_BAND = 8
POSITIVE_BAND = 28


def band_window_planes(index, rng):
    """Planes whose samples fall in four bands per component, each band with its own error."""
    deblocked, original, truth = [], [], []
    for component in (LUMA, CB, CR):
        width = WIDTH[component]
        position = (4 * index + BAND_START[component]) % 32
        small = BAND_SMALL_COUNTS[component]
        counts = [small[(i - index) % 4] if (i - index) % 4 < 3 else 0 for i in range(4)]
        counts[counts.index(0)] = width * width - sum(counts)

        samples = []
        offsets = []
        for i in range(4):
            band_index = (position + i) % 32
            error = rng.randint(2, 24) * (1 if (i + index) % 2 == 0 else -1)
            if band_index == POSITIVE_BAND:
                error = abs(error)
            offsets.append(error)
            for _ in range(counts[i]):
                value = 32 * band_index + rng.randrange(32)
                while not 0 <= value + error <= 1023:
                    value = 32 * band_index + rng.randrange(32)
                samples.append((value, error))
            if component == LUMA and band_index == COUNTED_BAND:
                assert counts[i] & 8 and counts[i] < 64
        rng.shuffle(samples)

        deblocked.append([[samples[width * y + x][0] for x in range(width)] for y in range(width)])
        original.append([[sum(samples[width * y + x]) for x in range(width)] for y in range(width)])
        truth.append(Params(KIND_BAND, position, tuple(offsets)))
    return deblocked, original, tuple(truth)


# Motif levels, all inside band 18 so that the band bins see a mean error
# near zero: low < peak < background < pit < high
MOTIF_BACKGROUND = 590
MOTIF_LOW = 580
MOTIF_PEAK = 585
MOTIF_PIT = 595
MOTIF_HIGH = 600
MOTIF_LANE_ERRORS = (30, 10, 5, 27, 3, 28, 11, 2)
NEIGHBOURS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def motif_planes(edge_class, peak):
    """Luma with isolated peaks (or pits) that only one edge class sees as category 4 (or 1).

    Motif centres sit in one lane per motif row, eight lanes over the rows,
    and carry an error that depends on the lane. The other neighbours are
    placed so that no sample but a centre enters that class's bin.
    """
    deblocked = uniform(MOTIF_BACKGROUND)
    errors = [[[0] * WIDTH[c] for _ in range(WIDTH[c])] for c in range(3)]
    pair = CLASS_NEIGHBOURS[edge_class]
    centres = []
    for motif_row in range(15):
        y = 2 + 4 * motif_row
        lane = motif_row % 8
        for strip in range(8):
            x = 8 * strip + lane
            if x < 1 or x > 62:
                continue
            for dx, dy in NEIGHBOURS:
                if (dx, dy) in pair:
                    value = MOTIF_LOW if peak else MOTIF_HIGH
                elif dx and dy and edge_class >= 2:
                    value = MOTIF_BACKGROUND
                else:
                    value = MOTIF_HIGH if peak else MOTIF_LOW
                deblocked[LUMA][y + dy][x + dx] = value
            deblocked[LUMA][y][x] = MOTIF_PEAK if peak else MOTIF_PIT
            error = -MOTIF_LANE_ERRORS[lane] if peak else MOTIF_LANE_ERRORS[lane]
            errors[LUMA][y][x] = error
            centres.append((lane, error))
    original = [[[deblocked[c][y][x] + errors[c][y][x] for x in range(WIDTH[c])] for y in range(WIDTH[c])]
                for c in range(3)]
    return deblocked, original, centres


def bins():
    case = Case("bins")
    rng = random.Random("bins")

    # Eight CTUs cover the 32 bands in each component
    for index in range(8):
        deblocked, original, truth = band_window_planes(index, rng)
        case.ctu(40 + index, 0, 0, planes=(deblocked, original))
        assert case.decisions[-1].new == truth, (index, case.decisions[-1].new, truth)

    # Peaks and pits for each edge class, with no left or up neighbour
    column = 60
    for edge_class in range(4):
        for peak in (True, False):
            deblocked, original, centres = motif_planes(edge_class, peak)
            case.ctu(column, 0, 0, planes=(deblocked, original))
            column += 2
            decision = case.decisions[-1]
            bin_index = 4 * edge_class + (3 if peak else 0)
            count = decision.statistics[LUMA].count[bin_index]
            total = decision.statistics[LUMA].total[bin_index]
            assert count == len(centres) and total == sum(error for _, error in centres)
            params = decision.new[LUMA]
            assert params.kind == KIND_EDGE and params.position == edge_class
            offset = params.offsets[bin_index % 4]
            assert offset != 0 and decision.new[CB] == OFF

            # Every lane's centres move the offset
            for lane in range(8):
                lane_count = sum(1 for centre_lane, _ in centres if centre_lane == lane)
                lane_total = sum(error for centre_lane, error in centres if centre_lane == lane)
                others = best_offset(count - lane_count, total - lane_total, bin_index, decision.rate)[0]
                assert others != offset, (edge_class, peak, lane)

    case.notes.append("every CTU has lambda 0, so each chosen bin shows E / N as its offset")
    case.notes.append(f"in the band CTUs, luma band {COUNTED_BAND} holds a small count with bit 3 set "
                      f"and band {POSITIVE_BAND} has positive errors")
    case.notes.append("the motif CTUs give each lane its own error, so every lane moves the category 1 or 4 offset")
    return case


# ============================================================================
# Column state
# ============================================================================

UP_RIGHT_ABOVE = 520
UP_RIGHT_CENTRE = 600
UP_RIGHT_ERROR = 20


def up_right_planes():
    """A CTU above and a flat CTU whose class 3 offset comes from the top row of lane 7.

    The row above holds 520 at x = 8, 16, ... 56 (bit 8 clear) and 600
    elsewhere. Lane 7 of each strip in row 0 sees 520 as its up-right
    neighbour, category 3 with error -20, except x = 31, whose up-right
    neighbour 600 leaves it in category 0 with error +20.
    """
    above = uniform(UP_RIGHT_CENTRE)
    for x in range(8, 57, 8):
        if x != 32:
            above[LUMA][63][x] = UP_RIGHT_ABOVE
    above[CB] = above[CR] = uniform(512)[CB]

    below = uniform(UP_RIGHT_CENTRE)
    below[CB] = below[CR] = uniform(512)[CB]
    original = copy.deepcopy(below)
    for x in range(7, 56, 8):
        error = UP_RIGHT_ERROR if x == 31 else -UP_RIGHT_ERROR
        original[LUMA][0][x] = UP_RIGHT_CENTRE + error
    return above, below, original


def columns():
    case = Case("columns")

    # Columns 1 and 33 differ only in bit 5 of the up-parameter address
    pair = {1: (edge(1, EDGE_A), band(BAND_A), band(BAND_B)),
            33: (band(BAND_C), edge(2, EDGE_C), edge(2, EDGE_B))}
    planes = {col: case.planes(col, 0, truth) for col, truth in pair.items()}
    for row in (0, 1):
        for col in pair:
            case.ctu(col, row, 300, planes=planes[col])
    assert case.decisions[0].resolved != case.decisions[1].resolved
    assert [d.choice for d in case.decisions[2:]] == ["up", "up"]

    # Column 74 in rows 1 to 8. Every CTU after the first decides differently
    # with and without an up neighbour. One stray beat before some headers
    # moves them by a cycle against the column update before them.
    above, below, original = up_right_planes()
    layout = [
        (1, 200, (above, above), 0, True),
        (2, 200, (above, above), 0, True),
        (3, 0, (below, original), 1, True),
        (4, 100, (below, original), 0, False),
        (5, 200, (below, original), 0, True),
        (6, 200, (below, original), 0, True),
        (7, 100, (below, original), 0, False),
        (8, 200, (below, original), 1, True),
    ]
    sensitive = 0
    for row, lambda_value, planes_74, strays, good in layout:
        case.stray(strays)
        trial = copy.deepcopy(case)
        trial.engine.column_valid[74] = not trial.engine.column_valid[74]
        valid_rows = 64 if good else 0
        trial.ctu(74, row, lambda_value, planes=planes_74, valid_rows=valid_rows)
        case.ctu(74, row, lambda_value, planes=planes_74, valid_rows=valid_rows)
        if good and trial.decisions[-1].ec != case.decisions[-1].ec:
            sensitive += 1
    assert sensitive == 6

    decisions = {d.descriptor.row: d for d in case.decisions if d.descriptor.col == 74}
    assert [decisions[row].descriptor.up_avail for row in (1, 2, 3, 5, 6, 8)] == \
        [False, True, True, False, True, False]
    assert decisions[3].new[LUMA] == Params(KIND_EDGE, 3, (0, 0, -UP_RIGHT_ERROR, 0))

    case.notes.append("(1,1) and (33,1) repeat the samples of (1,0) and (33,0) and merge up")
    case.notes.append("(74,3) is flat with a class 3 offset from the up-right neighbours in the row above")
    case.notes.append("(74,4) and (74,7) are bad headers that take away the up neighbour of (74,5) and (74,8), "
                      "and a stray beat comes before (74,3) and (74,8)")

    slice_boundaries(case)
    return case


# ============================================================================
# Slice and tile boundaries
# ============================================================================
# Columns 90 and 91 repeat one CTU's samples and columns 92 to 94 another's,
# in every row, so that every CTU with a neighbour of the same samples merges
# when no cut bit stops it.

SLICE_LAMBDA = 300
SLICE_TRUTHS = {
    90: (edge(1, EDGE_A), band(BAND_A), band(BAND_B)),
    92: (band(BAND_C), edge(2, EDGE_C), edge(2, EDGE_B)),
}
SLICE_SOURCE = {90: 90, 91: 90, 92: 92, 93: 92, 94: 92}

# Cut bits (left, up) of slices that start at (91,10), (94,10) and (90,11),
# of a tile row that starts at row 12 and of a slice that starts at (92,12).
# (93,12) takes a left cut alone, which no slice layout gives, so that it
# merges up with a merge-left flag that is not coded.
SLICE_CUTS = {
    (91, 10): (1, 0), (94, 10): (1, 0),
    (90, 11): (1, 1), (91, 11): (0, 1), (92, 11): (0, 1), (93, 11): (0, 1), (94, 11): (0, 1),
    (90, 12): (0, 1), (91, 12): (0, 1), (92, 12): (1, 1), (93, 12): (1, 0), (94, 12): (0, 1),
}
BOTH_CUTS = (1, 1)


def slice_boundaries(case):
    first = len(case.decisions)
    planes = {col: case.planes(col, 10, SLICE_TRUTHS[col]) for col in SLICE_TRUTHS}
    for row in (10, 11, 12):
        for col, source in SLICE_SOURCE.items():
            case.ctu(col, row, SLICE_LAMBDA, planes=planes[source], cuts=SLICE_CUTS.get((col, row), (0, 0)))

    # Dropped CTUs with both cut bits, each followed by CTUs that merge. The
    # header-only CTUs make the next header wait in the second queue entry.
    case.ctu(126, 13, SLICE_LAMBDA, planes=planes[90], cuts=BOTH_CUTS)
    case.ctu(90, 13, SLICE_LAMBDA, planes=planes[90])
    case.ctu(91, 13, SLICE_LAMBDA, planes=planes[90])
    case.ctu(95, 13, SLICE_LAMBDA, planes=planes[92], beats=300, cuts=BOTH_CUTS)
    case.ctu(92, 13, SLICE_LAMBDA, planes=planes[92])
    case.header(96, 13, SLICE_LAMBDA, cuts=BOTH_CUTS)
    case.ctu(93, 13, SLICE_LAMBDA, planes=planes[92])
    case.header(97, 13, SLICE_LAMBDA)
    case.ctu(94, 13, SLICE_LAMBDA, planes=planes[92], cuts=(0, 1))

    decisions = case.decisions[first:]
    uncut = case.uncut_decisions()[first:]
    choices = {(d.descriptor.col, d.descriptor.row): (d.choice, plain.choice) for d, plain in zip(decisions, uncut)}
    assert choices[(91, 10)] == choices[(94, 10)] == ("new", "left")
    assert choices[(90, 11)] == choices[(92, 11)] == choices[(90, 12)] == ("new", "up")
    assert choices[(92, 12)] == ("new", "up")
    assert choices[(93, 11)] == ("left", "left")
    assert choices[(93, 12)] == ("up", "left")
    for col, choice in ((90, "up"), (91, "left"), (92, "up"), (93, "up")):
        assert choices[(col, 13)] == (choice, choice), (col, choices[(col, 13)])
    assert choices[(94, 13)] == ("new", "up")
    assert [d.choice for d in decisions if d.descriptor.col > 94] == ["dropped"] * 4

    # A cut changes the decision of a CTU in each bank, for each bit
    changed = {index - first for index in case.cut_changes() if index >= first}
    for bit in ("left_cut", "up_cut"):
        banks = {(first + index) % 2 for index in changed
                 if getattr(decisions[index].descriptor, bit)
                 and not getattr(decisions[index].descriptor, "up_cut" if bit == "left_cut" else "left_cut")}
        assert banks == {0, 1}, (bit, banks)

    case.notes.append("columns 90 to 94 in rows 10 to 13 repeat two CTUs' samples, and their cut bits follow "
                      "slices that start at (91,10), (94,10) and (90,11), a tile row that starts at row 12 "
                      "and a slice that starts at (92,12)")
    case.notes.append("(126,13) is a bad header, (95,13) is cut after 300 sample beats and (96,13) is "
                      "header-only, all with both cut bits, and the CTUs after them merge as without the bits")
    case.notes.append("(93,12) carries a left cut alone and merges up, and (94,13) carries an up cut alone "
                      "and follows the header-only (97,13)")
    case.cut_summary = (f"{len(changed)} CTUs decide otherwise than with both cut bits at 0: "
                        + " ".join(str(first + index) for index in sorted(changed)))


def commit_drop():
    """A pending commit passes dropped CTUs and is taken by the next good one."""
    def run(commit):
        case = Case("commit_drop")
        if commit:
            for address, data in table_b_writes():
                case.write_before_stream(address, data)
            case.commit_before_stream()
        case.ctu(9, 1, 400, (edge(0, EDGE_A), OFF, OFF), valid_rows=0)
        case.ctu(5, 1, 420, (edge(1, EDGE_B), OFF, OFF), beats=200)
        case.ctu(6, 1, 380, (band((2, 2, -1, -2)), edge(1, (2, 1, -1, -2)), edge(1, (1, 1, -1, -2))))
        case.ctu(7, 1, 460, (edge(3, (2, 1, -1, -2)), edge(3, (2, 1, -1, -1)), edge(3, (1, 1, -1, -2))))
        return case

    case = run(True)
    plain = run(False)
    assert [d.choice for d in case.decisions[:2]] == ["dropped", "dropped"]
    assert case.engine.read(ADDR_COMMIT) == (0, True)
    assert case.decisions[2].ec != plain.decisions[2].ec

    # Replay up to the header after the cut CTU: the commit is still pending
    check = SaoEngine()
    for address, data in table_b_writes():
        check.write(address, data)
    check.write(ADDR_COMMIT, 1)
    headers = [i for i, beat in enumerate(case.beats) if (beat >> 175) & 1]
    for beat in case.beats[:headers[2] + 1]:
        check.push(beat)
    assert check.read(ADDR_COMMIT) == (1, True)

    case.notes.append("table B and COMMIT are written before the stream, the bad header (9,1) and (5,1), "
                      "cut after 200 beats, leave the commit pending, and (6,1) is the first CTU priced "
                      "with table B")
    return case


def commit_cut():
    """A pending commit is taken by a CTU that a header ends after its luma handoff."""
    def run(commit):
        case = Case("commit_cut")
        if commit:
            for address, data in table_b_writes():
                case.write_before_stream(address, data)
            case.commit_before_stream()
        case.ctu(5, 1, 420, (edge(1, EDGE_B), band(BAND_A), OFF), beats=700)
        if commit:
            case.luma_handoff()
        case.ctu(6, 1, 380, (band((2, 2, -1, -2)), edge(1, (2, 1, -1, -2)), edge(1, (1, 1, -1, -2))))
        case.ctu(7, 1, 460, (edge(3, (2, 1, -1, -2)), edge(3, (2, 1, -1, -1)), edge(3, (1, 1, -1, -2))))
        return case

    case = run(True)
    plain = run(False)
    assert case.beats == plain.beats
    assert case.decisions[0].choice == "dropped"
    assert case.decisions[1].ec != plain.decisions[1].ec

    case.notes.append("table B and COMMIT are written before the stream, (5,1) is held after 700 sample beats "
                      "until its luma handoff has taken the commit and is then ended by the header of (6,1), "
                      "and (6,1) is priced with table B")
    return case


HEADER_CHAIN = [
    ("header", 30, 1), ("header", 31, 1), ("header", 32, 1),
    ("ctu", 20, 2), ("header", 21, 2), ("header", 22, 2), ("header", 23, 2), ("header", 24, 2),
    ("ctu", 25, 2), ("ctu", 21, 3), ("ctu", 22, 3),
]


def header_chain():
    """Header-only CTUs in a row, at the start of the stream and after a complete CTU."""
    case = Case("header_chain")
    truths = [(edge(0, EDGE_A), band(BAND_C), band(BAND_B)), (band(BAND_A), edge(1, EDGE_B), edge(1, EDGE_A)),
              (edge(2, EDGE_C), OFF, OFF), (edge(3, EDGE_A), edge(2, EDGE_B), edge(2, EDGE_B))]
    for index, (kind, col, row) in enumerate(HEADER_CHAIN):
        lambda_value = 60 + 10 * index
        if kind == "header":
            case.header(col, row, lambda_value)
        else:
            case.ctu(col, row, lambda_value, truths.pop(0))
    assert [d.choice == "dropped" for d in case.decisions] == [kind == "header" for kind, _, _ in HEADER_CHAIN]
    assert not case.decisions[9].descriptor.up_avail and case.decisions[10].descriptor.left_avail
    case.notes.append("three header-only CTUs open the stream and four follow (20,2), so each of them is ended "
                      "by the next header, and (21,3) and (22,3) find their up neighbours dropped")
    return case


# A CTU ended early delays the next pass by its flush, and each CTU taken
# back to back after that puts its input 4 cycles further ahead of its pass
# (770 against 774 cycles), until the beat that completes a CTU waits for
# that CTU's pass. A cut after 588 sample beats, in the Cb rows, gives the
# longest delay of the cuts tried (144 cycles in the engine's schedule), and
# after it the 13th CTU is the first whose completing beat waits. HOLD_CTUS
# leaves eleven more after it.
HOLD_CUT = 588
HOLD_CTUS = 24


def hold():
    """A complete CTU, one cut after HOLD_CUT sample beats, then HOLD_CTUS CTUs back to back along the row."""
    case = Case("hold")
    truths = [(edge(0, EDGE_A), band(BAND_A), OFF), (band(BAND_A), OFF, edge(1, EDGE_A)), (OFF, OFF, OFF)]
    case.ctu(0, 0, 60, truths[0])
    case.ctu(1, 0, 70, truths[1], beats=HOLD_CUT)
    for index in range(HOLD_CTUS):
        case.ctu(2 + index, 0, 40 + 7 * (index % 13), truths[index % 3])
    assert [d.dropped for d in case.decisions] == [False, True] + [False] * HOLD_CTUS
    case.notes.append(f"(1,0) is cut after {HOLD_CUT} sample beats by the header of (2,0); the {HOLD_CTUS} CTUs "
                      "from (2,0) on are sent back to back")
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
    for build in (workload, framing, edges, chroma_split, extremes, after_reset, bins, columns, commit_drop,
                  commit_cut, header_chain, hold):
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
