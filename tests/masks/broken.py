"""Mask comparison of the metal fix on broken copies of its final GDS.

Two copies are written from the fix's final layout, and the comparison
must fail each on the held layer that the copy breaks, and on no other:

- m1_added: an M1 rectangle in the top cell beside a used spare cell, in
  free space (the script fails unless part of it lies outside every M1
  shape of the layout);
- m5_moved: one signal wire of the top cell on M5, moved across its
  length by 0.1 um.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import mask_diff  # noqa: E402

db = mask_diff.db
COMPARE = os.path.join(os.path.dirname(mask_diff.__file__), "mask_diff.py")

# Added shape: 0.054 um wide and 0.216 um tall, its right edge 0.05 um left
# of the spare cell's origin
ADDED_UM = (-0.104, 0.027, -0.050, 0.243)
MOVE_UM = 0.1
# Signal wires on M5 are narrower than this; the grid's straps are wider
SIGNAL_WIDTH_UM = 0.1


def say(message):
    print(f"masks_broken: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def layer_index(layout, mapping, name):
    keys = [key for key, value in mapping.items() if value == name]
    if len(keys) != 1:
        fail(f"the layer map gives {len(keys)} GDS layers for {name}")
    index = layout.find_layer(keys[0][0], keys[0][1])
    if index is None:
        fail(f"no {name} layer in the fix's GDS")
    return index


def placement(def_file, cell):
    """Return the cell's origin in um from the DEF's COMPONENTS."""
    units = None
    pattern = re.compile(r"^\s*- " + re.escape(cell) + r" \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                if units is None:
                    fail(f"no UNITS line ahead of {cell} in {def_file}")
                return int(found.group(1)) / units, int(found.group(2)) / units
    fail(f"no placement of {cell} in {def_file}")


def add_m1(layout, index, origin):
    """Add an M1 box beside the spare; part of it must lie in free space."""
    dbu = layout.dbu
    box = db.Box(*(int(round((origin[i % 2] + value) / dbu)) for i, value in enumerate(ADDED_UM)))
    window = box.enlarged(int(round(1.0 / dbu)), int(round(1.0 / dbu)))
    existing = db.Region(layout.top_cell().begin_shapes_rec_touching(index, window))
    existing.merge()
    free = db.Region(box) - existing
    if free.is_empty():
        fail(f"the added M1 box {box} lies inside existing M1")
    layout.top_cell().shapes(index).insert(box)
    return box, free.area() * dbu * dbu


def move_m5(layout, index, near):
    """Move the top cell's M5 signal wire nearest a point across its length."""
    dbu = layout.dbu
    point = db.Point(int(round(near[0] / dbu)), int(round(near[1] / dbu)))
    best = None
    for shape in layout.top_cell().shapes(index).each():
        if shape.is_text():
            continue
        bbox = shape.bbox()
        if min(bbox.width(), bbox.height()) * dbu >= SIGNAL_WIDTH_UM:
            continue
        distance = bbox.center().distance(point)
        if best is None or distance < best[0]:
            best = (distance, shape)
    if best is None:
        fail("no M5 signal wire in the top cell of the fix's GDS")
    shape = best[1]
    bbox = shape.bbox()
    step = int(round(MOVE_UM / dbu))
    # A wide shape runs along x, so it moves in y, and the other way round
    shift = db.Trans(0, step) if bbox.width() >= bbox.height() else db.Trans(step, 0)
    shape.transform(shift)
    return bbox, shift


def compare(args, case, gds):
    command = [sys.executable, COMPARE, "--base", args.base, "--final", gds, "--platform", args.platform,
               "--report", os.path.join(args.work, f"{case}.masks.txt"), "--held", args.held]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, f"{case}.log"), "w") as handle:
        handle.write(output)
    return result.returncode, output


def judge(args, case, gds, layer):
    status, output = compare(args, case, gds)
    held = [line for line in output.splitlines() if "held layers changed:" in line]
    expected = f"mask_diff: FAIL, held layers changed: {layer}"
    if status == 0 or held != [expected]:
        say(f"{case}: NOT failed as expected (exit {status}, {held or 'no held-layer line'})")
        for line in output.splitlines()[-6:]:
            say(f"  {line}")
        return False
    for line in output.splitlines():
        if re.match(rf"mask_diff: {layer}\s", line):
            say(f"{case}: {line}")
    say(f"{case}: failed as expected: {held[0]}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--final", required=True, help="GDS of the fixed layout, to break")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the fixed layout")
    parser.add_argument("--spare", required=True, help="a used spare cell, beside which M1 is added")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--held", required=True, help="held layers, as the comparison is given them")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for layer in ("M1", "M5"):
        if layer not in args.held.split(","):
            fail(f"{layer} is not among the held layers {args.held}")
    os.makedirs(args.work, exist_ok=True)
    mapping = mask_diff.layer_map(args.platform)
    origin = placement(args.def_file, args.spare)

    layout = mask_diff.read(args.final)
    box, free = add_m1(layout, layer_index(layout, mapping, "M1"), origin)
    m1_gds = os.path.join(args.work, "m1_added.gds")
    layout.write(m1_gds)
    say(f"m1_added: M1 box {box} beside {args.spare}, {free:.5f} um2 of it outside existing M1")

    layout = mask_diff.read(args.final)
    bbox, shift = move_m5(layout, layer_index(layout, mapping, "M5"), origin)
    m5_gds = os.path.join(args.work, "m5_moved.gds")
    layout.write(m5_gds)
    say(f"m5_moved: M5 wire {bbox} moved by {shift}")
    del layout

    results = [judge(args, "m1_added", m1_gds, "M1"), judge(args, "m5_moved", m5_gds, "M5")]
    for path in (m1_gds, m5_gds):
        os.remove(path)
    if not all(results):
        fail(f"{results.count(False)} of {len(results)} broken copies passed the mask comparison")
    say(f"all {len(results)} broken copies failed the mask comparison on their own layer")


if __name__ == "__main__":
    main()
