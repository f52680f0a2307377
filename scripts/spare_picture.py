"""Spare group picture."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

WIDTH = 500
MARGIN = 12
LEGEND = 44
SQUARE = 7
TEXT_SCALE = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE = (150, 150, 150)
MACRO = (190, 190, 190)
MACRO_EDGE = (110, 110, 110)
KINDS = {"grid": (31, 95, 191), "control": (214, 69, 20), "reach": (30, 150, 60)}

# Glyphs of 5 x 7 pixels, one row a number, most significant of five bits at
# the left. Letters with a tail are drawn two rows lower.
DESCENDERS = "gpqy"
FONT = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8),
    ",": (0, 0, 0, 0, 12, 4, 8),
    ".": (0, 0, 0, 0, 0, 12, 12),
    "0": (14, 17, 19, 21, 25, 17, 14),
    "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2),
    "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14),
    "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "a": (0, 0, 14, 1, 15, 17, 15),
    "b": (16, 16, 22, 25, 17, 17, 30),
    "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15),
    "e": (0, 0, 14, 17, 31, 16, 14),
    "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (15, 17, 17, 15, 1, 17, 14),
    "h": (16, 16, 22, 25, 17, 17, 17),
    "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 18, 12),
    "k": (16, 16, 18, 20, 24, 20, 18),
    "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17),
    "n": (0, 0, 22, 25, 17, 17, 17),
    "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (30, 17, 17, 30, 16, 16, 16),
    "q": (15, 17, 17, 15, 1, 1, 1),
    "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30),
    "t": (8, 8, 28, 8, 8, 9, 6),
    "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4),
    "w": (0, 0, 17, 17, 21, 21, 10),
    "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (17, 17, 17, 15, 1, 17, 14),
    "z": (0, 0, 31, 2, 4, 8, 31),
}


def say(message):
    print(f"spare_picture: {message}", flush=True)


def read_sizes(platform):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(name, (float(words[1]), float(words[3])))
                    name = None
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

    # Turn each macro's LEF size with its orientation
    boxes = []
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    for cell, x, y, orientation in re.findall(
            r"^\s*- \S+ ((?:fakeram|fakeregfile)\w*) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
            section, re.M):
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    macros = list(boxes)

    # Take the core as the box around the rows and the macros, because the
    # rows stop short of the macros at the core edge
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        boxes.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units,
                      int(y) / units + sizes[site][1]))
    if len(boxes) == len(macros):
        say(f"no ROW in {path}, the core is drawn as the die")
        core = tuple(die)
    else:
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
    return die, core, macros


def read_spares(path, sizes):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("#"):
                continue
            if len(words) != 7 or words[3] not in KINDS or words[1] not in sizes:
                sys.exit(f"spare_picture: unparsed line {number} of {path}: {line.strip()}")
            name, cell, group, kind, x, y, _ = words
            x, y = float(x), float(y)
            width, height = sizes[cell]
            box = groups.setdefault(int(group), [kind, x, y, x + width, y + height])
            if box[0] != kind:
                sys.exit(f"spare_picture: group {group} is both {box[0]} and {kind}")
            box[1:] = min(box[1], x), min(box[2], y), max(box[3], x + width), max(box[4], y + height)
    return groups


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, colour):
        for char in string:
            for row, bits in enumerate(FONT[char], 2 if char in DESCENDERS else 0):
                for column in range(5):
                    if bits & (16 >> column):
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE, y + (row + 1) * TEXT_SCALE, colour)
            x += 6 * TEXT_SCALE
        return x

    def write_png(self, path):
        rows = b"".join(b"\0" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the placement step's spare list")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    die, core, macros = read_def(args.def_file, sizes)
    groups = read_spares(args.spares, sizes)
    say(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
        f"{len(macros)} macros, {len(groups)} spare groups")
    if not macros or not groups:
        sys.exit("spare_picture: no macro or no spare group to draw")

    # Scale the die into the width, with the legend below
    scale = (WIDTH - 2 * MARGIN) / max(die[2] - die[0], die[3] - die[1])
    plot_height = round((die[3] - die[1]) * scale)
    canvas = Canvas(WIDTH, plot_height + 2 * MARGIN + LEGEND)

    def point(x, y):
        return MARGIN + round((x - die[0]) * scale), MARGIN + plot_height - round((y - die[1]) * scale)

    def box(x0, y0, x1, y1):
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        return left, top, right, bottom

    # Draw the die, the core and the macros
    canvas.frame(*box(*die), BLACK)
    canvas.frame(*box(*core), CORE)
    for outline in macros:
        left, top, right, bottom = box(*outline)
        canvas.fill(left, top, right, bottom, MACRO)
        canvas.frame(left, top, right, bottom, MACRO_EDGE)

    # Mark each group with a square at the centre of its cells
    counts = dict.fromkeys(KINDS, 0)
    for kind, x0, y0, x1, y1 in groups.values():
        x, y = point((x0 + x1) / 2, (y0 + y1) / 2)
        half = SQUARE // 2
        canvas.fill(x - half - 1, y - half - 1, x + half + 2, y + half + 2, BLACK)
        canvas.fill(x - half, y - half, x + half + 1, y + half + 1, KINDS[kind])
        counts[kind] += 1

    # Write the legend under the die
    x = MARGIN
    y = plot_height + 2 * MARGIN + 4
    for kind, colour in KINDS.items():
        canvas.fill(x, y, x + 14, y + 14, BLACK)
        canvas.fill(x + 1, y + 1, x + 13, y + 13, colour)
        x = canvas.text(x + 20, y, f"{kind} {counts[kind]}", BLACK) + 14
    canvas.fill(x, y, x + 14, y + 14, MACRO_EDGE)
    canvas.fill(x + 1, y + 1, x + 13, y + 13, MACRO)
    canvas.text(x + 20, y, "macro", BLACK)
    canvas.text(MARGIN, y + 22, f"{len(groups)} spare groups, die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um",
                BLACK)

    canvas.write_png(args.output)
    say(f"wrote {args.output}, {canvas.width} x {canvas.height} px, "
        + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
