# ============================================================================
# test_model.py  Hand-worked checks of the SAO reference model
# ============================================================================

import pytest

from sao_model import (
    ADDR_ACTIVE_SCALE, ADDR_BITCOST, ADDR_COMMIT, ADDR_CTRL, ADDR_SCALE, ADDR_STATUS, CB, CR,
    KIND_BAND, KIND_EDGE, LUMA, OFF, RATE_MERGE_ONE, RATE_MERGE_ZERO, RESET_BITCOST, RESET_SCALE, WIDTH,
    Params, SaoEngine, Statistics, best_offset, beat_position, choose_chroma, choose_single, clear_cuts,
    component_statistics, ctu_beats, edge_category, make_header, merge_decision, rate_table,
    search_component,
)

# With lambda 1 and the reset table: rate[m] = m + 1, sign 1, off 1, band 2, edge 2,
# position 5, class 2, merge flags 1
UNIT_RATE = rate_table(1, RESET_SCALE, RESET_BITCOST)
ZERO_RATE = rate_table(0, RESET_SCALE, RESET_BITCOST)


def statistics_with(bins):
    statistics = Statistics()
    for bin_index, (count, total) in bins.items():
        statistics.count[bin_index] = count
        statistics.total[bin_index] = total
    return statistics


def edge_bins(statistics):
    return {b: (statistics.count[b], statistics.total[b]) for b in range(16) if statistics.count[b]}


def flat_planes(value):
    return [[[value] * WIDTH[c] for _ in range(WIDTH[c])] for c in range(3)]


def send_ctu(engine, col, row, deblocked, original, lambda_value=100, valid_rows=64, left_cut=0, up_cut=0):
    decisions = engine.push(make_header(col, row, valid_rows, lambda_value, left_cut, up_cut))
    return decisions + send_ctu_beats(engine, deblocked, original)


def send_ctu_beats(engine, deblocked, original):
    decisions = []
    for beat in ctu_beats(deblocked, original):
        decisions += engine.push(beat)
    return decisions


# ============================================================================
# Rate table
# ============================================================================

def test_unit_rate_table():
    assert UNIT_RATE[:4] == [1, 2, 3, 4]
    assert UNIT_RATE[31] == 31
    assert UNIT_RATE[32:] == [1, 1, 2, 2, 5, 2, 1, 1]


def test_rate_table_truncation():
    # ls = (1000 * 0x18) >> 4 = 1500, rate = (1500 * 13) >> 3 = 2437
    assert rate_table(1000, 0x18, [13] * 40)[0] == 2437
    assert max(rate_table(65535, 0xFF, [0xFF] * 40)) == ((65535 * 255 >> 4) * 255) >> 3


# ============================================================================
# Classification
# ============================================================================

def test_category_table():
    assert [edge_category(5, a, b) for a, b in ((9, 9), (5, 9), (9, 5), (5, 5), (1, 5), (5, 1), (1, 1))] \
        == [1, 2, 2, 0, 3, 3, 4]
    assert edge_category(5, 1, 9) == 0


# Deblocked 3x3 component, error 10y + x + 1
PLANE = [[25, 25, 5],
         [30, 25, 40],
         [0, 50, 10]]
ERRORS = [[10 * y + x + 1 for x in range(3)] for y in range(3)]


def test_window_without_neighbours():
    statistics = component_statistics(PLANE, ERRORS, 3)
    edges = edge_bins(statistics)

    # Centre (1,1): class 0 minimum, class 1 half minimum, class 2 half maximum, class 3 maximum.
    # (1,0): class 0 half maximum. (0,1): class 1 maximum.
    assert edges == {0: (1, 12), 2: (1, 2), 5: (1, 12), 7: (1, 11), 10: (1, 12), 15: (1, 12)}
    assert (statistics.count[16], statistics.total[16]) == (7, 73)
    assert (statistics.count[17], statistics.total[17]) == (2, 35)
    assert sum(statistics.count[18:]) == 0


def test_window_with_neighbours():
    above = [25, 25, 25]
    left = [30, 30, 30]
    base = component_statistics(PLANE, ERRORS, 3, left, above, 99, True, True, False)
    with_corner = component_statistics(PLANE, ERRORS, 3, left, above, 99, True, True, True)

    # (0,0) gains classes 0, 1 and 3, (1,0) classes 2 and 3, (0,1) classes 0, 2 and 3.
    # Class 2 of (0,0) needs the corner (99 over 25, half minimum).
    assert edge_bins(base) == {0: (1, 12), 1: (1, 1), 2: (2, 13), 5: (2, 13), 7: (1, 11), 9: (2, 13),
                               10: (1, 12), 13: (2, 3), 14: (1, 11), 15: (1, 12)}
    assert edge_bins(with_corner) == {**edge_bins(base), 9: (3, 14)}


def test_rows_past_valid_height_are_excluded():
    statistics = component_statistics(PLANE, ERRORS, 2)
    assert sum(statistics.count[16:]) == 6
    # Only row 0 is edge-classified with height 2
    assert statistics.count[2] == 1 and sum(statistics.count[:16]) == 1


# ============================================================================
# Offset search
# ============================================================================

def test_best_offset_tie_goes_to_smaller_magnitude():
    # 2o^2 - 6o is -4 at both o = 1 and o = 2
    assert best_offset(2, 3, 16, ZERO_RATE) == (1, -4)
    assert best_offset(2, 3, 0, ZERO_RATE) == (1, -4)


def test_best_offset_tie_goes_to_positive():
    # Offset 0 costs 16 and magnitude 1 costs nothing, so an empty band bin ties +1 and -1
    bitcost = list(RESET_BITCOST)
    bitcost[1] = 0
    bitcost[32] = 0
    rate = rate_table(16, RESET_SCALE, bitcost)
    assert rate[0] == 16
    assert best_offset(0, 0, 20, rate) == (1, 0)
    assert best_offset(0, 0, 2, rate) == (-1, 0)


def test_best_offset_sign_restriction():
    # Category 3 with a positive error keeps offset 0
    assert best_offset(4, 40, 2, UNIT_RATE) == (0, 1)
    # 10o^2 - 100o + o + 1: -244 at o = 5, -235 at 4, -233 at 6
    assert best_offset(10, 50, 0, UNIT_RATE) == (5, -244)
    # Band adds the sign bit
    assert best_offset(10, -50, 30, UNIT_RATE) == (-5, -243)


def test_band_position_tie_and_wrap():
    statistics = statistics_with({16 + 0: (10, 50), 16 + 31: (10, 50)})
    result = search_component(statistics, UNIT_RATE)
    # Positions 29, 30 and 31 hold both bands
    assert result.band[29] == result.band[30] == result.band[31] == 2 * -243 + 2
    assert result.band_position == 29
    assert result.band_params(29) == Params(KIND_BAND, 29, (0, 0, 5, 5))


def test_luma_choice():
    statistics = statistics_with({4: (10, 50)})
    params, cost = choose_single(search_component(statistics, UNIT_RATE), UNIT_RATE)
    # EO[1] = -244 + 3, plus type and class
    assert params == Params(KIND_EDGE, 1, (5, 0, 0, 0))
    assert cost == -237


def test_empty_component_stays_off():
    params, cost = choose_single(search_component(Statistics(), UNIT_RATE), UNIT_RATE)
    assert params == OFF and cost == 1
    # With lambda 0 every choice costs 0 and off is kept
    params, cost = choose_single(search_component(Statistics(), ZERO_RATE), ZERO_RATE)
    assert params == OFF and cost == 0


# ============================================================================
# Chroma joint choice
# ============================================================================

CB_STATISTICS = statistics_with({4: (10, 50)})


def test_chroma_separate_choices_differ():
    cb = search_component(CB_STATISTICS, UNIT_RATE)
    cr = search_component(statistics_with({16 + 5: (10, -50)}), UNIT_RATE)
    assert choose_single(cb, UNIT_RATE) == (Params(KIND_EDGE, 1, (5, 0, 0, 0)), -237)
    assert choose_single(cr, UNIT_RATE) == (Params(KIND_BAND, 2, (0, 0, 0, -5)), -233)

    # Joint edge: (-241 + 4) + 4 = -233, joint band: 4 - 240 + 2 + 10 = -224
    (cb_params, cr_params), cost = choose_chroma(cb, cr, UNIT_RATE)
    assert cost == -233
    assert cb_params == Params(KIND_EDGE, 1, (5, 0, 0, 0))
    assert cr_params == Params(KIND_EDGE, 1, (0, 0, 0, 0))


def test_chroma_band_wins_jointly():
    cb = search_component(CB_STATISTICS, UNIT_RATE)
    # Cr band 5: o = -10 gives 2000 - 4000 + 11 + 1 = -1988, so BO[2] = -1985
    cr = search_component(statistics_with({16 + 5: (20, -200)}), UNIT_RATE)
    (cb_params, cr_params), cost = choose_chroma(cb, cr, UNIT_RATE)
    assert cost == 4 - 1985 + 12
    assert cb_params == Params(KIND_BAND, 0, (0, 0, 0, 0))
    assert cr_params == Params(KIND_BAND, 2, (0, 0, 0, -10))


# ============================================================================
# Merge
# ============================================================================

LUMA_ONLY = (1, 0, 0)
MERGE_STATISTICS = [statistics_with({4: (10, 50)}), Statistics(), Statistics()]
EDGE_FIVE = (Params(KIND_EDGE, 1, (5, 0, 0, 0)), OFF, OFF)
EDGE_FOUR = (Params(KIND_EDGE, 1, (4, 0, 0, 0)), OFF, OFF)
NOTHING = (Params(KIND_EDGE, 0, (5, 0, 0, 0)), OFF, OFF)


def test_merge_left_beats_new_and_up():
    # new -237 + 2 flags, left -250 + 1, up -240 + 2
    choice, costs = merge_decision(-237, EDGE_FIVE, EDGE_FOUR, MERGE_STATISTICS, LUMA_ONLY, UNIT_RATE)
    assert costs == {"new": -235, "left": -249, "up": -238}
    assert choice == "left"


def test_merge_up_when_left_is_poor():
    choice, costs = merge_decision(-237, NOTHING, EDGE_FIVE, MERGE_STATISTICS, LUMA_ONLY, UNIT_RATE)
    assert costs == {"new": -235, "left": 1, "up": -248}
    assert choice == "up"


def test_merge_up_alone_pays_no_left_flag():
    choice, costs = merge_decision(-237, None, EDGE_FIVE, MERGE_STATISTICS, LUMA_ONLY, UNIT_RATE)
    assert costs == {"new": -236, "up": -249}
    assert choice == "up"


def test_merge_ties_keep_earlier_choice():
    # Lambda 0: new, left and up all cost -250
    choice, costs = merge_decision(-250, EDGE_FIVE, EDGE_FIVE, MERGE_STATISTICS, LUMA_ONLY, ZERO_RATE)
    assert set(costs.values()) == {-250}
    assert choice == "new"


def test_merge_ignores_disabled_component():
    statistics = [Statistics(), statistics_with({4: (10, 50)}), Statistics()]
    chroma_edge = (OFF, Params(KIND_EDGE, 1, (5, 0, 0, 0)), OFF)
    _, costs = merge_decision(0, chroma_edge, None, statistics, LUMA_ONLY, UNIT_RATE)
    assert costs["left"] == 1


# ============================================================================
# Engine: beats, framing, availability, registers
# ============================================================================

def test_beat_order():
    assert beat_position(0) == (LUMA, 0, 0)
    assert beat_position(65) == (LUMA, 1, 1)
    assert beat_position(511) == (LUMA, 7, 63)
    assert beat_position(512) == (CB, 0, 0)
    assert beat_position(639) == (CB, 3, 31)
    assert beat_position(640) == (CR, 0, 0)
    assert beat_position(767) == (CR, 3, 31)


def test_beats_land_in_place():
    deblocked = [[[(x * 7 + y * 3 + c) % 1024 for x in range(WIDTH[c])] for y in range(WIDTH[c])] for c in range(3)]
    original = [[[(x * 5 + y) % 1024 for x in range(WIDTH[c])] for y in range(WIDTH[c])] for c in range(3)]
    engine = SaoEngine()
    engine.push(make_header(0, 0, 64, 0))
    for beat in ctu_beats(deblocked, original)[:-1]:
        engine.push(beat)
    assert engine.current.deblocked[LUMA][63] == deblocked[LUMA][63]
    assert engine.current.errors[CB][5][17] == original[CB][5][17] - deblocked[CB][5][17]
    assert engine.current.deblocked[CR][31][:24] == deblocked[CR][31][:24]


def test_framing_sequence():
    engine = SaoEngine()
    flat = flat_planes(512)
    flat_beats = ctu_beats(flat, flat)
    decisions = send_ctu(engine, 10, 3, flat, flat)

    decisions += engine.push(make_header(11, 3, 64, 100))
    for beat in flat_beats[:300]:
        decisions += engine.push(beat)
    decisions += send_ctu(engine, 12, 3, flat, flat)
    assert engine.status == 0b001
    for beat in flat_beats[:5]:
        assert engine.push(beat) == []
    assert engine.status == 0b011

    decisions += engine.push(make_header(13, 3, 64, 100))
    decisions += send_ctu(engine, 14, 3, flat, flat)
    decisions += send_ctu(engine, 125, 3, flat, flat)
    assert engine.status == 0b111
    decisions += send_ctu(engine, 15, 3, flat, flat)

    assert [(d.descriptor.col, d.choice) for d in decisions] == [
        (10, "new"), (11, "dropped"), (12, "new"), (13, "dropped"), (14, "new"), (125, "dropped"), (15, "new")]
    assert [d.descriptor.left_avail for d in decisions] == [False, True, False, True, False, False, False]
    assert decisions[1].ec == decisions[1].sf == 11 | 3 << 8 | 1 << 18
    assert decisions[5].ec == 125 | 3 << 8 | 1 << 18
    assert decisions[0].ec == 10 | 3 << 8 | 1 << 19 | 1 << 20
    assert decisions[0].sf == 10 | 3 << 8

    assert engine.write(ADDR_STATUS, 0b010)
    assert engine.read(ADDR_STATUS) == (0b101, True)


def test_availability_and_reset():
    engine = SaoEngine()
    flat = flat_planes(300)
    order = [(5, 0), (6, 0), (5, 1), (6, 1)]
    flags = []
    for col, row in order:
        decision = send_ctu(engine, col, row, flat, flat)[0]
        descriptor = decision.descriptor
        flags.append((descriptor.left_avail, descriptor.up_avail, descriptor.corner_avail))
    assert flags == [(False, False, False), (True, False, False), (False, True, False), (True, True, True)]

    engine.reset()
    flags = []
    for col, row in [(41, 5), (40, 6), (41, 6)]:
        descriptor = send_ctu(engine, col, row, flat, flat)[0].descriptor
        flags.append((descriptor.left_avail, descriptor.up_avail, descriptor.corner_avail))
    assert flags == [(False, False, False), (False, False, False), (True, True, False)]


def test_corner_comes_from_previous_read():
    engine = SaoEngine()
    first = flat_planes(512)
    first[LUMA][63][63] = 100
    flat = flat_planes(512)
    send_ctu(engine, 0, 0, first, first)
    send_ctu(engine, 1, 0, flat, flat)
    send_ctu(engine, 0, 1, flat, flat)
    decision = send_ctu(engine, 1, 1, flat, flat)[0]
    # Class 2 of sample (0,0) sees the corner 100, half maximum
    assert decision.descriptor.corner_avail
    assert decision.statistics[LUMA].count[4 * 2 + 2] == 1
    assert sum(decision.statistics[LUMA].count[:16]) == 1


def test_up_row_comes_from_line_buffer():
    engine = SaoEngine()
    first = flat_planes(512)
    first[CB][31][4] = 600
    flat = flat_planes(512)
    send_ctu(engine, 7, 0, first, first)
    decision = send_ctu(engine, 7, 1, flat, flat, lambda_value=0)[0]
    # Cb (4,0) and its diagonal neighbours (3,0) and (5,0) see 600 above
    assert decision.statistics[CB].count[4 * 1 + 1] == 1
    assert decision.statistics[CB].count[4 * 2 + 1] == 1
    assert decision.statistics[CB].count[4 * 3 + 1] == 1
    assert sum(decision.statistics[CB].count[:16]) == 3


def test_maximum_error_fits():
    engine = SaoEngine()
    decision = send_ctu(engine, 0, 0, flat_planes(0), flat_planes(1023), lambda_value=65535)[0]
    luma = decision.statistics[LUMA]
    assert (luma.count[16], luma.total[16]) == (4096, 4096 * 1023)
    assert decision.new[LUMA] == Params(KIND_BAND, 0, (31, 0, 0, 0))
    assert decision.new[CB] == Params(KIND_BAND, 0, (31, 0, 0, 0))


def test_disabled_components():
    engine = SaoEngine()
    engine.write(ADDR_CTRL, 0b110)
    decision = send_ctu(engine, 0, 0, flat_planes(0), flat_planes(1023))[0]
    assert decision.new[LUMA] == OFF and decision.new[CB].kind == KIND_BAND
    assert (decision.ec >> 19) & 3 == 0b10

    # Left candidate resolved with luma off, and this CTU has chroma off
    engine.write(ADDR_CTRL, 0b101)
    decision = send_ctu(engine, 1, 0, flat_planes(0), flat_planes(1023))[0]
    assert decision.new[CB] == OFF and decision.new[CR] == OFF
    assert decision.resolved[CB] == OFF


def test_commit_waits_for_next_ctu():
    engine = SaoEngine()
    assert engine.write(ADDR_SCALE, 0x08)
    assert engine.write(ADDR_BITCOST, 0x04030201)
    assert engine.write(ADDR_COMMIT, 1)
    assert engine.read(ADDR_COMMIT) == (1, True)
    assert not engine.write(ADDR_SCALE, 0x20)
    assert not engine.write(ADDR_ACTIVE_SCALE, 0x20)
    assert engine.read(ADDR_ACTIVE_SCALE) == (RESET_SCALE, True)

    flat = flat_planes(512)
    decision = send_ctu(engine, 0, 0, flat, flat, lambda_value=160)[0]
    assert engine.read(ADDR_COMMIT) == (0, True)
    assert engine.read(ADDR_ACTIVE_SCALE) == (0x08, True)
    # ls = 160 * 8 >> 4 = 80, rate[1] = 80 * 2 >> 3 = 20
    assert decision.rate[1] == 20


def test_commit_passes_dropped_ctus():
    engine = SaoEngine()
    assert engine.write(ADDR_SCALE, 0x08)
    assert engine.write(ADDR_COMMIT, 1)
    flat = flat_planes(512)

    # Bad header with its beats, a CTU cut short and a header-only CTU
    send_ctu(engine, 9, 1, flat, flat, valid_rows=0)
    decisions = engine.push(make_header(5, 1, 64, 100))
    for beat in ctu_beats(flat, flat)[:200]:
        decisions += engine.push(beat)
    decisions += engine.push(make_header(6, 1, 64, 100))
    decisions += engine.push(make_header(7, 1, 64, 160))
    assert [d.choice for d in decisions] == ["dropped", "dropped"]
    assert engine.read(ADDR_COMMIT) == (1, True)
    assert engine.read(ADDR_ACTIVE_SCALE) == (RESET_SCALE, True)

    decision = send_ctu_beats(engine, flat, flat)[0]
    assert engine.read(ADDR_COMMIT) == (0, True)
    assert engine.read(ADDR_ACTIVE_SCALE) == (0x08, True)
    # ls = 160 * 8 >> 4 = 80, rate[0] = 80 * 8 >> 3 = 80
    assert decision.rate[0] == 80


def test_commit_taken_by_ctu_cut_after_luma_handoff():
    engine = SaoEngine()
    assert engine.write(ADDR_SCALE, 0x08)
    assert engine.write(ADDR_COMMIT, 1)
    flat = flat_planes(512)

    engine.push(make_header(5, 1, 64, 100))
    for beat in ctu_beats(flat, flat)[:700]:
        assert engine.push(beat) == []
    engine.luma_handoff()
    assert engine.read(ADDR_COMMIT) == (0, True)
    assert engine.read(ADDR_ACTIVE_SCALE) == (0x08, True)
    assert engine.write(ADDR_SCALE, 0x30)

    decisions = engine.push(make_header(6, 1, 64, 160))
    assert [d.choice for d in decisions] == ["dropped"]
    decision = send_ctu_beats(engine, flat, flat)[0]
    assert engine.read(ADDR_ACTIVE_SCALE) == (0x08, True)
    # ls = 160 * 8 >> 4 = 80, rate[0] = 80 * 8 >> 3 = 80
    assert decision.rate[0] == 80


def test_bad_header_never_takes_a_commit():
    engine = SaoEngine()
    assert engine.write(ADDR_COMMIT, 1)
    flat = flat_planes(512)
    engine.push(make_header(9, 1, 0, 100))
    for beat in ctu_beats(flat, flat)[:700]:
        engine.push(beat)
    engine.luma_handoff()
    assert engine.read(ADDR_COMMIT) == (1, True)


def test_bad_header_clears_its_column():
    engine = SaoEngine()
    flat = flat_planes(300)
    send_ctu(engine, 74, 2, flat, flat)
    assert send_ctu(engine, 74, 3, flat, flat)[0].descriptor.up_avail
    assert send_ctu(engine, 74, 4, flat, flat, valid_rows=0)[0].dropped
    assert not send_ctu(engine, 74, 5, flat, flat)[0].descriptor.up_avail

    # Out of range, so no column is cleared
    send_ctu(engine, 126, 6, flat, flat)
    assert send_ctu(engine, 74, 6, flat, flat)[0].descriptor.up_avail


def test_up_right_neighbour_of_lane_seven():
    engine = SaoEngine()
    above = flat_planes(600)
    above[LUMA][63][32] = 520
    below = flat_planes(600)
    send_ctu(engine, 3, 0, above, above)
    decision = send_ctu(engine, 3, 1, below, below)[0]
    # Half maxima: (31,0) sees 520 up-right, (32,0) above and (33,0) up-left
    assert edge_bins(decision.statistics[LUMA]) == {6: (1, 0), 10: (1, 0), 14: (1, 0)}


def test_cost_limit_is_checked():
    with pytest.raises(AssertionError):
        best_offset(1 << 40, 0, 16, UNIT_RATE)


def test_odd_valid_rows_round_chroma_up():
    engine = SaoEngine()
    flat = flat_planes(200)
    decision = send_ctu(engine, 0, 0, flat, flat, valid_rows=31)[0]
    assert sum(decision.statistics[LUMA].count[16:]) == 31 * 64
    assert sum(decision.statistics[CB].count[16:]) == 16 * 32


def test_left_needs_same_row_and_drop_clears_column():
    engine = SaoEngine()
    flat = flat_planes(300)
    send_ctu(engine, 5, 0, flat, flat)
    assert not send_ctu(engine, 6, 1, flat, flat)[0].descriptor.left_avail

    # A CTU at column 5 cut short leaves column 5 without an up neighbour
    engine.push(make_header(5, 1, 64, 100))
    engine.push(ctu_beats(flat, flat)[0])
    decisions = send_ctu(engine, 5, 2, flat, flat)
    assert decisions[0].dropped and decisions[1].descriptor.up_avail is False
    assert send_ctu(engine, 6, 2, flat, flat)[0].descriptor.up_avail is True


# ============================================================================
# Slice and tile boundaries
# ============================================================================

# Band 16 with every error +5, so a CTU that repeats its neighbour merges
CUT_DEBLOCKED = flat_planes(512)
CUT_ORIGINAL = flat_planes(517)


def test_cut_bits_in_header():
    header = make_header(3, 4, 64, 100, left_cut=1, up_cut=1)
    assert (header >> 24) & 3 == 3
    assert clear_cuts(header) == make_header(3, 4, 64, 100)
    assert clear_cuts(CUT_ORIGINAL[LUMA][0][0]) == CUT_ORIGINAL[LUMA][0][0]


def test_left_cut_blocks_merge_left():
    def run(left_cut):
        engine = SaoEngine()
        # A brighter left CTU puts column 0 in class 0, category 2
        send_ctu(engine, 0, 0, flat_planes(520), flat_planes(525))
        return send_ctu(engine, 1, 0, CUT_DEBLOCKED, CUT_ORIGINAL, left_cut=left_cut)[0]

    plain = run(0)
    cut = run(1)
    assert plain.choice == "left" and cut.choice == "new"
    assert cut.descriptor.left_avail

    # The left column still counts, and the merge-left flag is no longer priced
    assert cut.statistics[LUMA].count == plain.statistics[LUMA].count
    assert cut.statistics[LUMA].count[1] == 63
    assert set(cut.costs) == {"new"}
    assert cut.costs["new"] == plain.costs["new"] - plain.rate[RATE_MERGE_ZERO]
    assert (cut.ec >> 16) & 3 == 0 and (plain.ec >> 16) & 3 == 1
    assert cut.sf == plain.sf


def test_up_cut_blocks_merge_up():
    def run(up_cut):
        engine = SaoEngine()
        send_ctu(engine, 0, 0, flat_planes(520), flat_planes(525))
        return send_ctu(engine, 0, 1, CUT_DEBLOCKED, CUT_ORIGINAL, up_cut=up_cut)[0]

    plain = run(0)
    cut = run(1)
    assert plain.choice == "up" and cut.choice == "new"
    assert cut.descriptor.up_avail
    assert cut.statistics[LUMA].count == plain.statistics[LUMA].count
    assert cut.statistics[LUMA].count[4 * 1 + 1] == 63
    assert set(cut.costs) == {"new"}
    assert (cut.ec >> 16) & 3 == 0 and (plain.ec >> 16) & 3 == 2


def test_left_cut_leaves_up_without_left_flag():
    def run(left_cut, up_cut=0):
        engine = SaoEngine()
        for col, row in ((0, 0), (1, 0), (0, 1)):
            send_ctu(engine, col, row, CUT_DEBLOCKED, CUT_ORIGINAL)
        return send_ctu(engine, 1, 1, CUT_DEBLOCKED, CUT_ORIGINAL, left_cut=left_cut, up_cut=up_cut)[0]

    plain = run(0)
    cut = run(1)
    both = run(1, 1)
    assert plain.choice == "left" and cut.choice == "up" and both.choice == "new"
    # Merge-up follows a merge-left flag only where that flag is coded
    assert cut.costs["up"] == plain.costs["up"] - plain.rate[RATE_MERGE_ZERO]
    assert cut.costs["up"] == plain.costs["left"]
    assert both.costs["new"] == plain.costs["new"] - 2 * plain.rate[RATE_MERGE_ZERO]
    assert plain.rate[RATE_MERGE_ONE] > 0
    # The resolved parameters are the same whichever neighbour is merged
    assert cut.sf == plain.sf


def test_cut_ctu_is_still_a_neighbour():
    engine = SaoEngine()
    send_ctu(engine, 0, 0, CUT_DEBLOCKED, CUT_ORIGINAL)
    cut = send_ctu(engine, 1, 0, CUT_DEBLOCKED, CUT_ORIGINAL, left_cut=1, up_cut=1)[0]
    after = send_ctu(engine, 2, 0, CUT_DEBLOCKED, CUT_ORIGINAL)[0]
    below = send_ctu(engine, 1, 1, CUT_DEBLOCKED, CUT_ORIGINAL)[0]
    assert cut.choice == "new" and cut.resolved[LUMA] == Params(KIND_BAND, 13, (0, 0, 0, 5))
    assert after.descriptor.left_avail and after.choice == "left" and after.resolved == cut.resolved
    assert below.descriptor.up_avail and below.choice == "up" and below.resolved == cut.resolved


def cut_stream(with_cuts):
    """A bad header, a CTU ended early and a header-only CTU, each followed by CTUs that merge."""
    cut = 1 if with_cuts else 0
    beats = []

    def ctu(col, row, valid_rows=64, left_cut=0, up_cut=0, count=None):
        beats.append(make_header(col, row, valid_rows, 100, left_cut, up_cut))
        beats.extend(ctu_beats(CUT_DEBLOCKED, CUT_ORIGINAL)[:count])

    for col in (5, 6, 7):
        ctu(col, 0)
    ctu(5, 1, valid_rows=0, left_cut=cut, up_cut=cut)
    ctu(6, 1)
    ctu(9, 1, left_cut=cut, up_cut=cut, count=300)
    ctu(7, 1)
    ctu(126, 1, left_cut=cut, up_cut=cut)
    ctu(6, 2, left_cut=cut, up_cut=cut, count=0)
    ctu(7, 2)
    return beats


def test_cuts_of_dropped_ctus_have_no_effect():
    results = []
    for with_cuts in (False, True):
        engine = SaoEngine()
        decisions = []
        for beat in cut_stream(with_cuts):
            decisions += engine.push(beat)
        results.append(decisions)
    plain, cut = results
    assert [d.choice for d in cut] == ["new", "left", "left", "dropped", "up", "dropped", "up", "dropped",
                                       "dropped", "up"]
    assert [(d.ec, d.sf) for d in cut] == [(d.ec, d.sf) for d in plain]
    assert [d.descriptor.left_cut for d in cut if d.dropped] == [True, True, True, True]
