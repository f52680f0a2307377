"""Masks that a metal fix changes, layer by layer."""

import argparse
import os
import re
import sys
from collections import Counter
from xml.etree import ElementTree

try:
    import klayout.db as db
except ImportError:
    sys.exit("mask_diff: FAIL, no klayout module in this Python")

WINDOW_MARGIN_UM = 1.0


def fail(message):
    sys.exit(f"mask_diff: FAIL, {message}")


def layer_map(platform):
    technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    mapping = {}
    for node in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
            mapping[(int(layer), int(datatype))] = name
    if not mapping:
        fail("no layer map in the platform's KLayout technology")
    return mapping


def read(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def instances(layout):
    """Count the top cell's instances by cell name and placement."""
    counts = Counter()
    top = layout.top_cell()
    for inst in top.each_inst():
        counts[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans))] += 1
    return counts


def differing_instances(layout, placements):
    """Return the top cell's instances whose cell and placement are in a set."""
    found = []
    for inst in layout.top_cell().each_inst():
        if (layout.cell(inst.cell_index).name, str(inst.dcplx_trans)) in placements:
            found.append((inst.cell_index, inst.cplx_trans))
    return found


def top_region(layout, key, found):
    """Flatten the top cell's own shapes and the given instances on one layer."""
    region = db.Region()
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return region
    region.insert(layout.top_cell().shapes(index))
    cells = {}
    for cell_index, trans in found:
        if cell_index not in cells:
            cells[cell_index] = db.Region(layout.cell(cell_index).begin_shapes_rec(index))
        if not cells[cell_index].is_empty():
            region.insert(cells[cell_index].transformed(trans))
    return region


def full_region(layout, key, box):
    """Flatten one layer of the whole hierarchy inside a box, merged."""
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    region.merge()
    return region & db.Region(box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--final", required=True, help="GDS of the fixed layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True, help="table of the layers, written here")
    parser.add_argument("--held", default="", help="layers that must not change, comma separated")
    args = parser.parse_args()

    mapping = layer_map(args.platform)
    base = read(args.base)
    final = read(args.final)
    if abs(base.dbu - final.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {final.dbu}")
    print(f"mask_diff: {args.base} against {args.final}")

    # Split the instances into common ones and wiring that differs
    # A cell placed alike in both layouts gives the same shapes in both, so
    # only the top cell's own shapes and the instances that differ (vias,
    # for a metal fix) can change a mask.
    base_instances = instances(base)
    final_instances = instances(final)
    differing = set((base_instances - final_instances) + (final_instances - base_instances))
    cells = {name for name, _ in differing if not name.startswith("VIA")}
    if cells:
        fail(f"instances other than vias differ: {sorted(cells)[:5]}")
    print(f"mask_diff: {sum(base_instances.values())} instances, {len(differing)} via placements differ")
    base_found = differing_instances(base, differing)
    final_found = differing_instances(final, differing)

    # Compare each layer where its top-level wiring differs, then merge with
    # the cells' own shapes in a window around each difference, so that a via
    # enclosure that lies inside a pin does not count as a change
    keys = set()
    for layout in (base, final):
        for index in layout.layer_indices():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = []
    margin = int(round(WINDOW_MARGIN_UM / base.dbu))
    for key in sorted(keys):
        name = mapping.get(key, f"{key[0]}/{key[1]}")
        wiring = top_region(base, key, base_found) ^ top_region(final, key, final_found)
        wiring_count = wiring.count()
        count = 0
        area = 0.0
        if wiring_count:
            windows = db.Region([polygon.bbox().enlarged(margin, margin) for polygon in wiring.each()])
            windows.merge()
            for window in windows.each():
                box = window.bbox()
                difference = full_region(base, key, box) ^ full_region(final, key, box)
                count += difference.count()
                area += difference.area() * base.dbu * base.dbu
        rows.append((name, key, wiring_count, count, area))
        if wiring_count:
            print(f"mask_diff: {name:10s} {key[0]:3d}/{key[1]:<3d} wiring differs in {wiring_count} polygons, "
                  f"mask in {count} polygons, {area:.5f} um2")

    changed = [row[0] for row in rows if row[3]]
    wired = [row[0] for row in rows if row[2]]
    with open(args.report, "w") as handle:
        handle.write("# layer gds wiring_polygons_differing mask_polygons_differing mask_area_um2\n")
        for name, key, wiring_count, count, area in rows:
            handle.write(f"{name} {key[0]}/{key[1]} {wiring_count} {count} {area:.5f}\n")
    print(f"mask_diff: {len(rows)} layers compared")
    print(f"mask_diff: wiring changed on: {' '.join(wired) if wired else 'none'}")
    print(f"mask_diff: masks changed: {' '.join(changed) if changed else 'none'}")

    held = [name for name in args.held.split(",") if name]
    unknown = [name for name in held if name not in {row[0] for row in rows}]
    if unknown:
        fail(f"held layers not in either layout: {' '.join(unknown)}")
    broken = [name for name in held if name in changed]
    if broken:
        fail(f"held layers changed: {' '.join(broken)}")
    if held:
        print(f"mask_diff: held layers unchanged: {' '.join(held)}")


if __name__ == "__main__":
    main()
