# Reference model unit tests

import os
import sys

import numpy as np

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
    candidates = model.extract(pixels, model.Config()).candidates
    assert candidates and all(c.x == 16 * 199 + 8 for c in candidates)
    assert model.subpixel(0, 2400, 2400) == 8


def test_compactor_pointer_rule():
    # 200 surplus points of bin 0 fill the bank, then 60 primaries replace the newest
    points = [model.Candidate(40, 40, 1, 0)] + [model.Candidate(48, 40, 2, 0)] * 255
    points += [model.Candidate(512 * (b % 16), 512 * (b // 16), 3, b) for b in range(1, 61)]
    bank = model.compact(points)
    assert bank.primary_end == 61 and bank.surplus_start == 61 and bank.dropped == 0
    assert [e.w for e in bank.ordered()].count(2) == 195
    more = model.compact(points + [model.Candidate(48, 48, 4, 0)])
    assert more.dropped == 1


def test_loader_drops_fifth_record():
    edges = [model.Edge(16 * i, 100, 1024, 0, 64) for i in range(6)]
    beats = [(7, e.pack(), False) for e in edges] + [(7, 0, True)]
    bank = model.load_edges(beats)
    assert bank.dropped == 2 and bank.bins[7] == edges[:4]


def test_r2_outliers_rejected_after_post_fit():
    tile = gen_cases.r2_tile()
    config = model.Config(weight_scale=255, k=8)
    result = model.process_tile(render(tile.scene), edge_beats(tile.records()), config, 0)
    first, second = result.fit.trace[0], result.fit.trace[1]
    residuals = sorted(r.r for r in first.records if r.inlier)
    assert residuals == [256] * 128 + [512] * 112 + [1280] * 16
    assert first.offset_out == (-38, -16) and first.threshold == 129024
    assert second.offset_out == (-32, -16) and second.sums.n == 240
    assert result.fit.offset == (-32, -16)


def test_diagonal_edges_keep_inliers():
    tile = gen_cases.diamond_tile()
    result = model.process_tile(render(tile.scene), edge_beats(tile.records()), model.Config(capture=256, k=8), 0)
    first, second = result.fit.trace[0], result.fit.trace[1]
    assert [r.inlier for r in first.records] == [r.inlier for r in second.records]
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


def test_compactor_bins_by_pixel_not_position():
    # a point at pixel column 32 with fraction -8 lies at X = 504 but in pixel bin 1
    first = model.Candidate(504, 40, 1, 1)
    second = model.Candidate(40, 40, 2, 0)
    bank = model.compact([first, second])
    assert bank.primary_end == 2 and bank.dropped == 0
