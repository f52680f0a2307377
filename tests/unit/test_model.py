# Reference model unit tests

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import aln_model as model
import gen_cases
from render import Scene, render
from scenes import edge_beats


def test_rsh_rounds_ties_away_from_zero():
    assert [model.rsh(v, 1) for v in (3, -3, 2, -2, 1, -1, 0)] == [2, -2, 1, -1, 1, -1, 0]
    assert model.rsh(96, 6) == 2 and model.rsh(95, 6) == 1 and model.rsh(-96, 6) == -2
    assert model.rsh(262144, 6) == 4096


def test_rdiv_rounds_ties_away_from_zero():
    assert model.rdiv(5, 2) == 3 and model.rdiv(-5, 2) == -3
    assert model.rdiv(7, 3) == 2 and model.rdiv(-8, 3) == -3
    assert model.rdiv(0, 9) == 0


def test_reciprocal_table():
    assert len(model.RECIP) == 32 and model.RECIP[0] == 128 and model.RECIP[31] == 65
    for i, value in enumerate(model.RECIP):
        assert value == int(4096 / (32 + i) + 0.5)


def test_clean_step_lies_half_a_pixel_right():
    pixels = render(Scene(rects=[(16 * 200, -256, 16 * 600, 16 * 600)], lo=100, hi=700))
    points = model.extract(pixels, model.Config()).points
    assert points and all(p.x == 16 * 199 + 8 and p.axis == 0 for p in points)
    assert model.subpixel(0, 2400, 2400) == 8


def row_points(first, count, row=40, axis=1):
    """Points of a horizontal edge in one row, one a column."""
    return [model.Point(16 * x, 16 * row, 10, axis, (row - model.FIRST_ROW) * 64 + x // 8)
            for x in range(first, first + count)]


def test_subpixel_array_matches_scalar():
    rng = np.random.default_rng(1)
    m1 = rng.integers(2, 8185, 5000)
    m0 = (rng.random(5000) * m1).astype(np.int64)
    m2 = (rng.random(5000) * (m1 + 1)).astype(np.int64)
    fractions = model.subpixel_array(m0, m1, m2)
    assert [model.subpixel(int(a), int(b), int(c)) for a, b, c in zip(m0, m1, m2)] == fractions.tolist()


def test_full_width_row_burst():
    # 508 points in steps of 6, 8 x 62 and 6, from an empty queue
    points = row_points(2, 508)
    queue = model.queue(points)
    assert queue.stall_cycles == 96 and queue.dropped == 317 and len(queue.kept) == 191
    assert queue.kept[:146] == points[:146] and points[146] not in queue.kept


def test_largest_burst_kept_whole():
    for first in range(2, 10):
        assert model.queue(row_points(first, 146)).dropped == 0
    assert min(model.queue(row_points(first, 147)).dropped for first in range(2, 10)) == 0
    assert max(model.queue(row_points(first, 147)).dropped for first in range(2, 10)) == 1


def test_stall_costs_of_aligned_bursts():
    costs = {n: model.queue(row_points(8, n)).stall_cycles for n in (24, 32, 60, 100)}
    assert costs == {24: 0, 32: 5, 60: 29, 100: 64}

    # two bursts of 100 share the budget, and the second loses 24 points
    queue = model.queue(row_points(8, 100, row=200) + row_points(8, 100, row=204))
    assert queue.stall_cycles == 96 and queue.dropped == 24


def test_full_step_fits_while_budget_remains():
    rng = np.random.default_rng(2)
    steps = sorted(rng.choice(2000, 400, replace=False).tolist())
    points = [model.Point(16 * (8 * (s % 64) + j), 16 * (2 + s // 64), 1, 1, s) for s in steps for j in range(8)]
    queue = model.queue(points)
    occupancy, budget = 0, model.STALL_BUDGET
    previous = -1
    for step in steps:
        occupancy = max(0, occupancy - (step - previous))
        previous = step
        if budget > 0:
            assert occupancy + 8 <= model.QUEUE_DEPTH
        kept = min(8, model.QUEUE_DEPTH - occupancy)
        occupancy += kept
        stall = min(max(0, occupancy - 24), budget)
        occupancy -= stall
        budget -= stall
    assert queue.stall_cycles == model.STALL_BUDGET - budget


def test_empty_steps_pop_and_last_step_does_not_stall():
    # 38 points in the last five steps: one stall, none after the last step
    last_row = row_points(472, 38, row=model.LAST_ROW)
    queue = model.queue(last_row)
    assert queue.stall_cycles == 5 and queue.dropped == 0 and queue.drained == 29

    # a burst far from the end has drained before the last step
    assert model.queue(row_points(2, 100)).drained == 0


def test_primaries_per_axis_and_region():
    # axis 0 and axis 1 points of one region are both primary
    points = [model.Point(40, 40, 1, 0, 0), model.Point(48, 40, 2, 0, 0), model.Point(56, 40, 3, 1, 0)]
    bank = model.fill_bank(points)
    assert bank.primary_end == 2 and bank.surplus_start == 255
    assert [e.w for e in bank.ordered()] == [1, 3, 2]

    # 255 surplus points fill the bank, then 60 primaries replace the newest
    points = [model.Point(40, 40, 1, 0, 0)] + [model.Point(48, 40, 2, 0, 0)] * 255
    points += [model.Point(1024 * (r % 8), 512 * (r // 8), 3, 0, 0) for r in range(1, 61)]
    bank = model.fill_bank(points)
    assert bank.primary_end == 61 and bank.surplus_start == 61 and bank.dropped == 0
    assert [e.w for e in bank.ordered()].count(2) == 195
    assert model.fill_bank(points + [model.Point(48, 48, 4, 0, 0)]).dropped == 1


def test_loader_drops_fifth_record():
    edges = [model.Edge(16 * i, 100, 1024, 0, 64) for i in range(6)]
    beats = [(7, e.pack(), False) for e in edges] + [(7, 0, True)]
    bank = model.load_edges(beats)
    assert bank.dropped == 2 and bank.bins[7] == edges[:4]


def r2_result(threshold_from_prefit=False):
    tile = gen_cases.r2_tile()
    config = model.Config(weight_scale=255, k=8)
    post_fit = model.post_fit

    # take the next threshold from the mean square before the fit, the rule R2 rejects
    if threshold_from_prefit:
        model.post_fit = lambda sums, step, k: post_fit(sums, (0, 0), k)
    try:
        return model.process_tile(render(tile.scene), edge_beats(tile.records()), config, 0)
    finally:
        model.post_fit = post_fit


def test_r2_outliers_rejected_after_post_fit():
    result = r2_result()
    first, second = result.fit.trace[0], result.fit.trace[1]
    assert result.extraction.points_found == result.bank.kept == 230
    residuals = sorted(r.r for r in first.records if r.inlier)
    assert residuals == [256] * 64 + [512] * 90 + [1280] * 30
    assert first.offset_out == (-44, -16) and first.threshold == 288500
    assert second.offset_out == (-32, -16) and second.sums.n == 154
    assert result.fit.offset == (-32, -16) and result.fit.converged


def test_r2_prefit_threshold_keeps_defects():
    result = r2_result(threshold_from_prefit=True)
    assert result.fit.trace[0].threshold == 1672592
    assert result.fit.trace[1].sums.n == 184
    assert result.fit.offset == (-44, -16) and result.fit.converged


def pair_point_14_bits(x, y, offset, edges, capture, widths=None):
    """pair_point with q - s cut to 14 bits signed."""
    qx = x + offset[0]
    qy = y + offset[1]
    best = None
    for slot, edge in enumerate(edges):
        dx = model.to_signed(qx - edge.sx, 14)
        dy = model.to_signed(qy - edge.sy, 14)
        d = edge.nx * dx + edge.ny * dy
        a = -edge.ny * dx + edge.nx * dy
        if 0 <= a <= 1024 * edge.length and abs(d) <= 1024 * capture:
            if best is None or abs(d) < abs(best.d):
                best = model.Match(slot, edge, d)
    return best


def expected_words(case):
    path = os.path.join(gen_cases.CASES, case, "expect.hex")
    words = [int(line, 16) for line in open(path) if not line.startswith("//")]
    return list(zip(words[0::2], words[1::2]))


def test_r9_far_end_needs_15_bits():
    tile = gen_cases.far_end_tile()
    config = model.Config(capture=256, k=31)
    pixels = render(tile.scene)
    beats = edge_beats(tile.records())
    expected, mask = expected_words("r9")[3]

    # the model as it stands matches the bench's expected word
    result = model.process_tile(pixels, beats, config, 3)
    assert result.word() & mask == expected
    assert gen_cases.far_end_reach(result) == 8192

    # a copy with q - s in 14 bits loses the pair and ends elsewhere
    pair_point = model.pair_point
    model.pair_point = pair_point_14_bits
    try:
        cut = model.process_tile(pixels, beats, config, 3)
    finally:
        model.pair_point = pair_point
    assert cut.word() & mask != expected
    assert (cut.fit.inliers, cut.fit.passes) == (result.fit.inliers - 1, result.fit.passes + 1)


def test_diagonal_edges_keep_inliers():
    tile = gen_cases.diamond_tile()
    result = model.process_tile(render(tile.scene), edge_beats(tile.records()), model.Config(capture=256, k=8), 0)
    first, second = result.fit.trace[0], result.fit.trace[1]

    # the staircase vertices give a few true outliers, but no rounding rejects the rest
    kept = sum(r.inlier for r in second.records)
    assert kept >= 0.95 * sum(r.inlier for r in first.records)
    assert abs(result.fit.offset[0] + 2) <= 1 and abs(result.fit.offset[1] + 3) <= 1
    assert result.fit.converged and not result.fit.singular


def test_single_direction_is_singular():
    sums = model.Sums()
    for r in (100, -40, 12):
        sums.add(200, 0, 1024, r)
    assert model.solve(sums, (5, -7)) is None
    assert model.solve(model.Sums(), (0, 0)) is None


def test_accumulator_bounds():
    sums = model.Sums()
    for _ in range(256):
        sums.add(255, -1024, 1024, -4096)
    assert sums.rr == 255 * 4096 ** 2 * 256 < 2 ** 40
    assert sums.bx == 255 * 1024 * 4096 * 256 < 2 ** 39
    assert sums.sw == 65280 and sums.n == 256
    assert model.wrap_signed(2 ** 39) == -(2 ** 39) and model.wrap_unsigned(2 ** 40 + 5) == 5

    # a record with an over-long normal still fits Bx
    long_normal = model.Sums()
    for _ in range(256):
        long_normal.add(255, -2048, 0, 4096)
    assert long_normal.bx == -255 * 2048 * 4096 * 256 > -(2 ** 39)


def test_stream_numbering_and_restart():
    flat = np.full((512, 512), 300)
    beats = [(0, 0, True)]
    sources = [model.SourceTile(flat, beats), model.SourceTile(flat, beats, last_beat=20000),
               model.SourceTile(flat, beats, restart=True), model.SourceTile(flat, beats, core_reset=True),
               model.SourceTile(flat, beats)]
    results = model.run_stream(sources, {0: [(100, model.CAPTURE, 64)]}, [])
    assert [r.tile for r in results] == [0, 1, 2, 0]
    assert [r.framing_error for r in results] == [False, True, False, False]
    assert results[1].config.capture == 64 and results[0].config.capture == 128


def test_regions_by_position_not_pixel():
    # a point at pixel column 64 with fraction -8 lies at X = 1016, in region column 0
    first = model.Point(1016, 40, 1, 0, 8)
    second = model.Point(40, 48, 2, 0, 64)
    bank = model.fill_bank([first, second])
    assert model.region(first) == model.region(second) == 0
    assert bank.primary_end == 1 and bank.surplus_start == 255


def test_regions_are_64_by_32_pixels():
    corners = [model.Point(16 * x, 16 * y, 1, axis, 0)
               for axis in (0, 1) for y in (0, 31, 32, 511) for x in (0, 63, 64, 511)]
    assert [model.region(p) for p in corners] == [
        0, 0, 1, 7, 0, 0, 1, 7, 8, 8, 9, 15, 120, 120, 121, 127,
        128, 128, 129, 135, 128, 128, 129, 135, 136, 136, 137, 143, 248, 248, 249, 255]


def test_events_set_wins_over_clear():
    # one-cycle events before, in and after the access cycle of a clear
    for offset, expected in ((-1, 0), (0, 1), (1, 1)):
        events = model.EventRegister()
        for cycle in range(-3, 4):
            clear = 1 << model.EVENT_SINK_WAIT if cycle == 0 else 0
            events.cycle(sink_wait=cycle == offset, backlog=False, clear=clear)
        assert events.read() == expected


def test_events_clear_one_bit_and_resets():
    events = model.EventRegister()
    events.cycle(sink_wait=True, backlog=True)
    events.cycle(False, False, clear=1 << model.EVENT_BACKLOG)
    assert events.read() == 1 << model.EVENT_SINK_WAIT
    events.cycle(False, True)
    events.cfg_reset()
    assert events.read() == 0x3
    events.core_reset()
    assert events.read() == 0


def test_event_conditions():
    assert model.sink_wait_event(res_valid=True, res_ready=False)
    assert not model.sink_wait_event(res_valid=True, res_ready=True)
    assert model.backlog_event(refit_holds_result=True, output_register_full=True)
    assert not model.backlog_event(refit_holds_result=True, output_register_full=False)


def set_beats(bin_index, count, last=True):
    """count records in one bin, the last with n_edge_last."""
    beats = [(bin_index, model.Edge(16 * i, 100, 1024, 0, 64).pack(), False) for i in range(count)]
    if last:
        beats[-1] = beats[-1][:2] + (True,)
    return beats


def loaded(loader, beats, enable=True):
    return [loader.offer(beat, enable) for beat in beats]


def test_enable_rise_discards_unowned_partial_set():
    loader = model.EdgeLoader()
    loaded(loader, set_beats(3, 2))
    loader.start_tile()
    assert len(loader.take(0)) == 2

    # three records of set 1 with no tile started, then a restart with another set
    assert loaded(loader, set_beats(5, 3, last=False)) == [True] * 3
    assert loader.offer(set_beats(5, 1)[0], enable=False) is False
    dropped = loader.enable_rise()
    assert [(s.tile, len(s.beats), s.complete) for s in dropped] == [(1, 3, False)]
    loaded(loader, set_beats(9, 2))
    loader.start_tile()
    assert [beat[0] for beat in loader.take(1)] == [9, 9]


def test_enable_rise_keeps_owned_records_set():
    loader = model.EdgeLoader()
    beats = set_beats(4, 5)
    loaded(loader, beats[:2])
    loader.start_tile()
    assert loader.enable_rise() == []

    # the rest of the set is taken while ENABLE is clear, because tile 0 owns it
    assert loaded(loader, beats[2:], enable=False) == [True] * 3
    assert loader.take(0) == beats


def test_enable_rise_by_loader_state():
    # no set
    loader = model.EdgeLoader()
    assert loader.enable_rise() == [] and loader.next_tile() == 0

    # a complete set that tile 0 owns stays, and the one ahead of the pixels goes
    loaded(loader, set_beats(1, 2))
    loader.start_tile()
    loaded(loader, set_beats(2, 2))
    assert [s.tile for s in loader.enable_rise()] == [1]
    assert [s.tile for s in loader.sets] == [0] and loader.next_tile() == 1

    # an owned set stays whether complete or not
    loaded(loader, set_beats(6, 1, last=False))
    loader.start_tile()
    assert loader.enable_rise() == [] and [s.complete for s in loader.sets] == [True, False]


def test_loader_holds_two_sets_at_most():
    loader = model.EdgeLoader()
    loaded(loader, set_beats(1, 1) + set_beats(2, 1))
    with pytest.raises(ValueError):
        loader.offer(set_beats(3, 1)[0], True)


def test_broken_discards_pair_other_sets():
    # keeping the unowned partial set puts its records ahead of the restarted set's
    stale = set_beats(5, 3, last=False)
    fresh = set_beats(5, 2)
    keep = model.EdgeLoader(gen_cases.keeps_unowned_partial)
    loaded(keep, stale)
    keep.enable_rise()
    loaded(keep, fresh)
    keep.start_tile()
    assert keep.take(0) == stale + fresh

    # dropping an owned partial set leaves the tile only the records after the rise
    drop = model.EdgeLoader(gen_cases.drops_owned_partial)
    loaded(drop, fresh[:1])
    drop.start_tile()
    drop.enable_rise()
    loaded(drop, fresh[1:])
    assert drop.take(0) == fresh[1:]


def test_stream_skips_a_set_only_source():
    flat = np.full((512, 512), 300)
    beats = set_beats(7, 3)
    sources = [model.SourceTile(flat, beats, owned_records=1), model.SourceTile(flat, beats, set_only=2),
               model.SourceTile(flat, beats, restart=True, owned_records=2), model.SourceTile(flat, beats)]
    results = model.run_stream(sources, {}, [])
    assert [(r.tile, r.source) for r in results] == [(0, 0), (1, 2), (2, 3)]

    # a set-only source clears ENABLE, so the next tile needs a restart
    with pytest.raises(ValueError):
        model.run_stream(sources[:2] + [model.SourceTile(flat, beats)], {}, [])


def test_restart_case_shows_each_broken_discard():
    case = gen_cases.case_restart()
    results = model.run_stream(gen_cases.source_tiles(case), case.writes, case.initial)
    assert [r.source for r in results] == [1, 3, 4]
    assert gen_cases.restart_problems(case, results) == []
    assert [(w, m) for w, m in expected_words("restart")] == [(r.word(), r.mask()) for r in results]


def test_restart_check_fails_where_a_trial_shows_nothing():
    # records that no tile owns, listed where the next tiles have no point
    case = gen_cases.case_restart()
    for tile in case.tiles:
        if tile.set_only:
            tile.edges = [gen_cases.side((16 * (40 + 32 * i), 16 * 500), (0, -1024), 16 * 8) for i in range(6)]
    results = model.run_stream(gen_cases.source_tiles(case), case.writes, case.initial)
    problems = gen_cases.restart_problems(case, results)
    assert any("tile 1" in p and "keeps_unowned_partial" in p for p in problems)
    assert any("tile 3" in p and "keeps_unowned_partial" in p for p in problems)
    assert not any("drops_owned_partial" in p for p in problems)
