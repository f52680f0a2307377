# Design edges and bin lists

import math

from aln_model import Edge, SIZE

UNIT = 1024
DIAGONAL = 724
LIMIT = 16 * SIZE - 1


def side(start, normal, length):
    return {"start": start, "normal": normal, "length": length}


def rect_sides(rect, outward=True):
    """Sides of a coverage-frame rectangle as design edges in the pixel-index frame."""
    x0, y0, x1, y1 = rect
    left, right, top, bottom = x0 - 8, x1 - 8, y0 - 8, y1 - 8
    sides = []
    height = bottom - top
    width = right - left

    # add the sides that lie inside the tile
    if 0 <= left <= LIMIT:
        if outward:
            sides.append(side((left, bottom), (-UNIT, 0), height))
        else:
            sides.append(side((left, top), (UNIT, 0), height))
    if 0 <= right <= LIMIT:
        sides.append(side((right, top), (UNIT, 0), height))
    if 0 <= top <= LIMIT:
        if outward:
            sides.append(side((left, top), (0, -UNIT), width))
        else:
            sides.append(side((right, top), (0, UNIT), width))
    if 0 <= bottom <= LIMIT:
        sides.append(side((right, bottom), (0, UNIT), width))
    return sides


def direction(normal):
    return (-normal[1], normal[0])


def clip_axis(edge, window):
    """Clip an axis-aligned side to a window; return (start, length) or None."""
    (sx, sy), normal, length = edge["start"], edge["normal"], edge["length"]
    ux, uy = (int(math.copysign(1, c)) if c else 0 for c in direction(normal))
    wx0, wy0, wx1, wy1 = window
    t0, t1 = 0, length
    for position, step, low, high in ((sx, ux, wx0, wx1), (sy, uy, wy0, wy1)):
        if step == 0:
            if not low <= position <= high:
                return None
            continue
        a = (low - position) * step
        b = (high - position) * step
        t0 = max(t0, min(a, b))
        t1 = min(t1, max(a, b))

    # keep the start inside the record range
    for position, step in ((sx, ux), (sy, uy)):
        if step > 0:
            t0 = max(t0, -position)
        elif step < 0:
            t0 = max(t0, position - LIMIT)
    t1 = min(t1, t0 + LIMIT)
    if t1 < t0:
        return None
    start = (sx + ux * t0, sy + uy * t0)
    if not (0 <= start[0] <= LIMIT and 0 <= start[1] <= LIMIT):
        return None
    return start, t1 - t0


def segment_near_box(edge, box, margin):
    (sx, sy), normal, length = edge["start"], edge["normal"], edge["length"]
    ux, uy = direction(normal)
    steps = max(2, length // 4 + 1)
    x0, y0, x1, y1 = box
    for i in range(steps + 1):
        t = length * i / steps
        px = sx + ux * t / UNIT
        py = sy + uy * t / UNIT
        dx = max(x0 - px, 0, px - x1)
        dy = max(y0 - py, 0, py - y1)
        if math.hypot(dx, dy) <= margin:
            return True
    return False


def bin_records(edges, margin):
    """List each edge in every bin within margin (1/16 pixel) of it, sorted by bin.

    Axis-aligned edges are clipped to the bin window grown by the margin.
    Diagonal edges are listed whole, because a clipped start would leave the line.
    """
    records = []
    for order, edge in enumerate(edges):
        axis_aligned = 0 in edge["normal"]
        for bin_index in range(256):
            bx, by = bin_index % 16, bin_index // 16
            box = (512 * bx, 512 * by, 512 * bx + 511, 512 * by + 511)
            if axis_aligned:
                window = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                piece = clip_axis(edge, window)
                if piece is None:
                    continue
                start, length = piece
            else:
                if not segment_near_box(edge, box, margin):
                    continue
                start, length = edge["start"], edge["length"]
            record = Edge(start[0], start[1], edge["normal"][0], edge["normal"][1], length)
            records.append((bin_index, order, record.pack()))
    records.sort()
    return [(bin_index, word) for bin_index, _, word in records]


def edge_beats(records):
    if not records:
        return [(0, 0, True)]
    beats = [(bin_index, word, False) for bin_index, word in records]
    beats[-1] = (beats[-1][0], beats[-1][1], True)
    return beats


def bin_counts(records):
    counts = [0] * 256
    for bin_index, _ in records:
        counts[bin_index] += 1
    return counts
