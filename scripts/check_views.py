"""Hand-off views check."""

import argparse
import fnmatch
import glob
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
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--limits", default="signoff/aln.limits.toml")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE in place of the view")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    args.netlist = os.path.join(args.views, "aln.v")
    args.spef = os.path.join(args.views, "aln.spef")
    liberty = {corner: os.path.join(args.views, f"aln_{corner}.lib") for corner in CORNERS}
    for entry in args.liberty:
        corner, path = entry.split("=", 1)
        liberty[corner] = path
    lef = args.lef or os.path.join(args.views, "aln.lef")

    # Check that every view is there
    expected = [lef, os.path.join(args.views, "aln.gds"), args.netlist, args.spef]
    expected += list(liberty.values()) + [os.path.join(args.views, f"aln_{mode}.sdc") for mode in MODES]
    expected += [args.def_file, args.clock_report, args.limits]
    missing = [path for path in expected if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            fail(f"missing or empty {path}")
        report("FAIL")
        sys.exit(1)
    report(f"{len(expected)} files present")

    try:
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
    except (OSError, ValueError, KeyError, AttributeError, TypeError, RuntimeError, StopIteration,
            subprocess.TimeoutExpired) as error:
        fail(f"the check could not run: {error!r}")

    if failures:
        report(f"FAIL, {len(failures)} mismatches")
        sys.exit(1)
    report("PASS")


if __name__ == "__main__":
    main()
