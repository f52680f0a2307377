#!/usr/bin/env python3
"""Extractor and compactor unit check: stimulus, expected points and compare."""

import sys

import numpy as np

TILE = 512


def rsh(v, k):
    sign = -1 if v < 0 else 1
    return sign * ((abs(v) + (1 << (k - 1))) >> k)


RECIP = [(8192 + 32 + i) // (2 * (32 + i)) for i in range(32)]


def magnitudes(pixels):
    p = pixels.astype(np.int64)
    gx = np.zeros((TILE, TILE), np.int64)
    gy = np.zeros((TILE, TILE), np.int64)
    c = slice(1, TILE - 1)
    gx[c, c] = (p[:-2, 2:] + 2 * p[1:-1, 2:] + p[2:, 2:]) - (p[:-2, :-2] + 2 * p[1:-1, :-2] + p[2:, :-2])
    gy[c, c] = (p[2:, :-2] + 2 * p[2:, 1:-1] + p[2:, 2:]) - (p[:-2, :-2] + 2 * p[:-2, 1:-1] + p[:-2, 2:])
    mag = np.abs(gx) + np.abs(gy)
    axis = (np.abs(gy) > np.abs(gx)).astype(np.int64)
    return mag, axis


def points(pixels, threshold, scale, last_row=TILE - 1):
    """Points by step: {(y, g): [(j, X, Y, W, axis), ...]} for rows that complete."""
    mag, axis = magnitudes(pixels)
    found = {}
    for y in range(2, min(509, last_row - 2) + 1):
        for x in range(2, 510):
            m1 = int(mag[y, x])
            if m1 <= threshold:
                continue
            if axis[y, x]:
                m0, m2 = int(mag[y - 1, x]), int(mag[y + 1, x])
            else:
                m0, m2 = int(mag[y, x - 1]), int(mag[y, x + 1])
            if not (m1 > m0 and m1 >= m2):
                continue
            num = m2 - m0
            den = 2 * m1 - m0 - m2
            length = den.bit_length()
            idx = (den >> (length - 6)) - 32 if length >= 6 else (den << (6 - length)) - 32
            frac = max(-8, min(8, rsh(num * RECIP[idx], length + 3)))
            px, py = 16 * x, 16 * y
            if axis[y, x]:
                py += frac
            else:
                px += frac
            weight = min(255, (m1 * scale) >> 8)
            found.setdefault((y, x >> 3), []).append((x & 7, px, py, weight, int(axis[y, x])))
    return found


DEPTH = 32
BUDGET = 96


def compact(found):
    """Bank writes [(addr, record)], p, s, drops and stall cycles of one full tile."""
    queue = []
    budget = BUDGET
    queue_drops = 0
    order = []
    steps = [(y, g) for y in range(2, 510) for g in range(64)]
    for number, key in enumerate(steps):
        # pop the oldest entry
        if queue:
            order.append(queue.pop(0))

        # append in column order, drop on a full queue
        for _, px, py, weight, axis in sorted(found.get(key, [])):
            if len(queue) < DEPTH:
                queue.append((axis, weight, py if axis else px, (px if axis else py) >> 4))
            else:
                queue_drops += 1

        # stall while a full step would not fit
        if number < len(steps) - 1:
            while len(queue) > DEPTH - 8 and budget > 0:
                order.append(queue.pop(0))
                budget -= 1

    # drain
    order.extend(queue)

    seen = set()
    p, s = 0, 256
    writes = []
    bank_drops = 0
    for axis, weight, major, minor in order:
        px, py = (minor << 4, major) if axis else (major, minor << 4)
        record = px | (py << 13) | (weight << 26)
        region = (axis, py >> 9, px >> 10)
        if region not in seen:
            seen.add(region)
            writes.append((p, record))
            if p == s:
                s += 1
            p += 1
        elif p != s:
            s -= 1
            writes.append((s, record))
        else:
            bank_drops += 1
    return writes, p, s, queue_drops + bank_drops, BUDGET - budget


def images(rng):
    y, x = np.mgrid[0:TILE, 0:TILE]
    step_v = np.where(x < 200, 100, 700) + np.where(x == 200, -150, 0)
    ramp = np.clip((x * 7 + y * 3) % 900, 0, 1023)
    edge_h = np.where(y < 100, 900, 80) + np.where(y < 400, 0, 600)
    square = np.where((abs(x - 64) < 24) & (abs(y - 48) < 24), 700, 200)
    diagonal = np.where(x + 2 * y < 700, 50, 800) + ((x * 13 + y * 5) % 7)
    flat = np.full((TILE, TILE), 512)
    noise = rng.integers(0, 1024, (TILE, TILE))
    blobs = (np.sin(x / 9.0) * np.cos(y / 13.0) * 400 + 500).astype(np.int64)
    return {"step_v": step_v, "edge_h": edge_h, "square": square, "diagonal": diagonal,
            "flat": flat, "noise": noise, "blobs": blobs, "ramp": ramp}


def generate(folder, stall, with_points):
    rng = np.random.default_rng(7)
    pictures = images(rng)
    # name, threshold, scale, beats in the tile (short tiles end early)
    tiles = [("edge_h", 100, 200, 32768), ("square", 100, 64, 32768), ("noise", 1500, 7, 1000),
             ("noise", 1500, 255, 32768), ("step_v", 256, 16, 32768), ("flat", 0, 16, 32768),
             ("blobs", 20, 100, 32768), ("noise", 0, 255, 37), ("diagonal", 256, 16, 32768)]
    lines = []
    expected = []
    for number, (name, threshold, scale, count) in enumerate(tiles):
        pixels = np.clip(pictures[name], 0, 1023).astype(np.int64)
        for beat in range(count):
            row, group = beat >> 6, beat & 63
            data = 0
            for j in range(8):
                data |= int(pixels[row, 8 * group + j]) << (10 * j)
            gap = int(rng.integers(0, 4)) if stall and rng.random() < 0.3 else 0
            if stall and rng.random() < 0.001:
                gap = 31
            word = data | (row << 80) | (group << 89) | ((beat == 0) << 95)
            word |= ((beat == count - 1) << 96) | ((number & 1) << 97)
            word |= (threshold << 98) | (scale << 111) | (gap << 119)
            lines.append("%032x" % word)
        if count == 32768 and with_points:
            found = points(pixels, threshold, scale)
            writes, p, s, drops, stalls = compact(found)
            print("tile %d %s: %d points, %d writes, p %d s %d, %d drops, %d stall cycles" % (
                number, name, sum(len(v) for v in found.values()), len(writes), p, s, drops, stalls))
            expected.append((number & 1, found, writes, p, s, drops, stalls))
        else:
            expected.append((number & 1, None, None, None, None, None, None))
            print("tile %d %s: %d beats" % (number, name, count))
    if not with_points:
        with open(folder + "/stimulus.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return expected, len(lines)


def check(expected, result_file):
    tiles = [[]]
    total = None
    for text in open(result_file):
        fields = text.split()
        if fields[0] == "END":
            total = int(fields[2])
            continue
        tiles[-1].append(fields)
        if fields[0] == "D":
            tiles.append([])
    failures = 0
    if len(tiles) - 1 != len(expected) or tiles[-1]:
        print("FAIL: %d tiles done, %d expected, %d lines after the last" % (
            len(tiles) - 1, len(expected), len(tiles[-1])))
        return 1
    if total is None:
        print("FAIL: no END line")
        return 1
    tile_drops = 0
    for number, (parity, found, writes, p, s, drops, stalls) in enumerate(expected):
        lines = tiles[number]
        done = lines[-1]
        tile_drops += int(done[5])
        if int(done[1]) != parity:
            print("FAIL tile %d: done parity %s" % (number, done[1]))
            failures += 1
        if found is None:
            print("tile %d: short tile, done seen" % number)
            continue

        # collect steps, writes and stall cycles
        groups = {}
        got_writes = []
        steps = []
        for fields in lines:
            if fields[0] in "GWS" and int(fields[1]) != parity:
                print("FAIL tile %d: parity %s on %s" % (number, fields[1], " ".join(fields[:4])))
                failures += 1
            if fields[0] == "G":
                key = (int(fields[2]), int(fields[3]))
                mask, axes = int(fields[4], 16), int(fields[5], 16)
                lanes = [j for j in range(8) if mask >> j & 1]
                groups[key] = [(j,) + tuple(int(v) for v in item.split(":")) + (axes >> j & 1,)
                               for j, item in zip(lanes, fields[6:])]
            elif fields[0] == "W":
                got_writes.append((int(fields[2]), int(fields[3], 16)))
            elif fields[0] == "S":
                steps.append((int(fields[2]), int(fields[3])))

        # compare
        want = {k: sorted(v) for k, v in found.items()}
        if groups != want:
            failures += 1
            missing = [k for k in want if groups.get(k) != want[k]][:5]
            extra = [k for k in groups if k not in want][:5]
            print("FAIL tile %d: steps differ, e.g. %s / extra %s" % (number, missing, extra))
            for k in missing[:2]:
                print("   want %s got %s" % (want[k], groups.get(k)))
        if got_writes != writes:
            failures += 1
            first = next((i for i, (a, b) in enumerate(zip(got_writes, writes)) if a != b),
                         min(len(got_writes), len(writes)))
            print("FAIL tile %d: bank writes differ (%d against %d), first at write %d" % (
                number, len(got_writes), len(writes), first))
            for i in range(first, min(first + 3, max(len(got_writes), len(writes)))):
                print("   write %d: got %s want %s" % (
                    i, got_writes[i] if i < len(got_writes) else "-", writes[i] if i < len(writes) else "-"))
        got_done = tuple(int(v) for v in done[2:6])
        if got_done != (p, s, int(drops > 0), drops):
            failures += 1
            print("FAIL tile %d: done p s dropped drops %s, want %s" % (number, got_done, (p, s, int(drops > 0), drops)))
        if steps != [(32512, stalls)]:
            failures += 1
            print("FAIL tile %d: steps and stall cycles %s, want %s" % (number, steps, [(32512, stalls)]))
        print("tile %d: %d steps with points, %d writes, p %d s %d, %d drops, %d stall cycles checked" % (
            number, len(groups), len(got_writes), p, s, drops, stalls))
    if total != tile_drops:
        failures += 1
        print("FAIL: drop total %d, tiles add up to %d" % (total, tile_drops))
    return failures


def main():
    folder, mode = sys.argv[1], sys.argv[2]
    expected, beats = generate(folder, mode == "stall", len(sys.argv) > 3)
    with open(folder + "/beats", "w") as handle:
        handle.write("%d\n" % beats)
    if len(sys.argv) > 3:
        failures = check(expected, sys.argv[3])
        print("FAIL" if failures else "PASS")
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
