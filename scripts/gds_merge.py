"""GDS merge of a routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

CELL_LIBRARIES = ["R", "L", "SL"]
MACROS = ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x256"]
BLACK_BOXES = r"fake(ram|regfile).*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)

    # Load the layer map from the platform technology
    technology = db.Technology.create_technology("asap7_merge")
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name every LEF by its absolute path
    # The technology file gives LEF paths relative to the DEF's folder, and a
    # DEF read from another folder then loses its vias with a warning only.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in CELL_LIBRARIES]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"gds_merge: FAIL, missing {lef}")
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Read the DEF
    print(f"gds_merge: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Read the cell layouts
    library = db.Layout()
    for vt in CELL_LIBRARIES:
        library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Find the masters that the DEF places
    masters = set()
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))

    # Replace each master's abstract by its layout
    missing = []
    black_boxes = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            if re.fullmatch(BLACK_BOXES, cell.name):
                black_boxes.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.copy_tree(source)
    print(f"gds_merge: {len(masters)} masters, black boxes {sorted(black_boxes)}")
    if missing:
        sys.exit(f"gds_merge: FAIL, no layout for {sorted(missing)}")

    # Check that the signal vias came through
    via_count = 0
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name not in masters:
            via_count += 1
    if via_count == 0:
        sys.exit("gds_merge: FAIL, the top cell holds no vias")

    # Drop cells that nothing places and write the stream
    layout.cleanup()
    layout.write(args.gds_file)
    print(f"gds_merge: wrote {args.gds_file}, {via_count} vias at the top")


if __name__ == "__main__":
    main()
