"""Picture of the metal fix's new wires."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from spare_picture import Canvas, read_sizes  # noqa: E402

SCALE = 24
MARGIN_UM = 4.0
CELL = (215, 215, 215)
CELL_EDGE = (170, 170, 170)
LAYER_COLOURS = {"M2": (40, 90, 220), "M3": (30, 160, 60), "M4": (220, 60, 40)}
VIA = (20, 20, 20)
BLOCK_COLOURS = {"decode": (245, 170, 0), "strobe": (230, 60, 200), "sink_wait": (0, 190, 230),
                 "backlog": (120, 80, 230)}
INK = (0, 0, 0)


def fail(message):
    sys.exit(f"wire_picture: FAIL, {message}")


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(line.split())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base, whose wiring is left out")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    used = {row[0]: row[1] for row in read_rows(args.used)}
    changed = {row[0] for row in read_rows(args.changed)}

    # Place every cell, and frame the used spares with a margin
    cells = {}
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    for name, cell, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", section, re.M):
        if cell not in sizes:
            continue
        width, height = sizes[cell]
        cells[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    missing = [name for name in used if name not in cells]
    if missing:
        fail(f"used spares not placed in the DEF: {missing[:3]}")
    boxes = [cells[name] for name in used]
    left = min(box[0] for box in boxes) - MARGIN_UM
    bottom = max(0.0, min(box[1] for box in boxes) - MARGIN_UM)
    right = max(box[2] for box in boxes) + MARGIN_UM
    top = max(box[3] for box in boxes) + MARGIN_UM
    width = int((right - left) * SCALE)
    height = int((top - bottom) * SCALE) + 40
    canvas = Canvas(width, height)

    def pixel(x, y):
        return int((x - left) * SCALE), int((top - y) * SCALE)

    def inside(box):
        return box[2] > left and box[0] < right and box[3] > bottom and box[1] < top

    for name in sorted(cells, key=lambda name: name in used):
        box = cells[name]
        if inside(box):
            x0, y1 = pixel(box[0], box[1])
            x1, y0 = pixel(box[2], box[3])
            canvas.fill(x0, y0, x1, y1, BLOCK_COLOURS.get(used.get(name), CELL))
            canvas.frame(x0, y0, x1, y1, INK if name in used else CELL_EDGE)

    # Draw the new wiring of every changed net, M2 to M4
    def net_pieces(source):
        start = source.index("\nNETS ")
        section = source[start:source.index("\nEND NETS", start)]
        pieces = {}
        for name, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section, re.M | re.S):
            if name in changed:
                pieces[name] = [" ".join(piece.split()) for piece in re.split(r"\+ ROUTED |\bNEW ", body)[1:]]
        return pieces

    with open(args.base) as handle:
        base = net_pieces(handle.read())
    drawn = 0
    for name, pieces in net_pieces(text).items():
        drawn += 1
        kept = set(base.get(name, []))
        for piece in pieces:
            if piece in kept:
                continue
            layer = piece.split()[0]
            points = []
            previous = (None, None)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split(" RECT ")[0]):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                points.append((x, y))
                previous = (x, y)
            colour = LAYER_COLOURS.get(layer)
            if colour and len(points) == 2:
                (x0, y0), (x1, y1) = pixel(*points[0]), pixel(*points[1])
                canvas.fill(min(x0, x1) - 1, min(y0, y1) - 1, max(x0, x1) + 2, max(y0, y1) + 2, colour)
            if re.search(r"\bVIA\d\d", piece) and points:
                x, y = pixel(*points[-1])
                canvas.fill(x - 1, y - 1, x + 2, y + 2, VIA)
    if drawn != len(changed):
        fail(f"{len(changed)} changed nets listed, {drawn} found in the DEF")

    # Label the layers and the blocks
    x = 8
    for label, colour in list(LAYER_COLOURS.items()) + list(BLOCK_COLOURS.items()):
        canvas.fill(x, height - 30, x + 20, height - 10, colour)
        x = canvas.text(x + 26, height - 32, label.replace("_", " ").lower(), INK) + 20
    canvas.write_png(args.output)
    print(f"wire_picture: {drawn} changed nets over ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, "
          f"{width} x {height} px, wrote {args.output}")


if __name__ == "__main__":
    main()
