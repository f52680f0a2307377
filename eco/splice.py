"""Splice the routed changed nets into the edited layout."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: FAIL, {message}")


def read_sections(path):
    """Return the DEF text as lines, with the NETS and COMPONENTS statements by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    section = None
    statement = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["NETS"], ["COMPONENTS"]) and not section:
            section = words[0]
            sections[section] = {"start": number, "statements": {}, "order": []}
            continue
        if section and words[:2] == ["END", section]:
            sections[section]["end"] = number
            section = None
            continue
        if not section:
            continue
        if not statement and not words[:1] == ["-"]:
            fail(f"{path}:{number + 1}: expected a statement in {section}")
        statement.append(line)
        if line.rstrip().endswith(";"):
            name = statement[0].split()[1]
            sections[section]["statements"][name] = statement
            sections[section]["order"].append(name)
            statement = []
    for name in ("NETS", "COMPONENTS"):
        if name not in sections or "end" not in sections[name]:
            fail(f"{path} has no complete {name} section")
    return lines, sections


def connections(statement):
    """Return the (instance, pin) pairs of a net statement, before its wiring."""
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head(statement)))


def head(statement):
    """Return a net statement's text before its wiring."""
    return re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", " ".join(statement))[0]


def wiring(statement):
    """Return the lines of a net statement from its wiring on, without the closing semicolon."""
    for index, line in enumerate(statement):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)", line):
            lines = statement[index:]
            lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
            return lines
    return []


def line_levels(line):
    """Return the metal levels that one wiring line touches."""
    levels = {int(level) for level in re.findall(r"\bM(\d)\b", line)}
    for pair in re.findall(r"\bVIA(\d)(\d)", line):
        levels.update(int(level) for level in pair)
    return levels


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                rows[words[0]] = words[1:]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the frozen base")
    parser.add_argument("--edit", required=True, help="edited DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="changed nets with their classes")
    parser.add_argument("--top-level", type=int, required=True, help="highest metal level of the fix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = read_rows(args.changed)
    print(f"splice: {len(classes)} changed nets")

    _, base = read_sections(args.base)
    edit_lines, edit = read_sections(args.edit)
    _, routed = read_sections(args.routed)

    # Check that the edit moved, added and removed no cell
    if base["COMPONENTS"]["statements"] != edit["COMPONENTS"]["statements"]:
        moved = [name for name in base["COMPONENTS"]["order"]
                 if base["COMPONENTS"]["statements"][name] != edit["COMPONENTS"]["statements"].get(name)]
        added = set(edit["COMPONENTS"]["order"]) - set(base["COMPONENTS"]["order"])
        fail(f"components differ from the base: {len(moved)} changed or removed, {len(added)} added")
    print(f"splice: {len(base['COMPONENTS']['order'])} components equal to the base")

    # Check that every net that the fix leaves alone is as in the base
    base_nets = base["NETS"]["statements"]
    edit_nets = edit["NETS"]["statements"]
    for name in edit["NETS"]["order"]:
        if name not in classes and base_nets.get(name) != edit_nets[name]:
            fail(f"net {name} is not changed but differs from the base")
    added = [name for name in edit["NETS"]["order"] if name not in base_nets]
    if set(added) - set(classes):
        fail(f"new nets missing from the changed list: {sorted(set(added) - set(classes))[:5]}")
    print(f"splice: {len(edit_nets) - len(classes)} held nets equal to the base, {len(added)} new nets")

    # Take each changed net's wiring from the scratch route
    # A grown net must keep every line of its wiring above the fix's top
    # layer, since the fix may not change those masks.
    routed_nets = routed["NETS"]["statements"]
    kept = 0
    for name, words in classes.items():
        kind = words[0]
        if kind not in ("new", "rewired", "grown"):
            fail(f"net {name} has an unknown class {kind}")
        if name not in edit_nets:
            fail(f"changed net {name} is not in the edited DEF")
        if name not in routed_nets:
            fail(f"changed net {name} was not routed")
        if connections(routed_nets[name]) != connections(edit_nets[name]):
            fail(f"net {name} has other connections after routing")
        if not wiring(routed_nets[name]) and len(connections(edit_nets[name])) > 1:
            fail(f"net {name} has no wiring after routing")
        if kind == "grown":
            new_lines = {line.strip().removeprefix("+ ROUTED ").removeprefix("NEW ") for line in wiring(routed_nets[name])}
            for line in wiring(base_nets[name]):
                text = line.strip().removeprefix("+ ROUTED ").removeprefix("NEW ")
                if max(line_levels(text)) > args.top_level and text not in new_lines:
                    fail(f"grown net {name} lost wiring above M{args.top_level}: {text}")
                kept += text in new_lines
        edit_nets[name] = routed_nets[name]
    print(f"splice: grown nets keep {kept} lines of their base wiring, all above M{args.top_level} among them")

    # Write the edited DEF with the new wiring
    nets = edit["NETS"]
    out_lines = edit_lines[: nets["start"] + 1]
    for name in nets["order"]:
        out_lines.extend(edit_nets[name])
    out_lines.extend(edit_lines[nets["end"]:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out_lines))
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
