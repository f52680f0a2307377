"""Spare-cell check on broken inputs."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_views  # noqa: E402

CHECK = os.path.join(os.path.dirname(check_views.__file__), "check_views.py")


def say(message):
    print(f"spares_broken: {message}", flush=True)


def run_check(args, spares, netlist):
    command = [sys.executable, CHECK, "--only-spares", "--views", args.work, "--def", args.def_file,
               "--spares", spares, "--netlist", netlist, "--settings", args.settings, "--platform", args.platform]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def expect_failure(args, case, spares, netlist, pattern):
    say(f"{case}: running the spare check")
    status, output = run_check(args, spares, netlist)
    lines = [line for line in output.splitlines() if re.search(pattern, line)]
    if status == 1 and lines:
        say(f"{case}: failed as expected: {lines[0]}")
        return True
    say(f"{case}: NOT failed as expected (exit {status}, no line matching {pattern!r})")
    for line in output.splitlines()[-8:]:
        say(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Check that the inputs pass unbroken
    say("clean inputs: running the spare check")
    status, output = run_check(args, args.spares, args.netlist)
    if status != 0 or "check_views: PASS" not in output:
        print(output)
        say("FAIL, the clean inputs do not pass, so a failure below would prove nothing")
        sys.exit(1)
    say("clean inputs: pass")

    with open(args.spares) as handle:
        lines = handle.read().splitlines()
    header, cells = lines[:2], lines[2:]
    target = cells[len(cells) // 2].split()
    results = []

    # Drop one line of the list
    spares = os.path.join(args.work, "spares_dropped.txt")
    with open(spares, "w") as handle:
        handle.write("\n".join(header + [line for line in cells if line.split()[0] != target[0]]) + "\n")
    results.append(expect_failure(args, f"list without {target[0]}", spares, args.netlist,
                                  rf"FAIL, spares: {target[0]} is in the netlist but not listed"))

    # Move one cell of the list by two sites
    moved = list(target)
    moved[3] = f"{float(target[3]) + 0.108:.3f}"
    spares = os.path.join(args.work, "spares_moved.txt")
    with open(spares, "w") as handle:
        handle.write("\n".join(header + [" ".join(moved) if line.split()[0] == target[0] else line
                                         for line in cells]) + "\n")
    results.append(expect_failure(args, f"{target[0]} moved to x {moved[3]} um", spares, args.netlist,
                                  rf"FAIL, spares: {target[0]} is listed at \({moved[3]}, "))

    # Connect one spare output to a net that has a load
    prefix, _, tie_low, tie_high = check_views.read_spare_table(args.settings)
    instances, _, _ = check_views.read_netlist(args.netlist, "aln")
    listed = [line.split() for line in cells]
    kinds = {cell for _, cell, *_ in listed if cell not in (tie_low, tie_high)}
    directions = check_views.read_pin_directions(args.platform, kinds)
    spare, output_pin = next((name, pin) for name, cell, *_ in listed if cell in kinds
                             for pin, direction in sorted(directions[cell].items()) if direction == "output")
    net = None
    for name, (_, pins) in instances.items():
        if name.startswith(prefix) or name.startswith("\\"):
            continue
        for pin_nets in pins.values():
            if len(pin_nets) == 1 and re.fullmatch(r"[A-Za-z_]\w*", pin_nets[0]):
                net = pin_nets[0]
                break
        if net:
            break
    with open(args.netlist) as handle:
        text = handle.read()
    text, count = re.subn(rf"(\s{re.escape(spare)} \()", rf"\1.{output_pin}({net}),\n    ", text, count=1)
    if count != 1 or net is None:
        say(f"FAIL, could not edit {spare} in a copy of {args.netlist}")
        sys.exit(1)
    netlist = os.path.join(args.work, "aln_output_loaded.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    results.append(expect_failure(args, f"{spare}/{output_pin} on {net}", args.spares, netlist,
                                  rf"FAIL, spares: output {spare}/{output_pin} drives {net},"))

    if all(results):
        say(f"PASS, {len(results)} broken copies failed as expected")
        return
    say(f"FAIL, {results.count(False)} of {len(results)} broken copies were not caught")
    sys.exit(1)


if __name__ == "__main__":
    main()
