# ============================================================================
# sao_model.py  Bit-accurate reference model of the SAO engine
# ============================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------- sizes
COLUMNS = 120
CTU_BEATS = 768
PAIRS = 8
BINS = 48
EDGE_BINS = 16
BANDS = 32
MAX_OFFSET = 31
COUNT_WIDTH = 13
SUM_WIDTH = 23
COST_WIDTH = 36

WIDTH = (64, 32, 32)
LUMA, CB, CR = 0, 1, 2

# ---------------------------------------------------------------- rate table indices
RATE_SIGN = 32
RATE_TYPE_OFF = 33
RATE_TYPE_BAND = 34
RATE_TYPE_EDGE = 35
RATE_POSITION = 36
RATE_CLASS = 37
RATE_MERGE_ZERO = 38
RATE_MERGE_ONE = 39

RESET_SCALE = 0x10
RESET_BITCOST = tuple([8 * (m + 1) for m in range(31)] + [248, 8, 8, 16, 16, 40, 16, 8, 8])

# ---------------------------------------------------------------- parameter kinds
KIND_OFF = 0
KIND_BAND = 1
KIND_EDGE = 2

# ---------------------------------------------------------------- register map
ADDR_CTRL = 0x000
ADDR_SCALE = 0x004
ADDR_COMMIT = 0x008
ADDR_STATUS = 0x00C
ADDR_ACTIVE_SCALE = 0x010
ADDR_INFO = 0x014
ADDR_BITCOST = 0x100
ADDR_ACTIVE_BITCOST = 0x200
BITCOST_WORDS = 10
LANES = 8

STATUS_SHORT = 1
STATUS_STRAY = 2
STATUS_HEADER = 4

# Neighbour offsets (dx, dy) of a and b for edge classes 0 to 3
CLASS_NEIGHBOURS = (
    ((-1, 0), (1, 0)),
    ((0, -1), (0, 1)),
    ((-1, -1), (1, 1)),
    ((1, -1), (-1, 1)),
)

# Search order that puts the preferred offset first among equal costs
OFFSET_ORDER = (0,) + tuple(sign * magnitude for magnitude in range(1, MAX_OFFSET + 1) for sign in (1, -1))


def check_cost(value):
    assert -(1 << (COST_WIDTH - 1)) <= value < (1 << (COST_WIDTH - 1)), f"cost {value} exceeds {COST_WIDTH} bits"
    return value


# ============================================================================
# Beat formats
# ============================================================================

def make_header(col, row, valid_rows, lambda_value, left_cut=0, up_cut=0):
    return ((1 << 175) | (lambda_value & 0xFFFF) << 32 | (up_cut & 1) << 25 | (left_cut & 1) << 24
            | (valid_rows & 0x7F) << 16 | (row & 0x7F) << 8 | (col & 0x7F))


def clear_cuts(beat):
    """The same beat as a deblocker of release 1.0 sends it, with bits 24 and 25 at 0."""
    return beat & ~(3 << 24) if is_header(beat) else beat


def make_sample_beat(pairs):
    beat = 0
    for index, (deblocked, original) in enumerate(pairs):
        beat |= ((original & 0x3FF) << 10 | (deblocked & 0x3FF)) << (20 * index)
    return beat


def is_header(beat):
    return (beat >> 175) & 1 == 1


def beat_position(k):
    """Component, strip and row of sample beat k within a CTU."""
    if k < 512:
        return LUMA, k // 64, k % 64
    component = CB if k < 640 else CR
    offset = k - 512 if k < 640 else k - 640
    return component, offset // 32, offset % 32


def ctu_beats(deblocked, original):
    """Sample beats of one CTU from per-component planes indexed [y][x]."""
    beats = []
    for component in (LUMA, CB, CR):
        width = WIDTH[component]
        for strip in range(width // PAIRS):
            for y in range(width):
                pairs = [(deblocked[component][y][8 * strip + i], original[component][y][8 * strip + i])
                         for i in range(PAIRS)]
                beats.append(make_sample_beat(pairs))
    return beats


# ============================================================================
# Parameters and output beats
# ============================================================================

@dataclass(frozen=True)
class Params:
    kind: int = KIND_OFF
    position: int = 0
    offsets: tuple = (0, 0, 0, 0)

    def pack(self):
        value = self.kind | self.position << 2
        for index, offset in enumerate(self.offsets):
            value |= (offset & 0x3F) << (7 + 6 * index)
        return value

    def bins(self):
        if self.kind == KIND_EDGE:
            return [4 * self.position + i for i in range(4)]
        if self.kind == KIND_BAND:
            return [EDGE_BINS + (self.position + i) % BANDS for i in range(4)]
        return []

    def __str__(self):
        if self.kind == KIND_OFF:
            return "off"
        name = "edge" if self.kind == KIND_EDGE else "band"
        return f"{name}{self.position}({','.join(str(o) for o in self.offsets)})"


OFF = Params()


def pack_decision(col, row, merge_left, merge_up, dropped, luma_en, chroma_en, params):
    value = (col & 0x7F) | (row & 0x7F) << 8
    value |= merge_left << 16 | merge_up << 17 | dropped << 18 | luma_en << 19 | chroma_en << 20
    for component, shift in ((LUMA, 22), (CB, 53), (CR, 84)):
        value |= params[component].pack() << shift
    return value


# ============================================================================
# Classification and statistics
# ============================================================================

def sign(value):
    return (value > 0) - (value < 0)


def edge_category(centre, a, b):
    """Edge offset category 0 to 4 of a centre sample against neighbours a and b."""
    return {-2: 1, -1: 2, 0: 0, 1: 3, 2: 4}[sign(centre - a) + sign(centre - b)]


@dataclass
class Statistics:
    count: list = field(default_factory=lambda: [0] * BINS)
    total: list = field(default_factory=lambda: [0] * BINS)

    def add(self, bin_index, error):
        self.count[bin_index] += 1
        self.total[bin_index] += error


def component_statistics(deblocked, errors, height, left_column=None, above_row=None, corner=None,
                         left_avail=False, up_avail=False, corner_avail=False):
    """Bins of one component. Planes are [y][x] over the delivered rows."""
    width = len(deblocked[0])
    statistics = Statistics()

    def neighbour(x, y):
        if x >= 0 and y >= 0:
            return deblocked[y][x]
        if x < 0 and y < 0:
            return corner if corner_avail else None
        if x < 0:
            return left_column[y] if left_avail else None
        return above_row[x] if up_avail else None

    for y in range(height):
        for x in range(width):
            centre = deblocked[y][x]
            error = errors[y][x]
            statistics.add(EDGE_BINS + (centre >> 5), error)

            # Right neighbour or row below not yet delivered
            if x == width - 1 or y == height - 1:
                continue

            for edge_class, ((ax, ay), (bx, by)) in enumerate(CLASS_NEIGHBOURS):
                a = neighbour(x + ax, y + ay)
                b = neighbour(x + bx, y + by)
                if a is None or b is None:
                    continue
                category = edge_category(centre, a, b)
                if category:
                    statistics.add(4 * edge_class + category - 1, error)

    for count, total in zip(statistics.count, statistics.total):
        assert 0 <= count < (1 << COUNT_WIDTH)
        assert -(1 << (SUM_WIDTH - 1)) <= total < (1 << (SUM_WIDTH - 1))
    return statistics


# ============================================================================
# Rate table and offset search
# ============================================================================

def rate_table(lambda_value, scale, bitcost):
    scaled = (lambda_value * scale) >> 4
    assert scaled < (1 << 20)
    rate = [(scaled * cost) >> 3 for cost in bitcost]
    assert all(value < (1 << 25) for value in rate)
    return rate


def allowed_offsets(bin_index):
    if bin_index >= EDGE_BINS:
        return OFFSET_ORDER
    if bin_index % 4 < 2:
        return tuple(o for o in OFFSET_ORDER if o >= 0)
    return tuple(o for o in OFFSET_ORDER if o <= 0)


def offset_distortion(count, total, offset):
    return count * offset * offset - 2 * offset * total


def bin_cost(count, total, offset, rate, band):
    cost = offset_distortion(count, total, offset) + rate[abs(offset)]
    if band and offset != 0:
        cost += rate[RATE_SIGN]
    return check_cost(cost)


def best_offset(count, total, bin_index, rate):
    """Lowest-cost offset of one bin. Ties go to the smaller magnitude, then to the positive offset."""
    band = bin_index >= EDGE_BINS
    best = None
    for offset in allowed_offsets(bin_index):
        cost = bin_cost(count, total, offset, rate, band)
        if best is None or cost < best[1]:
            best = (offset, cost)
    return best


@dataclass
class SearchResult:
    offsets: list
    costs: list
    edge: list
    band: list
    band_position: int

    def edge_params(self, edge_class):
        return Params(KIND_EDGE, edge_class, tuple(self.offsets[4 * edge_class:4 * edge_class + 4]))

    def band_params(self, position):
        return Params(KIND_BAND, position,
                      tuple(self.offsets[EDGE_BINS + (position + i) % BANDS] for i in range(4)))


def search_component(statistics, rate):
    offsets = []
    costs = []
    for bin_index in range(BINS):
        offset, cost = best_offset(statistics.count[bin_index], statistics.total[bin_index], bin_index, rate)
        offsets.append(offset)
        costs.append(cost)

    edge = [check_cost(sum(costs[4 * k:4 * k + 4])) for k in range(4)]
    band = [check_cost(sum(costs[EDGE_BINS + (p + i) % BANDS] for i in range(4))) for p in range(BANDS)]
    band_position = band.index(min(band))
    return SearchResult(offsets, costs, edge, band, band_position)


def lowest_index(values):
    return values.index(min(values))


def choose_single(result, rate):
    """Luma decision: off, then edge, then band, each replacing only on a strictly lower cost."""
    params, cost = OFF, rate[RATE_TYPE_OFF]

    edge_class = lowest_index(result.edge)
    edge_cost = check_cost(result.edge[edge_class] + rate[RATE_TYPE_EDGE] + rate[RATE_CLASS])
    if edge_cost < cost:
        params, cost = result.edge_params(edge_class), edge_cost

    position = result.band_position
    band_cost = check_cost(result.band[position] + rate[RATE_TYPE_BAND] + rate[RATE_POSITION])
    if band_cost < cost:
        params, cost = result.band_params(position), band_cost

    return params, check_cost(cost)


def choose_chroma(cb, cr, rate):
    """Joint Cb and Cr decision with one type and one edge class for both."""
    params, cost = (OFF, OFF), rate[RATE_TYPE_OFF]

    joint_edge = [cb.edge[k] + cr.edge[k] for k in range(4)]
    edge_class = lowest_index(joint_edge)
    edge_cost = check_cost(joint_edge[edge_class] + rate[RATE_TYPE_EDGE] + rate[RATE_CLASS])
    if edge_cost < cost:
        params, cost = (cb.edge_params(edge_class), cr.edge_params(edge_class)), edge_cost

    band_cost = check_cost(cb.band[cb.band_position] + cr.band[cr.band_position]
                           + rate[RATE_TYPE_BAND] + 2 * rate[RATE_POSITION])
    if band_cost < cost:
        params, cost = (cb.band_params(cb.band_position), cr.band_params(cr.band_position)), band_cost

    return params, check_cost(cost)


# ============================================================================
# Merge
# ============================================================================

def params_distortion(params, statistics):
    total = 0
    for bin_index, offset in zip(params.bins(), params.offsets):
        total += offset_distortion(statistics.count[bin_index], statistics.total[bin_index], offset)
    return check_cost(total)


def candidate_distortion(candidate, statistics, enables):
    return check_cost(sum(params_distortion(candidate[c], statistics[c]) for c in range(3) if enables[c]))


def enabled_only(params, enables):
    return tuple(params[c] if enables[c] else OFF for c in range(3))


def merge_decision(new_cost, left, up, statistics, enables, rate):
    """Choice among new, left and up parameters. A candidate is None where it may not be used."""
    merge_zero = rate[RATE_MERGE_ZERO]
    merge_one = rate[RATE_MERGE_ONE]
    flags = (merge_zero if left is not None else 0) + (merge_zero if up is not None else 0)
    costs = {"new": check_cost(new_cost + flags)}
    choice = "new"

    if left is not None:
        costs["left"] = check_cost(candidate_distortion(left, statistics, enables) + merge_one)
        if costs["left"] < costs[choice]:
            choice = "left"

    # Merge-up is coded after a merge-left flag of 0
    if up is not None:
        costs["up"] = check_cost(candidate_distortion(up, statistics, enables)
                                 + (merge_zero if left is not None else 0) + merge_one)
        if costs["up"] < costs[choice]:
            choice = "up"

    return choice, costs


# ============================================================================
# Engine
# ============================================================================

@dataclass
class Descriptor:
    col: int
    row: int
    valid_rows: int
    lambda_value: int
    luma_en: int
    chroma_en: int
    merge_en: int
    bad_header: bool
    left_cut: bool = False
    up_cut: bool = False
    left_avail: bool = False
    up_avail: bool = False
    corner_avail: bool = False

    @property
    def enables(self):
        return (self.luma_en, self.chroma_en, self.chroma_en)

    # Merge flags are coded only inside one slice and tile
    @property
    def left_merge(self):
        return self.left_avail and self.merge_en and not self.left_cut

    @property
    def up_merge(self):
        return self.up_avail and self.merge_en and not self.up_cut


@dataclass
class Ctu:
    descriptor: Descriptor
    deblocked: list
    errors: list
    beats: int = 0
    good: bool = False
    resolved: tuple = (OFF, OFF, OFF)
    left: "Ctu" = None
    right_column: list = None
    above_read: list = None
    rate: list = None


@dataclass
class Decision:
    descriptor: Descriptor
    ec: int
    sf: int
    choice: str
    new: tuple = (OFF, OFF, OFF)
    resolved: tuple = (OFF, OFF, OFF)
    rate: list = None
    statistics: list = None
    search: list = None
    costs: dict = None

    @property
    def dropped(self):
        return self.choice == "dropped"


class SaoEngine:
    """Observable state and function of the engine, fed one accepted beat at a time."""

    def __init__(self):
        self.line_buffer = [[[0] * WIDTH[c] for c in range(3)] for _ in range(COLUMNS)]
        self.up_params = [(OFF, OFF, OFF) for _ in range(COLUMNS)]
        self.reset()

    # ---------------------------------------------------------------- reset
    def reset(self):
        """Core reset. SRAM contents stay but are never read as valid again."""
        self.ctrl = 0x7
        self.staging_scale = RESET_SCALE
        self.staging_bitcost = list(RESET_BITCOST)
        self.active_scale = RESET_SCALE
        self.active_bitcost = list(RESET_BITCOST)
        self.commit_pending = False
        self.status = 0
        self.column_valid = [False] * COLUMNS
        self.current = None
        self.previous = None

    # ---------------------------------------------------------------- registers
    def write(self, address, data):
        """Register write. Returns False where the slave answers ERROR."""
        staging = address == ADDR_SCALE or ADDR_BITCOST <= address < ADDR_BITCOST + 4 * BITCOST_WORDS
        if address % 4:
            return False
        if staging and self.commit_pending:
            return False
        if address == ADDR_CTRL:
            self.ctrl = data & 0x7
        elif address == ADDR_SCALE:
            self.staging_scale = data & 0xFF
        elif address == ADDR_COMMIT:
            self.commit_pending |= bool(data & 1)
        elif address == ADDR_STATUS:
            self.status &= ~data & 0x7
        elif staging:
            word = (address - ADDR_BITCOST) // 4
            for j in range(4):
                self.staging_bitcost[4 * word + j] = (data >> (8 * j)) & 0xFF
        else:
            return False
        return True

    def read(self, address):
        """Register read as (data, okay)."""
        def bitcost_word(table, word):
            return sum(table[4 * word + j] << (8 * j) for j in range(4))

        if address % 4:
            return 0, False
        if address == ADDR_CTRL:
            return self.ctrl, True
        if address == ADDR_SCALE:
            return self.staging_scale, True
        if address == ADDR_COMMIT:
            return int(self.commit_pending), True
        if address == ADDR_STATUS:
            return self.status, True
        if address == ADDR_ACTIVE_SCALE:
            return self.active_scale, True
        if address == ADDR_INFO:
            return LANES, True
        if ADDR_BITCOST <= address < ADDR_BITCOST + 4 * BITCOST_WORDS:
            return bitcost_word(self.staging_bitcost, (address - ADDR_BITCOST) // 4), True
        if ADDR_ACTIVE_BITCOST <= address < ADDR_ACTIVE_BITCOST + 4 * BITCOST_WORDS:
            return bitcost_word(self.active_bitcost, (address - ADDR_ACTIVE_BITCOST) // 4), True
        return 0, False

    # ---------------------------------------------------------------- sample stream
    def push(self, beat):
        """Accept one beat. Returns the decisions that this beat completes, in header order."""
        if is_header(beat):
            decisions = []
            if self.current is not None:
                self.status |= STATUS_SHORT
                decisions.append(self._drop(self.current))
            self._accept_header(beat)
            return decisions

        if self.current is None:
            self.status |= STATUS_STRAY
            return []

        ctu = self.current
        component, strip, y = beat_position(ctu.beats)
        for i in range(PAIRS):
            pair = (beat >> (20 * i)) & 0xFFFFF
            deblocked = pair & 0x3FF
            original = pair >> 10
            ctu.deblocked[component][y][8 * strip + i] = deblocked
            ctu.errors[component][y][8 * strip + i] = original - deblocked
        ctu.beats += 1
        if ctu.beats < CTU_BEATS:
            return []

        self.current = None
        if ctu.descriptor.bad_header:
            return [self._drop(ctu)]
        return [self._process(ctu)]

    def luma_handoff(self):
        """Luma handoff of the CTU being received, before its last beat.

        The model otherwise takes a CTU's luma handoff with its last beat, so
        only a caller that holds the stream inside a CTU needs this. The CTU
        takes a pending commit here even if a header ends it early afterwards.
        """
        if self.current is not None:
            self._take_rate(self.current)

    def _take_rate(self, ctu):
        # A CTU known to be dropped never takes a pending commit
        if ctu.rate is not None or ctu.descriptor.bad_header:
            return
        if self.commit_pending:
            self.active_scale = self.staging_scale
            self.active_bitcost = list(self.staging_bitcost)
            self.commit_pending = False
        ctu.rate = rate_table(ctu.descriptor.lambda_value, self.active_scale, self.active_bitcost)

    def _accept_header(self, beat):
        col = beat & 0x7F
        row = (beat >> 8) & 0x7F
        valid_rows = (beat >> 16) & 0x7F
        lambda_value = (beat >> 32) & 0xFFFF
        left_cut = bool((beat >> 24) & 1)
        up_cut = bool((beat >> 25) & 1)
        bad = col >= COLUMNS or valid_rows == 0 or valid_rows > 64
        if bad:
            self.status |= STATUS_HEADER

        descriptor = Descriptor(col, row, valid_rows, lambda_value,
                                self.ctrl & 1, (self.ctrl >> 1) & 1, (self.ctrl >> 2) & 1, bad, left_cut, up_cut)
        previous = self.previous
        if not bad:
            descriptor.left_avail = (col > 0 and previous is not None and previous.good
                                     and previous.descriptor.col == col - 1 and previous.descriptor.row == row)
            descriptor.up_avail = row > 0 and self.column_valid[col]
            descriptor.corner_avail = descriptor.left_avail and previous.descriptor.up_avail

        planes = [[[0] * WIDTH[c] for _ in range(WIDTH[c])] for c in range(3)]
        errors = [[[0] * WIDTH[c] for _ in range(WIDTH[c])] for c in range(3)]
        self.current = Ctu(descriptor, planes, errors, left=previous if descriptor.left_avail else None)
        self.previous = self.current

    def _drop(self, ctu):
        descriptor = ctu.descriptor
        ctu.left = None
        if descriptor.col < COLUMNS:
            self.column_valid[descriptor.col] = False
        ec = pack_decision(descriptor.col, descriptor.row, 0, 0, 1, 0, 0, (OFF, OFF, OFF))
        return Decision(descriptor, ec, ec, "dropped")

    # ---------------------------------------------------------------- one complete CTU
    def _process(self, ctu):
        descriptor = ctu.descriptor
        col = descriptor.col
        left = ctu.left

        # Rate table, from the luma handoff
        self._take_rate(ctu)
        rate = ctu.rate

        # Statistics
        luma_rows = descriptor.valid_rows
        heights = (luma_rows, (luma_rows + 1) >> 1, (luma_rows + 1) >> 1)
        above = [list(self.line_buffer[col][c]) for c in range(3)]
        statistics = []
        for c in range(3):
            statistics.append(component_statistics(
                ctu.deblocked[c], ctu.errors[c], heights[c],
                left_column=left.right_column[c] if left else None,
                above_row=above[c],
                corner=left.above_read[c][WIDTH[c] - 1] if left else None,
                left_avail=descriptor.left_avail,
                up_avail=descriptor.up_avail,
                corner_avail=descriptor.corner_avail))

        # Search
        search = [search_component(statistics[c], rate) for c in range(3)]
        luma, luma_cost = choose_single(search[LUMA], rate) if descriptor.luma_en else (OFF, 0)
        if descriptor.chroma_en:
            (cb, cr), chroma_cost = choose_chroma(search[CB], search[CR], rate)
        else:
            (cb, cr), chroma_cost = (OFF, OFF), 0
        new = (luma, cb, cr)

        # Merge, where the cut bits allow it. Sample availability ignores them.
        enables = descriptor.enables
        left_candidate = left.resolved if descriptor.left_merge else None
        up_candidate = self.up_params[col] if descriptor.up_merge else None
        choice, costs = merge_decision(luma_cost + chroma_cost, left_candidate, up_candidate,
                                       statistics, enables, rate)
        candidates = {"new": new, "left": left_candidate, "up": up_candidate}
        resolved = enabled_only(candidates[choice], enables)
        syntax = new if choice == "new" else (OFF, OFF, OFF)

        # Outputs
        ec = pack_decision(col, descriptor.row, int(choice == "left"), int(choice == "up"), 0,
                           descriptor.luma_en, descriptor.chroma_en, syntax)
        sf = pack_decision(col, descriptor.row, 0, 0, 0, 0, 0, resolved)

        # State for later CTUs
        ctu.good = True
        ctu.resolved = resolved
        ctu.right_column = [[ctu.deblocked[c][y][WIDTH[c] - 1] for y in range(WIDTH[c])] for c in range(3)]
        ctu.above_read = above
        ctu.left = None
        self.column_valid[col] = True
        self.up_params[col] = resolved
        self.line_buffer[col] = [list(ctu.deblocked[c][WIDTH[c] - 1]) for c in range(3)]

        return Decision(descriptor, ec, sf, choice, new, resolved, rate, statistics, search, costs)
