"""Hand-off views check."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import subprocess
import sys
import tomllib
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "scan"]
CLOCKS = {"core_clk": ["w_pix_*", "n_edge_*", "e_res_*"], "cfg_clk": ["s_cfg_*"]}
MACROS = ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x256"]

# A model may read a port's slack this much worse than the flat block (its
# arcs take the worst path and edge) and this much better. Derived in the
# integration notes, section Checking the views.
PESSIMISM_PS = 30.0
OPTIMISM_PS = 10.0
INSERTION_PS = 5.0
POSITION_UM = 0.001

failures = []


def report(message):
    print(f"check_views: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL, {message}")


# Physical views

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
                section = "pin"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"RECT outside a pin or OBS in {path}: {line.strip()}")
    if size is None:
        raise ValueError(f"no SIZE in {path}")
    return size, pins, obstructions


def read_def(path):
    die = None
    pins = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = tuple(int(value) / units for value in match.groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ValueError(f"pin {name.group(1)} is not placed in {path}")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise ValueError(f"pin {name.group(1)} has orientation {orientation}, which this check does not read")
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units)
            shapes.append((layer, box))
        pins[name.group(1)] = shapes
    return die, pins


def gds_layer_map(platform):
    technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    mapping = {}
    for node in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
            mapping[(int(layer), int(datatype))] = name
    if not mapping:
        raise ValueError("no layer map in the platform's KLayout technology")
    return mapping


def read_gds(path, platform):
    mapping = gds_layer_map(platform)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    shapes = {}
    labels = []
    for index in layout.layer_indices():
        info = layout.get_info(index)
        name = mapping.get((info.layer, info.datatype))
        if name is None:
            continue
        for shape in top.shapes(index).each():
            if name == "DIEAREA" and shape.is_box():
                box = shape.dbox
                die = (box.left, box.bottom, box.right, box.top)
            elif name.endswith(".PIN") and (shape.is_box() or shape.is_polygon()):
                box = shape.dbbox()
                shapes.setdefault(name[:-4], []).append((box.left, box.bottom, box.right, box.top))
            elif name.endswith(".LABEL") and shape.is_text():
                labels.append((shape.text_string, name[:-6], shape.text_dpos.x, shape.text_dpos.y))
    return top.name, die, shapes, labels


def same_box(first, second):
    return all(abs(a - b) <= POSITION_UM for a, b in zip(first, second))


def check_physical(lef_path, def_path, gds_path, platform):
    report(f"reading {lef_path}, {def_path} and {gds_path}")
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    cell, gds_die, gds_shapes, labels = read_gds(gds_path, platform)

    # Compare the outline
    def_size = (die[2] - die[0], die[3] - die[1])
    report(f"die: LEF {size[0]:.3f} x {size[1]:.3f} um, DEF {def_size[0]:.3f} x {def_size[1]:.3f} um")
    if not same_box(size, def_size) or die[:2] != (0.0, 0.0):
        fail(f"LEF size {size} against the DEF die area {die}")
    if gds_die is None:
        fail(f"GDS cell {cell} has no die area shape")
    elif not same_box(gds_die, die):
        fail(f"GDS die area {gds_die} against the DEF {die}")

    # Compare pin names, layers and shapes with the DEF
    if set(lef_pins) != set(def_pins):
        fail(f"pins only in the LEF {sorted(set(lef_pins) - set(def_pins))[:5]}, "
             f"only in the DEF {sorted(set(def_pins) - set(lef_pins))[:5]}")
    moved = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        if sorted(lef_pins[name]) != sorted(def_pins[name]):
            if len(lef_pins[name]) != len(def_pins[name]) or not all(
                    layer_a == layer_b and same_box(box_a, box_b)
                    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(lef_pins[name]), sorted(def_pins[name]))):
                moved.append(name)
    layers = sorted({layer for shapes in lef_pins.values() for layer, _ in shapes})
    report(f"pins: {len(lef_pins)} in the LEF on {', '.join(layers)}, {len(moved)} differ from the DEF")
    for name in moved[:5]:
        fail(f"pin {name}: LEF {lef_pins[name]} against DEF {def_pins[name]}")

    # Compare every LEF pin shape with a pin shape in the GDS, and each label with its pin
    unmatched = []
    for name, shapes in lef_pins.items():
        for layer, box in shapes:
            if not any(same_box(box, other) for other in gds_shapes.get(layer, [])):
                unmatched.append(f"{name} {layer} {box}")
    misplaced = []
    for text, layer, x, y in labels:
        if text not in lef_pins:
            misplaced.append(f"label {text} names no LEF pin")
        elif not any(pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                     for pin_layer, box in lef_pins[text]):
            misplaced.append(f"label {text} at ({x:.3f}, {y:.3f}) on {layer} lies outside its LEF pin")
    labelled = {text for text, _, _, _ in labels}
    report(f"pins: {sum(len(shapes) for shapes in gds_shapes.values())} pin shapes and {len(labels)} labels "
           f"in the GDS, {len(unmatched)} LEF shapes unmatched, {len(misplaced)} labels misplaced")
    for line in (unmatched + misplaced)[:5]:
        fail(line)
    if set(lef_pins) - labelled:
        fail(f"pins without a GDS label: {sorted(set(lef_pins) - labelled)[:5]}")

    # List the obstructions by layer
    routing = [layer for layer in obstructions if re.fullmatch(r"M\d", layer)]
    report(f"obstructions: {', '.join(sorted(routing))} ({len(routing)} routing layers)")
    if not routing:
        fail("the LEF has no obstruction on a routing layer")
    return {name for name in lef_pins}


# Netlist and Liberty ports

def read_netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("module aln ")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_liberty_ports(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        first = int(re.search(r"bit_from : (\d+)", body).group(1))
        last = int(re.search(r"bit_to : (\d+)", body).group(1))
        widths[name] = (min(first, last), max(first, last))
    ports = {}
    cell = text[text.index("cell ("):]
    for kind, name, body in re.findall(r'\n    (pin|bus)\("?([\w\[\]]+)"?\) \{\n(.*?)\n    \}', cell, re.S):
        direction = re.search(r"direction : (\w+)", body).group(1)
        if kind == "bus":
            bus_type = re.search(r"bus_type : \"?(\w+)", body).group(1)
            low, high = widths[bus_type]
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, text


def clock_tree_path(text, pin, kind):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[:block.index("\n    }")]
    match = re.search(rf"timing_type : {kind};\s*cell_rise\(\w+\) \{{\s*values\(\"([^\"]+)\"", block)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def read_clock_report(path):
    figures = {}
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^clock_report: 7_eco,", text, re.M):
        raise ValueError(f"{path} does not report the final stage 7_eco")
    for line in text.splitlines():
        match = re.match(r"clock_report: (\w+)\s+insertion\s+([\d.]+) ps", line)
        if match:
            figures.setdefault(match.group(1), {})["insertion"] = float(match.group(2))
    return figures


# Spare cells

DEF_ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SHOWN = 10


def read_spare_table(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name in ("spare_prefix", "spare_tie_low", "spare_tie_high"):
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"no {name} in {path}")
        settings[name] = match.group(1)
    match = re.search(r"^set spare_cells \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no spare_cells block in {path}")
    table = []
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise ValueError(f"unparsed spare_cells line in {path}: {line.strip()}")
        table.append((words[0], words[1], int(words[2])))
    return settings["spare_prefix"], table, settings["spare_tie_low"], settings["spare_tie_high"]


def group_cells(prefix, table, tie_low, tie_high, group):
    stem = f"{prefix}{group:02d}"
    cells = {}
    for role, cell, count in table:
        for index in range(count):
            cells[f"{stem}_{role}_{index}"] = cell
    cells[f"{stem}_tielo"] = tie_low
    cells[f"{stem}_tiehi"] = tie_high
    return cells


def read_spare_list(path):
    entries = {}
    uses = {}
    header = None
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        problems.append(f"{path} does not begin with a header comment")

    # A list marked for a metal fix has one more column, the block or free
    columns = len(lines[2].split()) if len(lines) > 2 and len(lines[2].split()) == 7 else 6
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"# (\d+) groups, (\d+) cells", line)
        if number == 2 and match:
            header = (int(match.group(1)), int(match.group(2)))
            continue
        words = line.split()
        if (len(words) != columns or not words[2].isdigit()
                or not all(re.fullmatch(r"-?\d+\.\d+", value) for value in words[3:5])):
            problems.append(f"unparsed line {number} of {path}: {line!r}")
            continue
        name, cell, group, x, y, orientation = words[:6]
        if name in entries:
            problems.append(f"{name} is listed twice")
        entries[name] = (cell, int(group), float(x), float(y), orientation)
        if columns == 7:
            uses[name] = words[6]
    if header is None:
        problems.append(f"line 2 of {path} does not give the group and cell counts")
    return header, entries, uses, problems


def read_used_list(path):
    used = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3:
                problems.append(f"unparsed line {number} of {path}: {line.rstrip()!r}")
            elif words[0] in used:
                problems.append(f"{words[0]} is listed twice in {path}")
            else:
                used[words[0]] = (words[1], set(words[2:]))
    return used, problems


def read_def_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")
    units = int(match.group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)].splitlines()
    match = re.fullmatch(r"COMPONENTS (\d+) ;", section[1])
    if not match:
        raise ValueError(f"unparsed COMPONENTS line in {path}: {section[1]}")
    declared = int(match.group(1))
    components = {}
    for line in section[2:]:
        match = re.fullmatch(r"\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                             r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)| \+ UNPLACED)? ;", line)
        if not match:
            raise ValueError(f"unparsed COMPONENTS line in {path}: {line.strip()}")
        name, cell, status, x, y, orientation = match.groups()
        name = name.replace("\\", "")
        if status is None:
            components[name] = (cell, "UNPLACED", None, None, None)
        else:
            components[name] = (cell, status, int(x), int(y), orientation)
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and holds {len(components)}")
    return units, components


NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bodhBODH][\w?]+)|(\d+)|(\S)")


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = [(match.lastindex, match.group(match.lastindex)) for match in NETLIST_TOKEN.finditer(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path} ends inside a statement")
        kind, value = tokens[position]
        if expected is not None and value != expected:
            context = " ".join(value for _, value in tokens[max(0, position - 8):position + 4])
            raise ValueError(f"unparsed netlist text in {path}, '{expected}' expected at: {context}")
        position += 1
        return kind, value

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def name():
        kind, value = take()
        if kind not in (1, 2):
            raise ValueError(f"name expected in {path}, found {value!r}")
        return "\\" + value if kind == 1 else value

    def select(base, widths):
        if peek() != "[":
            return bits(base, widths.get(base))
        take("[")
        high = int(take()[1])
        low = high
        if peek() == ":":
            take(":")
            low = int(take()[1])
        take("]")
        return bits(base, (high, low))

    def expression(widths):
        if peek() == "{":
            take("{")
            nets = expression(widths)
            while peek() == ",":
                take(",")
                nets += expression(widths)
            take("}")
            return nets
        kind, value = tokens[position]
        if kind == 3:
            take()
            return [value]
        return select(name(), widths)

    modules = {}
    while position < len(tokens):
        take("module")
        module = name()
        widths = {}
        ports = []
        instances = {}
        assigned = []
        take("(")
        while peek() != ")":
            name()
            if peek() != ")":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    width = (high, int(take()[1]))
                    take("]")
                while True:
                    declared = name()
                    if width:
                        widths[declared] = width
                    if keyword != "wire":
                        ports.append(declared)
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                assigned += expression(widths)
                take("=")
                assigned += expression(widths)
                take(";")
            else:
                instance = name()
                pins = {}
                take("(")
                while peek() == ".":
                    take(".")
                    pin = name()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(widths)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance in instances:
                    raise ValueError(f"instance {instance} appears twice in {path}")
                instances[instance] = (keyword, pins)
        take("endmodule")
        port_bits = [bit for port in ports for bit in bits(port, widths.get(port))]
        modules[module] = (instances, port_bits, assigned)
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    return modules[top]


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def read_pin_directions(platform, cells):
    directions = {}

    # Read first the libraries of the cells' own Vt (suffix _L in LVT)
    vts = {f"_{cell.rsplit('_', 1)[-1]}VT_" for cell in cells}
    paths = sorted(library_files(platform, "SS", False), key=lambda path: not any(vt in path for vt in vts))
    for path in paths:
        if len(directions) == len(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
            if not match or cell in directions:
                continue
            # Walk the cell's groups, taking the direction of each pin
            # group at the cell's own level (a scan cell's test_cell
            # group holds pins of its own)
            pins = directions[cell] = {}
            depth = 1
            pin = None
            for token in re.finditer(r"[{}]|\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)",
                                     text[match.end():]):
                if token.group(0) == "{":
                    depth += 1
                elif token.group(0) == "}":
                    depth -= 1
                    if depth == 1:
                        pin = None
                    elif depth == 0:
                        break
                elif token.group(1) and depth == 1:
                    pin = token.group(1)
                    pins[pin] = "unknown"
                elif token.group(2) and depth == 2 and pin:
                    pins[pin] = token.group(2)
    return directions


def check_spares(args):
    report(f"spares: reading {args.spares}, {args.netlist}, {args.def_file} and the table in {args.settings}")
    prefix, table, tie_low, tie_high = read_spare_table(args.settings)
    group_size = sum(count for _, _, count in table) + 2
    report(f"spares: {len(table)} roles and two tie cells in the table, {group_size} cells a group")

    # Report a rule that checked nothing as failed
    def rule(problems, checked, passed):
        if not checked:
            problems.append(f"no cell to check for the rule: {passed}")
        for message in problems[:SHOWN]:
            fail(f"spares: {message}")
        if len(problems) > SHOWN:
            fail(f"spares: {len(problems) - SHOWN} more like these")
        if not problems:
            report(f"spares: pass, {passed}")

    # Read the list, its header and every line
    header, listed, uses, problems = read_spare_list(args.spares)
    groups = {}
    for name, (cell, group, _, _, _) in listed.items():
        groups.setdefault(group, []).append(name)
        if not name.startswith(f"{prefix}{group:02d}_"):
            problems.append(f"{name} is listed in group {group}")
    if not listed:
        problems.append(f"{args.spares} lists no cell")
    elif header and header != (len(groups), len(listed)):
        problems.append(f"the header gives {header[0]} groups and {header[1]} cells, "
                        f"the list holds {len(groups)} and {len(listed)}")
    rule(problems, len(listed), f"{len(listed)} cells in {len(groups)} groups, as the header states")

    # Compare the marks of a fix's list with its used list
    used = {}
    if uses or args.used:
        problems = []
        if not args.used:
            problems.append(f"{args.spares} is marked for a fix, and no used list is given")
        elif not uses:
            problems.append(f"the used list {args.used} needs a spare list marked with the blocks, "
                            f"and {args.spares} is not")
        else:
            used, problems = read_used_list(args.used)
            if not used:
                problems.append(f"{args.used} names no cell")
        for name, (block, _) in sorted(used.items()):
            if name not in uses:
                problems.append(f"{name} is used by {block}, and the spare list lacks it")
            elif uses[name] != block:
                problems.append(f"{name} is used by {block}, and the spare list marks it {uses[name]}")
        for name, mark in sorted(uses.items()):
            if mark != "free" and name not in used:
                problems.append(f"{name} is marked {mark}, and the used list does not name it")
        marked = sum(mark != "free" for mark in uses.values())
        rule(problems, len(uses), f"{marked} cells marked with the block that uses them, as {args.used} gives, "
             f"the other {len(uses) - marked} free")

    # Compare each listed cell with its DEF component
    units, components = read_def_components(args.def_file)
    problems = []
    statuses = {}
    for name, (cell, _, x, y, orientation) in sorted(listed.items()):
        if name not in components:
            problems.append(f"{name} is listed but not in the DEF COMPONENTS")
            continue
        def_cell, status, def_x, def_y, def_orientation = components[name]
        statuses[name] = status
        if def_cell != cell:
            problems.append(f"{name} is {cell} in the list, {def_cell} in the DEF")
        if status == "UNPLACED":
            continue
        if (round(x * units), round(y * units)) != (def_x, def_y):
            problems.append(f"{name} is listed at ({x:.3f}, {y:.3f}) um, placed at "
                            f"({def_x / units:.3f}, {def_y / units:.3f}) um in the DEF")
        if DEF_ORIENTATIONS.get(def_orientation) != orientation:
            problems.append(f"{name} is listed {orientation}, placed {def_orientation} in the DEF")
    rule(problems, len(statuses), f"{len(listed)} listed cells in the DEF with the same cell, location and orientation")

    # Check that every spare is fixed. The layout holds them FIRM, and a
    # DEF has no FIRM status, so the writer gives them as FIXED.
    problems = [f"{name} is {status} in the DEF, not FIXED"
                for name, status in sorted(statuses.items()) if status != "FIXED"]
    rule(problems, len(statuses),
         f"{len(statuses)} listed cells FIXED in the DEF (the layout's FIRM is written as FIXED)")

    # Check that every spare of the netlist and the DEF is listed
    instances, ports, assigned = read_netlist(args.netlist, "aln")
    netlist_names = {name.replace("\\", ""): name for name in instances}
    in_netlist = {name for name in netlist_names if name.startswith(prefix)}
    in_def = {name for name in components if name.startswith(prefix)}
    problems = [f"{name} is in the netlist but not listed" for name in sorted(in_netlist - set(listed))]
    problems += [f"{name} is in the DEF but not listed" for name in sorted(in_def - set(listed))]
    problems += [f"{name} is listed but not in the netlist" for name in sorted(set(listed) - in_netlist)]
    problems += [f"{name} is {instances[netlist_names[name]][0]} in the netlist, {listed[name][0]} in the list"
                 for name in sorted(set(listed) & in_netlist) if instances[netlist_names[name]][0] != listed[name][0]]
    rule(problems, len(listed), f"every {prefix} instance of the netlist ({len(in_netlist)}) "
                   f"and of the DEF ({len(in_def)}) is listed")

    # Compare each group with the table
    problems = []
    if groups and sorted(groups) != list(range(len(groups))):
        problems.append(f"groups are not numbered 0 to {len(groups) - 1}: {sorted(groups)}")
    for group, names in sorted(groups.items()):
        expected = group_cells(prefix, table, tie_low, tie_high, group)
        for name in sorted(set(expected) - set(names)):
            problems.append(f"group {group} lacks {name} ({expected[name]})")
        for name in sorted(set(names) - set(expected)):
            problems.append(f"group {group} holds {name}, which the table does not give")
        for name in sorted(set(names) & set(expected)):
            if listed[name][0] != expected[name]:
                problems.append(f"{name} is {listed[name][0]}, the table gives {expected[name]}")
    rule(problems, len(groups), f"each of {len(groups)} groups holds the {group_size} cells of the table")

    # Count the pins on every net of the netlist
    net_pins = {}
    for plain, instance in netlist_names.items():
        for pin, nets in instances[instance][1].items():
            for net in nets:
                net_pins.setdefault(net, []).append(f"{plain}/{pin}")
    for net in ports:
        net_pins.setdefault(net, []).append(f"port {net}")
    for net in assigned:
        net_pins.setdefault(net, []).append("an assign")
    directions = read_pin_directions(args.platform, {cell for cell, _, _, _, _ in listed.values()})

    # Check that every input is on its group's tie net, and that the tie
    # net holds only the group's own TIELO output and inputs. An input that
    # the fix joins must have left the tie instead.
    problems = []
    inputs = 0
    joined_inputs = 0
    outputs = []
    for name, (cell, group, _, _, _) in sorted(listed.items()):
        if name not in netlist_names:
            continue
        _, pins = instances[netlist_names[name]]
        if cell not in directions:
            problems.append(f"no Liberty pins for {cell}")
            continue
        tie_net = f"{prefix}{group:02d}_lo"
        joined = used.get(name, (None, set()))[1]
        for pin in sorted(joined - set(directions[cell])):
            problems.append(f"the used list joins {name}/{pin}, which {cell} does not have")
        for pin, direction in sorted(directions[cell].items()):
            nets = pins.get(pin, [])
            if direction == "input" and pin in joined:
                inputs += 1
                joined_inputs += 1
                if not nets or tie_net in nets:
                    problems.append(f"used input {name}/{pin} is on {nets or 'no net'}, still on its tie")
            elif direction == "input":
                inputs += 1
                if nets != [tie_net]:
                    problems.append(f"input {name}/{pin} is on {nets or 'no net'}, not {tie_net}")
            elif direction == "output" and cell == tie_low:
                if nets != [tie_net]:
                    problems.append(f"tie cell {name}/{pin} drives {nets or 'no net'}, not {tie_net}")
            elif direction == "output":
                outputs.append((name, pin, nets))
            else:
                problems.append(f"{name}/{pin} has direction {direction}")
        for pin in sorted(set(pins) - set(directions[cell])):
            problems.append(f"{name} connects {pin}, which {cell} does not have")
    for group in sorted(groups):
        tie_net = f"{prefix}{group:02d}_lo"
        strangers = [pin for pin in net_pins.get(tie_net, []) if not pin.startswith(f"{prefix}{group:02d}_")]
        if strangers:
            problems.append(f"{tie_net} also reaches {', '.join(strangers[:3])}")
    if used:
        rule(problems, inputs, f"{joined_inputs} of {inputs} spare inputs joined by the fix and off their tie, "
             "the rest on their group's tie net, which holds nothing else")
    else:
        rule(problems, inputs, f"every one of {inputs} spare inputs is on its group's tie net, which holds nothing else")

    # Check that no spare output reaches another pin, and that each output
    # that the fix joins does, a TIEHI only inside its group
    problems = []
    joined_outputs = 0
    for name, pin, nets in outputs:
        if pin in used.get(name, (None, set()))[1]:
            joined_outputs += 1
            others = [other for net in nets for other in net_pins.get(net, []) if other != f"{name}/{pin}"]
            group_stem = f"{prefix}{listed[name][1]:02d}_"
            if not others:
                problems.append(f"used output {name}/{pin} is on {nets or 'no net'}, which reaches no other pin")
            elif listed[name][0] == tie_high and any(not other.startswith(group_stem) for other in others):
                strangers = [other for other in others if not other.startswith(group_stem)]
                problems.append(f"used TIEHI output {name}/{pin} reaches {', '.join(strangers[:3])}, outside its group")
            continue
        for net in nets:
            others = [other for other in net_pins.get(net, []) if other != f"{name}/{pin}"]
            if others:
                problems.append(f"output {name}/{pin} drives {net}, which has {len(others)} other pins "
                                f"({', '.join(others[:3])})")
    if used:
        rule(problems, len(outputs), f"{joined_outputs} of {len(outputs)} spare outputs joined by the fix and loaded, "
             "no other reaches another pin (TIELO outputs apart)")
    else:
        rule(problems, len(outputs), f"none of {len(outputs)} spare outputs reaches another pin (TIELO outputs apart)")


# Timing sessions

def library_files(platform, process, with_macros):
    directory = os.path.join(platform, "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_[LRS]*VT_{process}_nldm_*.lib*")))
    files = [name for name in files if "SRAM" not in name]
    if with_macros:
        files += [os.path.join(directory, f"{macro}.lib") for macro in MACROS]
    return files


def run_sta(sta, script, log, threads):
    with open(log, "w") as handle:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "\nError" in text or text.startswith("Error"):
        raise RuntimeError(f"{script} stopped, see {log}")
    return text


def write_top(ports, path):
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in ports})
    lines = [f"module aln_top ({', '.join(names)});"]
    for name in names:
        bits = [int(bit) for bit in re.findall(rf"^{re.escape(name)}\[(\d+)\]$", "\n".join(ports), re.M)]
        direction = ports.get(name) or ports[f"{name}[{bits[0]}]"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  aln u_aln ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def interface_ports(limits):
    entries = []
    for port in limits["timing"]["port"]:
        if "func" not in port["modes"]:
            continue
        clock = next(name for name, patterns in CLOCKS.items() if port["name"] in patterns)
        entries.append((port, clock))
    return entries


def top_constraints(limits, derates, latencies):
    periods = {}
    lines = []
    for clock in limits["timing"]["clock"]:
        if "func" not in clock["modes"]:
            continue
        period = clock["period_ns"] * 1000
        periods[clock["name"]] = period
        hold, setup = (value * 1000 for value in clock["uncertainty_ns"])
        lines += [f"create_clock -name {clock['name']} -period {period} [get_ports {clock['name']}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {clock['name']}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {clock['name']}]"]
    bound = limits["timing"]["max_delay_ns"] * 1000
    lines += ["set_propagated_clock [all_clocks]",
              f"set_max_delay {bound} -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]",
              f"set_max_delay {bound} -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]",
              "set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]",
              "set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]",
              "set_case_analysis 0 [get_ports scan_en]"]
    lines += derates
    drivers = {port["driver"] for port, _ in interface_ports(limits)}
    if len(drivers) != 1:
        raise ValueError(f"interfaces with different drivers {drivers}")
    lines.append(f"set_driving_cell -lib_cell {drivers.pop()} -pin Y [all_inputs]")
    for port, clock in interface_ports(limits):
        latency = latencies[clock]
        period = periods[clock]
        for direction, key in (("input", "input"), ("output", "output")):
            if f"{key}_ns" in port:
                low, high = (value * 1000 for value in port[f"{key}_ns"])
            else:
                low, high = (value / 100 * period for value in port[f"{key}_pct"])
            target = f"[get_ports -quiet {{{port['name']}}} -filter \"direction == {direction}\"]"
            sign = 1 if direction == "input" else -1
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} -clock {clock} -max {high + sign * latency:.3f} {target}")
            lines.append(f"{command} -clock {clock} -min {low + sign * latency:.3f} {target}")
        lines.append(f"set_load {port['load_ff']} [get_ports -quiet {{{port['name']}}} -filter \"direction == output\"]")
    return "\n".join(lines) + "\n"


SLACK_PROCS = r"""
proc report_loaded_drivers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set unloaded 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found } $line]} {
      puts $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      puts "unannotated_loaded $name"
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
      puts "unannotated_loaded $name"
    } else {
      incr unloaded
    }
  }
  puts "unannotated_unloaded $unloaded"
}
proc path_slack {port min_max} {
  set paths [find_timing_paths -through $port -path_delay $min_max -group_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return none
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc write_slacks {patterns file} {
  set handle [open $file w]
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      puts $handle "[get_full_name $port] [path_slack $port max] [path_slack $port min]"
    }
  }
  close $handle
}
"""


def latency_parts(text, clock):
    section = text[text.index(f"Clock {clock}\nrise -> rise"):]
    section = section[:section.index("\n\n")]
    network = re.findall(r"^\s*([-\d.]+)?\s+([-\d.]+)? network latency", section, re.M)
    internal = re.search(r"^\s*([-\d.]+)\s+([-\d.]+) internal clock latency", section, re.M)
    late_network = max(float(late) for early, late in network if late)
    early_network = min(float(early) for early, late in network if early)
    if not internal:
        return early_network, late_network, None, None
    return early_network, late_network, float(internal.group(1)), float(internal.group(2))


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, setup, hold = line.split()
            slacks[name] = (setup, hold)
    return slacks


def compare_corner(corner, args, limits, lib_path, work, patterns):
    process = CORNERS[corner]
    platform = args.platform
    with open(os.path.join(args.views, "aln_func.sdc")) as handle:
        sdc = handle.read()
    derates = [line for line in sdc.splitlines() if line.startswith("set_timing_derate")]
    late_derate = float(re.search(r"set_timing_derate -late ([\d.]+)$", sdc, re.M).group(1))
    model_derates = [line for line in derates if "get_lib_cells" not in line]

    # Time the model in the minimal top, with the block's own derates
    report(f"{corner}: timing the model {os.path.basename(lib_path)} in a one-instance top")
    model_script = os.path.join(work, f"model_{corner}.tcl")
    model_libs = [name for name in library_files(platform, process, False) if "INVBUF_RVT" in name]
    with open(model_script, "w") as handle:
        handle.write(SLACK_PROCS)
        for name in model_libs + [lib_path]:
            handle.write(f"read_liberty {name}\n")
        handle.write(f"read_verilog {work}/aln_top.v\nlink_design aln_top\n")
        handle.write(top_constraints(limits, model_derates, {"core_clk": 0.0, "cfg_clk": 0.0}))
        handle.write("report_clock_latency -include_internal_latency -digits 3\n")
    text = run_sta(args.sta, model_script, os.path.join(work, f"model_{corner}_latency.log"), args.threads)

    # Compare the carried insertion with the clock report
    latencies = {}
    for clock in CLOCKS:
        early_network, late_network, early_internal, late_internal = latency_parts(text, clock)
        if late_internal is None:
            fail(f"{corner}: the model carries no {clock} insertion (no clock tree path)")
            latencies[clock] = (early_network + late_network) / 2
            continue
        late = late_network + late_derate * late_internal
        early = early_network + early_internal
        latencies[clock] = (early + late) / 2
        report(f"{corner}: {clock} latency at the top {early:.1f} to {late:.1f} ps "
               f"(model {early_internal:.1f} to {late_internal:.1f} ps behind the pin)")
    table = clock_tree_path(open(lib_path).read(), "core_clk", "max_clock_tree_path")
    figures = read_clock_report(args.clock_report).get(corner)
    if not figures or "insertion" not in figures:
        fail(f"{corner}: no insertion in {args.clock_report}")
    elif table is not None and latency_parts(text, "core_clk")[3] is not None:
        _, late_network, _, late_internal = latency_parts(text, "core_clk")
        carried = late_network + late_derate * late_internal
        gap = carried - figures["insertion"]
        report(f"{corner}: core_clk insertion carried {carried:.1f} ps (Liberty {table[0]:.1f} ps at an ideal edge, "
               f"derated {late_derate}), clock report {figures['insertion']:.1f} ps, gap {gap:+.1f} ps")
        if abs(gap) > INSERTION_PS:
            fail(f"{corner}: carried insertion {carried:.1f} ps against the clock report's {figures['insertion']:.1f} ps")

    # Time the model and the flat block against the same interface budgets
    constraints = os.path.join(work, f"top_{corner}.sdc")
    with open(constraints, "w") as handle:
        handle.write(top_constraints(limits, model_derates, latencies))
    with open(model_script, "w") as handle:
        handle.write(SLACK_PROCS)
        for name in model_libs + [lib_path]:
            handle.write(f"read_liberty {name}\n")
        handle.write(f"read_verilog {work}/aln_top.v\nlink_design aln_top\nread_sdc {constraints}\n")
        handle.write(f"write_slacks {{{' '.join(patterns)}}} {work}/model_{corner}.slacks\n")
    run_sta(args.sta, model_script, os.path.join(work, f"model_{corner}.log"), args.threads)

    report(f"{corner}: timing the flat routed block with its parasitics")
    flat_script = os.path.join(work, f"flat_{corner}.tcl")
    with open(flat_script, "w") as handle:
        handle.write(SLACK_PROCS)
        for name in library_files(platform, process, True):
            handle.write(f"read_liberty {name}\n")
        # Link the block as its own top, because under an instance path
        # the port nets take no parasitics from the SPEF
        handle.write(f"read_verilog {args.netlist}\nlink_design aln\n")
        handle.write(f"read_spef {args.spef}\nread_sdc {constraints}\n")
        for line in derates:
            if "get_lib_cells" in line:
                handle.write(line + "\n")
        annotation_file = os.path.join(work, f"flat_{corner}.annotation")
        handle.write(f"sta::redirect_file_begin {annotation_file}\n"
                     "report_parasitic_annotation -report_unannotated\nsta::redirect_file_end\n")
        handle.write(f"puts check_views_annotation\nreport_loaded_drivers {annotation_file}\n")
        handle.write(f"write_slacks {{{' '.join(patterns)}}} {work}/flat_{corner}.slacks\n")
    text = run_sta(args.sta, flat_script, os.path.join(work, f"flat_{corner}.log"), args.threads)

    # Check that every driven net of the flat block, the port nets too, has
    # its parasitics. Unused outputs (an adder's carry, a macro's spare bits)
    # have no wire and are counted apart.
    annotation = text[text.index("check_views_annotation"):] if "check_views_annotation" in text else ""
    counts = dict((kind, int(count)) for count, kind in
                  re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", annotation, re.M))
    loaded = re.findall(r"^unannotated_loaded (\S+)", annotation, re.M)
    unloaded = re.search(r"^unannotated_unloaded (\d+)$", annotation, re.M)
    if len(counts) != 2 or unloaded is None:
        fail(f"{corner}: no parasitic annotation report in the flat session")
    else:
        report(f"{corner}: flat parasitics: {counts['unannotated']} unannotated drivers "
               f"({unloaded.group(1)} without a load), {counts['partially unannotated']} partly annotated")
        for name in loaded[:5]:
            report(f"{corner}: no parasitics on the loaded net of {name}")
        if loaded:
            fail(f"{corner}: {len(loaded)} loaded drivers of the flat block lack parasitics")

    # Compare each port's worst setup and hold slack
    model = read_slacks(os.path.join(work, f"model_{corner}.slacks"))
    flat = read_slacks(os.path.join(work, f"flat_{corner}.slacks"))
    worst = {}
    for name in sorted(flat):
        interface = next(pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern))
        for index, check in enumerate(("setup", "hold")):
            flat_slack, model_slack = flat[name][index], model.get(name, ("missing", "missing"))[index]
            if flat_slack == "none" and model_slack == "none":
                continue
            if "none" in (flat_slack, model_slack) or model_slack == "missing":
                fail(f"{corner}: {name} {check} is timed in only one view (flat {flat_slack}, model {model_slack})")
                continue
            gap = float(model_slack) - float(flat_slack)
            key = (interface, check)
            if key not in worst or abs(gap) > abs(worst[key][0]):
                worst[key] = (gap, name, float(flat_slack), float(model_slack))
            if gap < -PESSIMISM_PS or gap > OPTIMISM_PS:
                fail(f"{corner}: {name} {check} slack flat {float(flat_slack):.1f} ps, model {float(model_slack):.1f} ps")
    for (interface, check), (gap, name, flat_slack, model_slack) in sorted(worst.items()):
        report(f"{corner}: {interface:8} {check:5} worst gap {gap:+6.1f} ps at {name} "
               f"(flat {flat_slack:.1f}, model {model_slack:.1f})")
    if not worst:
        fail(f"{corner}: no interface path was timed")
    return worst


def check_sdc(mode, args, work):
    script = os.path.join(work, f"sdc_{mode}.tcl")
    with open(script, "w") as handle:
        for name in library_files(args.platform, "SS", True):
            handle.write(f"read_liberty {name}\n")
        handle.write(f"read_verilog {args.netlist}\nlink_design aln\n")
        handle.write("puts check_views_sdc_start\n")
        handle.write(f"read_sdc {os.path.join(args.views, f'aln_{mode}.sdc')}\n")
        handle.write("report_checks -path_delay max -format end -group_path_count 1\n")
    text = run_sta(args.sta, script, os.path.join(work, f"sdc_{mode}.log"), args.threads)
    after = text[text.index("check_views_sdc_start"):]
    problems = [line for line in after.splitlines() if re.match(r"(Warning|Error)", line)]
    clocks = len(re.findall(r"^create_clock", open(os.path.join(args.views, f"aln_{mode}.sdc")).read(), re.M))
    report(f"{mode}: aln_{mode}.sdc read in a plain timer session, {clocks} clocks, {len(problems)} warnings")
    for line in problems[:5]:
        fail(f"{mode} constraints: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-report")
    parser.add_argument("--netlist", help="the final netlist, by default aln.v of the views")
    parser.add_argument("--spares", help="the spare-cell list, by default aln_spares.txt of the views")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow settings with the spare table")
    parser.add_argument("--limits", default="signoff/aln.limits.toml")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE in place of the view")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--only-spares", action="store_true", help="check the spare-cell list alone")
    parser.add_argument("--used", help="a metal fix's list of used spares, for a spare list marked with its blocks")
    args = parser.parse_args()
    args.netlist = args.netlist or os.path.join(args.views, "aln.v")
    args.spares = args.spares or os.path.join(args.views, "aln_spares.txt")

    # Check the spare-cell list alone
    if args.only_spares:
        inputs = [args.spares, args.netlist, args.def_file, args.settings] + ([args.used] if args.used else [])
        missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
        for path in missing:
            fail(f"missing or empty {path}")
        if not missing:
            try:
                check_spares(args)
            except (OSError, ValueError, KeyError, IndexError) as error:
                fail(f"the spare check could not run: {error!r}")
        if failures:
            report(f"FAIL, {len(failures)} mismatches")
            sys.exit(1)
        report("PASS, spare cells only; the views were not checked")
        return

    if not args.work or not args.clock_report:
        parser.error("--work and --clock-report are needed unless --only-spares is given")
    os.makedirs(args.work, exist_ok=True)
    args.spef = os.path.join(args.views, "aln.spef")
    liberty = {corner: os.path.join(args.views, f"aln_{corner}.lib") for corner in CORNERS}
    for entry in args.liberty:
        corner, path = entry.split("=", 1)
        liberty[corner] = path
    lef = args.lef or os.path.join(args.views, "aln.lef")

    # Check that every view is there
    expected = [lef, os.path.join(args.views, "aln.gds"), args.netlist, args.spef, args.spares, args.settings]
    expected += list(liberty.values()) + [os.path.join(args.views, f"aln_{mode}.sdc") for mode in MODES]
    expected += [args.def_file, args.clock_report, args.limits] + ([args.used] if args.used else [])
    missing = [path for path in expected if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            fail(f"missing or empty {path}")
        report("FAIL")
        sys.exit(1)
    report(f"{len(expected)} files present")

    try:
        check_spares(args)
        pins = check_physical(lef, args.def_file, os.path.join(args.views, "aln.gds"), args.platform)

        # Compare the ports of the netlist, the LEF and each model
        netlist_ports = read_netlist_ports(args.netlist)
        signal_pins = {name for name in pins if name not in ("VDD", "VSS")}
        if signal_pins != set(netlist_ports):
            fail(f"LEF pins and netlist ports differ: {sorted(signal_pins ^ set(netlist_ports))[:5]}")
        for corner, path in liberty.items():
            model_ports, _ = read_liberty_ports(path)
            mismatched = sorted(name for name in set(model_ports) | set(netlist_ports)
                                if model_ports.get(name) != netlist_ports.get(name))
            report(f"{corner}: {len(model_ports)} model pins against {len(netlist_ports)} netlist ports, "
                   f"{len(mismatched)} differ")
            for name in mismatched[:5]:
                fail(f"{corner}: port {name} is {model_ports.get(name)} in the model, {netlist_ports.get(name)} in the netlist")

        # Read each mode's constraints without the sign-off helper
        for mode in MODES:
            check_sdc(mode, args, args.work)

        # Time the models against the flat block
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        patterns = [port["name"] for port, _ in interface_ports(limits)]
        write_top(netlist_ports, os.path.join(args.work, "aln_top.v"))
        report(f"tolerance: model slack at most {PESSIMISM_PS:.0f} ps below and {OPTIMISM_PS:.0f} ps above the flat block")
        for corner in args.corners.split(","):
            compare_corner(corner, args, limits, liberty[corner], args.work, patterns)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError, RuntimeError, StopIteration,
            subprocess.TimeoutExpired) as error:
        fail(f"the check could not run: {error!r}")

    if failures:
        report(f"FAIL, {len(failures)} mismatches")
        sys.exit(1)
    report("PASS")


if __name__ == "__main__":
    main()
