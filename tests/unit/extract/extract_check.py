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
    """Points by group: {(y, g): [(j, X, Y, W), ...]} for rows that complete."""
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
            found.setdefault((y, x >> 3), []).append((x & 7, px, py, weight))
    return found


def compact(found):
    """Candidate writes [(addr, record)], p, s, drops for one tile."""
    seen = [False] * 256
    p, s = 0, 256
    writes = []
    drops = 0
    for (y, g) in sorted(found):
        group = sorted(found[(y, g)])
        drops += len(group) - 1
        _, px, py, weight = group[0]
        record = px | (py << 13) | (weight << 26)
        pixel_bin = (y >> 5) * 16 + (g >> 2)
        if not seen[pixel_bin]:
            seen[pixel_bin] = True
            writes.append((p, record))
            if p == s:
                s += 1
            p += 1
        elif p != s:
            s -= 1
            writes.append((s, record))
        else:
            drops += 1
    return writes, p, s, drops


def images(rng):
    y, x = np.mgrid[0:TILE, 0:TILE]
    step_v = np.where(x < 200, 100, 700) + np.where(x == 200, -150, 0)
    ramp = np.clip((x * 7 + y * 3) % 900, 0, 1023)
    step_h = np.where(y < 300, 900, 80) + (y == 300) * 37
    diagonal = np.where(x + 2 * y < 700, 50, 800) + ((x * 13 + y * 5) % 7)
    plateau = np.where(x < 100, 0, np.where(x < 102, 400, 800)) + np.where(y < 250, 0, 100)
    flat = np.full((TILE, TILE), 512)
    noise = rng.integers(0, 1024, (TILE, TILE))
    blobs = (np.sin(x / 9.0) * np.cos(y / 13.0) * 400 + 500).astype(np.int64)
    return {"step_v": step_v, "step_h": step_h, "diagonal": diagonal, "plateau": plateau,
            "flat": flat, "noise": noise, "blobs": blobs, "ramp": ramp}


def generate(folder, stall, with_points):
    rng = np.random.default_rng(7)
    pictures = images(rng)
    # name, threshold, scale, beats in the tile (short tiles end early)
    tiles = [("step_v", 256, 16, 32768), ("step_h", 100, 200, 32768), ("noise", 3000, 255, 32768),
             ("diagonal", 256, 16, 32768), ("noise", 1500, 7, 1000), ("plateau", 50, 64, 32768),
             ("flat", 0, 16, 32768), ("blobs", 20, 100, 32768), ("noise", 0, 255, 37),
             ("ramp", 10, 255, 32768), ("noise", 8183, 255, 32768)]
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
            writes, p, s, drops = compact(found)
        else:
            found, writes, p, s, drops = None, None, None, None, None
        expected.append((number & 1, found, writes, p, s, drops))
        print("tile %d %s: %s points, %s candidates" % (
            number, name, "-" if found is None else sum(len(v) for v in found.values()),
            "-" if writes is None else len(writes)))
    if not with_points:
        with open(folder + "/stimulus.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return expected, len(lines)


def check(expected, result_file):
    tiles = [[]]
    for text in open(result_file):
        tiles[-1].append(text.split())
        if text.startswith("D "):
            tiles.append([])
    failures = 0
    if len(tiles) - 1 != len(expected):
        print("FAIL: %d tiles done, %d expected" % (len(tiles) - 1, len(expected)))
        return 1
    for number, (parity, found, writes, p, s, drops) in enumerate(expected):
        lines = tiles[number]
        done = lines[-1]
        if int(done[1]) != parity:
            print("FAIL tile %d: done parity %s" % (number, done[1]))
            failures += 1
        if found is None:
            print("tile %d: short tile, done seen" % number)
            continue
        groups = {}
        got_writes = []
        for fields in lines:
            if fields[0] == "G":
                if int(fields[1]) != parity:
                    failures += 1
                key = (int(fields[2]), int(fields[3]))
                mask = int(fields[4], 16)
                lanes = [j for j in range(8) if mask >> j & 1]
                groups[key] = [(j,) + tuple(int(v) for v in item.split(":"))
                               for j, item in zip(lanes, fields[5:])]
            elif fields[0] == "W":
                got_writes.append((int(fields[2]), int(fields[3], 16)))
        want = {k: sorted(v) for k, v in found.items()}
        if groups != want:
            failures += 1
            missing = [k for k in want if groups.get(k) != want[k]][:5]
            extra = [k for k in groups if k not in want][:5]
            print("FAIL tile %d: groups differ, e.g. %s / extra %s" % (number, missing, extra))
            for k in missing[:2]:
                print("   want %s got %s" % (want[k], groups.get(k)))
        if got_writes != writes:
            failures += 1
            print("FAIL tile %d: candidate writes differ (%d against %d)" % (number, len(got_writes), len(writes)))
        if (int(done[2]), int(done[3]), int(done[4])) != (p, s, int(drops > 0)):
            failures += 1
            print("FAIL tile %d: done %s, want p %d s %d dropped %d" % (number, done[2:], p, s, drops > 0))
        print("tile %d: %d groups, %d writes, p %d s %d, %d drops checked" % (
            number, len(groups), len(got_writes), p, s, drops))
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
