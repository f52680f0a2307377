#!/usr/bin/env python3
"""Placement density and area by unit and region"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

HALO = 2.0


def fail(message):
    print(f"placement_map: FAIL, {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not body:
        fail(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    cells = []
    for entry in body.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"component {name} is not placed")
        if master not in sizes:
            fail(f"component {name} has an unknown master {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        cells.append((name, master, x, y, width, height))
    if len(cells) != int(body.group(1)):
        fail(f"{len(cells)} components read, the DEF declares {body.group(1)}")
    return [int(die.group(3)) / scale, int(die.group(4)) / scale], cells


def unit_of(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    unit = re.sub(r"\[\d+\]$", "", parts[0])
    if unit == "u_match_refit" and len(parts) > 2 and parts[1] in ("u_pair_unit", "u_refit"):
        unit += "." + parts[1]
    return unit


def box(cell):
    _, _, x, y, width, height = cell
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def ring_regions(macros, core):
    """Regions of the ring arrangement, from the banks' boxes"""
    def get(name):
        if name not in macros:
            fail(f"no bank {name}")
        return macros[name]
    lb = [get(f"u_lb_ram{i}.u_macro") for i in range(6)]
    eb0, eb1 = get("u_bin_ram0.u_macro"), get("u_bin_ram1.u_macro")
    cand0, cand1 = get("u_cand_ram0.u_macro"), get("u_cand_ram1.u_macro")
    left, bottom, right, top = core
    column_bottom, column_top = lb[0][1], lb[2][3]
    south = cand0[1] - HALO
    return [
        ("lane channel", (lb[0][2] + HALO, column_bottom, lb[3][0] - HALO, column_top)),
        ("north of the columns", (left, column_top + HALO, eb0[0] - HALO, top)),
        ("south of the columns", (left, south, eb0[0] - HALO, column_bottom - HALO)),
        ("compactor, beside EB0", (lb[3][2] + HALO, eb0[1] - HALO, eb0[0] - HALO, column_top + HALO)),
        ("compactor, beside CAND0", (lb[3][2] + HALO, south, cand0[0] - HALO, eb0[1] - HALO)),
        ("pairing channel", (eb0[2] + HALO, eb0[1] - HALO, eb1[0] - HALO, top)),
        ("refit channel", (cand0[2] + HALO, south, cand1[0] - HALO, eb0[1] - HALO)),
        ("behind CAND1", (cand1[2] + HALO, south, right, eb1[1] - HALO)),
        ("south strip, west", (left, bottom, eb0[0] - HALO, south)),
        ("south strip, east", (eb0[0] - HALO, bottom, right, south)),
    ]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin-um", type=float, default=10.0)
    parser.add_argument("--png")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file, sizes)
    margin = min(c[2] for c in cells if c[1].startswith("TAPCELL"))
    core = (margin, margin, die[0] - margin, die[1] - margin)
    macros = {c[0]: box(c) for c in cells if c[1].startswith("fake")}
    if len(macros) != 10:
        fail(f"{len(macros)} banks in the DEF, not 10")
    lines = []

    # Area by unit and region
    regions = ring_regions(macros, core)
    free = {}
    for name, rect in regions:
        area = max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])
        free[name] = area - sum(overlap(rect, m) for m in macros.values())
    table = {}
    total = {}
    for cell in cells:
        if cell[1].startswith("fake"):
            continue
        unit = unit_of(cell[0], cell[1])
        cell_box = box(cell)
        area = cell[4] * cell[5]
        total[unit] = total.get(unit, 0.0) + area
        for name, rect in regions:
            share = overlap(cell_box, rect)
            if share > 0:
                table.setdefault(name, {})
                table[name][unit] = table[name].get(unit, 0.0) + share
    lines.append(f"placement_map: {args.def_file}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    lines.append("")
    lines.append(f"{'unit':32s} {'area um2':>9s}")
    for unit, area in sorted(total.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:32s} {area:9.1f}")
    lines.append("")
    lines.append(f"{'region':26s} {'free um2':>9s} {'cells um2':>9s} {'density':>8s}  largest units")
    counted = 0.0
    for name, _ in regions:
        units = table.get(name, {})
        used = sum(units.values())
        counted += used
        largest = ", ".join(f"{u} {a:.0f}" for u, a in sorted(units.items(), key=lambda item: -item[1])[:3])
        density = used / free[name] if free[name] > 0 else 0.0
        lines.append(f"{name:26s} {free[name]:9.0f} {used:9.0f} {100 * density:7.1f}%  {largest}")
    placed = sum(total.values())
    lines.append(f"{'all regions':26s} {'':9s} {counted:9.0f} of {placed:.0f} um2 placed")
    if abs(counted - placed) > 0.01 * placed:
        lines.append("placement_map: FAIL, the regions do not cover the placed cells")
        print("\n".join(lines))
        sys.exit(1)

    # Density in bins
    step = args.bin_um
    columns = int((core[2] - core[0]) / step + 0.999)
    rows = int((core[3] - core[1]) / step + 0.999)
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    for cell in cells:
        cell_box = box(cell)
        first_column = max(0, int((cell_box[0] - core[0]) / step))
        last_column = min(columns - 1, int((cell_box[2] - core[0]) / step))
        first_row = max(0, int((cell_box[1] - core[1]) / step))
        last_row = min(rows - 1, int((cell_box[3] - core[1]) / step))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                rect = (core[0] + column * step, core[1] + row * step,
                        min(core[2], core[0] + (column + 1) * step), min(core[3], core[1] + (row + 1) * step))
                share = overlap(cell_box, rect)
                if cell[1].startswith("fake"):
                    blocked[row][column] += share
                else:
                    used[row][column] += share
    lines.append("")
    lines.append(f"density in {step:.0f} um bins, north at the top, in tenths (# = 90% or more, M = bank)")
    density = [[0.0] * columns for _ in range(rows)]
    for row in reversed(range(rows)):
        text = ""
        for column in range(columns):
            rect_area = (min(core[2], core[0] + (column + 1) * step) - (core[0] + column * step)) * \
                (min(core[3], core[1] + (row + 1) * step) - (core[1] + row * step))
            open_area = rect_area - blocked[row][column]
            if open_area < 0.2 * rect_area:
                text += "M"
                density[row][column] = -1
                continue
            value = used[row][column] / open_area
            density[row][column] = value
            text += "#" if value >= 0.9 else str(int(value * 10))
        lines.append(text)
    values = [v for row in density for v in row if v >= 0]
    lines.append(f"bins: {len(values)} open, highest {100 * max(values):.0f}%, "
                 f"{sum(1 for v in values if v >= 0.8)} at 80% or more")
    report = "\n".join(lines)
    print(report)
    if args.out:
        Path(args.out).write_text(report + "\n")

    # Draw the map, 8 pixels a bin, from blue (empty) to red (full)
    if args.png:
        scale = 8
        width, height = columns * scale, rows * scale
        pixels = bytearray(width * height * 3)
        for row in range(rows):
            for column in range(columns):
                value = density[row][column]
                colour = (90, 90, 90) if value < 0 else (
                    int(255 * min(1, value / 0.8)), int(255 * max(0, 1 - abs(value - 0.5) / 0.5)), int(255 * max(0, 1 - value / 0.5)))
                for dy in range(scale):
                    y = height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        index = (y * width + column * scale + dx) * 3
                        pixels[index:index + 3] = bytes(colour)
        write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
