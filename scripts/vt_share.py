"""SLVT share of the cells."""

import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters


def masters_from_verilog(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", line)
            if match:
                masters.append(match.group(1))
    return masters


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py FINAL.def|FINAL.v")
    path = sys.argv[1]
    print(f"vt_share: reading {path}")
    masters = masters_from_def(path) if path.endswith(".def") else masters_from_verilog(path)

    # Count logic cells by threshold voltage
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[match.group(1)] += 1
        else:
            other += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: FAIL, no standard cells found")
    share = 100.0 * counts["SL"] / total
    print(f"vt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, {other} macros")
    print(f"vt_share: SLVT {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    if share > LIMIT_PCT:
        print("vt_share: FAIL")
        sys.exit(1)
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
