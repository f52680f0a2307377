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
    if args.used:
        command += ["--used", args.used]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def failed_lines(output):
    return {line for line in output.splitlines()
            if line.startswith("check_views: FAIL") and not re.search(r"FAIL, \d+ mismatches$", line)}


def expect_failure(args, case, spares, netlist, pattern, baseline=None, own=None):
    say(f"{case}: running the spare check")
    status, output = run_check(args, spares, netlist)
    lines = [line for line in output.splitlines() if re.search(pattern, line)]
    if status != 1 or not lines:
        say(f"{case}: NOT failed as expected (exit {status}, no line matching {pattern!r})")
        for line in output.splitlines()[-8:]:
            say(f"  {line}")
        return False

    # Check that every FAIL line beyond the clean inputs' is of the case's own rule
    if baseline is not None:
        others = sorted(line for line in failed_lines(output) - baseline if not re.search(own, line))
        if others:
            say(f"{case}: failed for another rule as well:")
            for line in others[:8]:
                say(f"  {line}")
            return False
    say(f"{case}: failed as expected: {lines[0]}")
    return True


def fix_cases(args, header, cells, baseline):
    listed = [line.split() for line in cells]
    used = [words for words in listed if words[6] != "free"]
    if not used:
        say(f"FAIL, {args.spares} marks no cell as used")
        sys.exit(1)
    results = []

    # Mark one used cell free
    name, block = used[0][0], used[0][6]
    spares = os.path.join(args.work, "spares_used_free.txt")
    with open(spares, "w") as handle:
        handle.write("\n".join(header + [" ".join(words[:6] + ["free"]) if words[0] == name else " ".join(words)
                                         for words in listed]) + "\n")
    results.append(expect_failure(args, f"{name} of {block} marked free", spares, args.netlist,
                                  rf"FAIL, spares: {name} is used by {block}, and the spare list marks it free$",
                                  baseline, rf"FAIL, spares: {name} "))

    # Give a load to a free cell of a used group
    prefix, _, tie_low, tie_high = check_views.read_spare_table(args.settings)
    groups = {words[2] for words in used}
    kinds = {words[1] for words in listed if words[1] not in (tie_low, tie_high)}
    directions = check_views.read_pin_directions(args.platform, kinds)
    spare, output_pin = next((words[0], pin) for words in listed
                             if words[6] == "free" and words[2] in groups and words[1] in kinds
                             for pin, direction in sorted(directions[words[1]].items()) if direction == "output")
    netlist, net = load_output(args, prefix, spare, output_pin, "aln_free_loaded.v")
    results.append(expect_failure(args, f"free {spare}/{output_pin} on {net}", args.spares, netlist,
                                  rf"FAIL, spares: output {spare}/{output_pin} drives {net},",
                                  baseline, rf"FAIL, spares: output {spare}/{output_pin} "))
    return results


# Connect a spare output to the first single-bit net of a functional cell
def load_output(args, prefix, spare, output_pin, file_name):
    instances, _, _ = check_views.read_netlist(args.netlist, "aln")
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
    netlist = os.path.join(args.work, file_name)
    with open(netlist, "w") as handle:
        handle.write(text)
    return netlist, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--used", help="a metal fix's used list, for a spare list marked with its blocks")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.spares) as handle:
        lines = handle.read().splitlines()
    header, cells = lines[:2], lines[2:]

    # Take the failures of a fix's clean inputs as the baseline
    # A broken copy must then add lines of its own rule and no other.
    if args.used:
        say("clean inputs of the fix: running the spare check")
        status, output = run_check(args, args.spares, args.netlist)
        if status not in (0, 1) or not re.search(r"^check_views: (PASS|FAIL, \d+ mismatches)", output, re.M):
            print(output)
            say("FAIL, the check did not run to its end on the clean inputs")
            sys.exit(1)
        baseline = failed_lines(output)
        say(f"clean inputs of the fix: {len(baseline)} FAIL lines, which no copy counts against it")
        for line in sorted(baseline):
            say(f"  {line}")
        results = fix_cases(args, header, cells, baseline)
        if all(results):
            say(f"PASS, {len(results)} broken copies of the fix failed their own rule")
            return
        say(f"FAIL, {results.count(False)} of {len(results)} broken copies of the fix were not caught")
        sys.exit(1)

    # Check that the inputs pass unbroken
    say("clean inputs: running the spare check")
    status, output = run_check(args, args.spares, args.netlist)
    if status != 0 or "check_views: PASS" not in output:
        print(output)
        say("FAIL, the clean inputs do not pass, so a failure below would prove nothing")
        sys.exit(1)
    say("clean inputs: pass")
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
    listed = [line.split() for line in cells]
    kinds = {cell for _, cell, *_ in listed if cell not in (tie_low, tie_high)}
    directions = check_views.read_pin_directions(args.platform, kinds)
    spare, output_pin = next((name, pin) for name, cell, *_ in listed if cell in kinds
                             for pin, direction in sorted(directions[cell].items()) if direction == "output")
    netlist, net = load_output(args, prefix, spare, output_pin, "aln_output_loaded.v")
    results.append(expect_failure(args, f"{spare}/{output_pin} on {net}", args.spares, netlist,
                                  rf"FAIL, spares: output {spare}/{output_pin} drives {net},"))

    if all(results):
        say(f"PASS, {len(results)} broken copies failed as expected")
        return
    say(f"FAIL, {results.count(False)} of {len(results)} broken copies were not caught")
    sys.exit(1)


if __name__ == "__main__":
    main()
