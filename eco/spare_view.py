"""Spare list of the views, marked with the metal fix."""

import argparse
import sys


def say(message):
    print(f"spare_view: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="the views' spare list")
    parser.add_argument("--used", required=True, help="the fix's list of used spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the blocks of the used cells
    uses = {}
    with open(args.used) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3:
                stop(f"unparsed line {number} of {args.used}: {line.rstrip()!r}")
            if words[0] in uses:
                stop(f"{words[0]} is listed twice in {args.used}")
            uses[words[0]] = words[1]
    if not uses:
        stop(f"{args.used} names no cell")

    # Read the views' list, which opens with two comment lines
    with open(args.spares) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# ") or not lines[1].startswith("# "):
        stop(f"{args.spares} does not open with its two header lines")
    cells = []
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if len(words) != 6:
            stop(f"unparsed line {number} of {args.spares}: {line!r}")
        cells.append(words)
    unknown = sorted(set(uses) - {words[0] for words in cells})
    if unknown:
        stop(f"the used list names cells that {args.spares} lacks: {', '.join(unknown)}")

    # Write the list with one more column
    source, _, columns = lines[0][2:].partition(": ")
    columns = columns or "instance cell group x_um y_um orientation"
    marked = [f"# {source}, marked by eco/spare_view.py from {args.used}: "
              f"{columns} use (the block of the fix that uses the cell, or free)", lines[1]]
    marked += [" ".join(words + [uses.get(words[0], "free")]) for words in cells]
    with open(args.out, "w") as handle:
        handle.write("\n".join(marked) + "\n")
    say(f"wrote {args.out}, {len(cells)} cells, {len(uses)} used by {len(set(uses.values()))} blocks")


if __name__ == "__main__":
    main()
