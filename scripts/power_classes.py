"""Workload power by class and by unit, from a sign-off run's power report.

Reads the run's report.json (the power figures), the limits file's
[power] macro_mw (the specification's allowance for each macro), the
run's power/instances.tsv (the power of each
instance on the workload) and its power/clocks.log (which instances are
clock-tree cells and which are sequential). Each instance falls into one
class: macro, register (sequential), clock tree or other logic. The classes
must add up to the run's own class figures and the total to its power_mw;
a missing file or column, an unparsed line or a sum that differs fails.
"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE_MW = 0.01
CLASSES = ("macro", "register", "clock tree", "other logic")
# The run's figure that each class must equal; the macros add the allowance
FIGURE = {"register": "sequential_power_mw", "clock tree": "clock_power_mw",
          "other logic": "combinational_power_mw", "macro": "macro_power_mw"}


def fail(message):
    sys.exit(f"power_classes: FAIL, {message}")


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("CLOCK", "SCRIPT") or line.startswith("[WARNING"):
                continue
            if words[0] != "GROUP" or len(words) != 3 or words[1] not in ("clock", "sequential"):
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            groups[words[2].replace("\\", "")] = words[1]
    if not groups:
        fail(f"{path} names no clock or sequential instance")
    return groups


def read_instances(path, macros, groups):
    by_class = Counter()
    by_unit = defaultdict(Counter)
    count = Counter()
    cells = Counter()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                milliwatts = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed power {row['total_w']!r}")
            name = row["instance"]
            if row["cell"] in macros:
                kind = "macro"
                cells[row["cell"]] += 1
            else:
                kind = {"clock": "clock tree", "sequential": "register"}.get(groups.get(name), "other logic")
            # Numbered copies of a unit count together, as u_lb_ram*
            unit = re.sub(r"\d+$", "*", name.split(".")[0]) if "." in name else "top level"
            by_class[kind] += milliwatts
            by_unit[unit][kind] += milliwatts
            count[kind] += 1
    if not count:
        fail(f"{path} holds no instance")
    return by_class, by_unit, count, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/aln")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--units", type=int, default=8, help="units to list, largest first")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    paths = {name: os.path.join(args.run, name) for name in
             ("report.json", "power/instances.tsv", "power/clocks.log")}
    for path in paths.values():
        if not os.path.exists(path):
            fail(f"no {path}")
    with open(paths["report.json"]) as handle:
        report = json.load(handle)
    try:
        figures = {name: value["value"] for name, value in report["checks"]["power"]["figures"].items()}
    except (KeyError, TypeError):
        fail(f"{paths['report.json']} has no power figures")
    for name in list(FIGURE.values()) + ["power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{paths['report.json']} has no figure {name}")
    if not os.path.exists(args.limits):
        fail(f"no {args.limits}")
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{args.limits} has no [power] macro_mw")

    groups = read_groups(paths["power/clocks.log"])
    by_class, by_unit, count, cells = read_instances(paths["power/instances.tsv"], set(macro_mw), groups)
    allowance = sum(macro_mw[cell] * number for cell, number in cells.items())
    lines = [f"# workload power by class, from {args.run} ({report.get('name', '?')}, {report.get('verdict', '?')})",
             f"{'class':30s} {'insts':>7s} {'mW':>8s}"]
    for kind in CLASSES:
        expected = figures[FIGURE[kind]] - (allowance if kind == "macro" else 0.0)
        if abs(by_class[kind] - expected) > TOLERANCE_MW:
            fail(f"{kind}: the instances add up to {by_class[kind]:.3f} mW, the run's figure to {expected:.3f} mW")
        label = "macros, their views" if kind == "macro" else kind
        lines.append(f"{label:30s} {count[kind]:7d} {by_class[kind]:8.3f}")
    each = ", ".join(f"{cell} {value:g}" for cell, value in sorted(macro_mw.items()))
    lines.append(f"{'macros, allowance':30s} {count['macro']:7d} {allowance:8.3f}  ({each} mW each)")
    total = sum(by_class.values()) + allowance
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the classes add up to {total:.3f} mW, the run's power_mw to {figures['power_mw']:.3f} mW")
    lines.append(f"{'total':30s} {sum(count.values()):7d} {total:8.3f}")

    # Split the modelled draw into the part that rests on the macro views and the rest
    logic = by_class["register"] + by_class["clock tree"] + by_class["other logic"]
    lines.append(f"# registers, clock tree and other logic {logic:.3f} mW, independent of the macro views")
    lines.append(f"# macros {by_class['macro']:.3f} mW from their views, an upper bound where a view charges a "
                 f"deselected clock edge, and {allowance:.3f} mW of allowance apart")
    lines.append("# instances include fill, decap and taps, which draw nothing")
    lines.append(f"# units, largest first ({args.units} of {len(by_unit)}): total, then by class in mW")
    ranked = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    for unit, classes in ranked[:args.units]:
        parts = ", ".join(f"{kind} {classes[kind]:.3f}" for kind in CLASSES if classes[kind] >= 0.0005)
        lines.append(f"{unit:30s} {sum(classes.values()):8.3f}  {parts}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
