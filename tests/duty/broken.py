"""Duty check on a copy with the candidate gates left open."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "duty_broken"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BANKS = ["u_cand_ram0.u_clock_gate", "u_cand_ram1.u_clock_gate"]
ALLOWED = {"excess", "stray", "duty"}


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def substitute(pattern, replacement, text, count, what):
    result, made = re.subn(pattern, replacement, text, flags=re.S)
    if made != count:
        fail(f"{what}: {made} matches where {count} were expected")
    return result


def write_copy(copy):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if "rtl/aln.sv" not in files or "rtl/aln_cand_ram.sv" not in files:
        fail("design.json lists no rtl/aln.sv or rtl/aln_cand_ram.sv")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(copy, path))

    # Give each candidate bank the wrapper copy with the ownership port
    top_path = os.path.join(copy, "rtl", "aln.sv")
    with open(top_path) as handle:
        top = handle.read()

    def own(match):
        bank = match.group(1)
        return (f"aln_cand_ram_owned u_cand_ram{bank} (" + match.group(2)
                + f"\n    .owns    (loop_owns[{bank}]),")

    top = substitute(r"aln_cand_ram u_cand_ram([01]) \((\s*\.clk\s*\([^)]*\),\s*\.scan_en\s*\([^)]*\),)",
                     own, top, 2, "candidate instances in rtl/aln.sv")
    with open(top_path, "w") as handle:
        handle.write(top)

    # Open the gate whenever the loop owns the bank, and on every access
    # otherwise, so the bench still passes and only the duty changes
    with open(os.path.join(ROOT, "rtl", "aln_cand_ram.sv")) as handle:
        wrapper = handle.read()
    wrapper = substitute(r"module aln_cand_ram \(", "module aln_cand_ram_owned (", wrapper, 1, "module name")
    wrapper = substitute(r"(input\s+logic\s+scan_en,)", r"\1\n  input  logic        owns,", wrapper, 1,
                         "scan_en port")
    wrapper = substitute(r"\.enable\s*\(ce\)", ".enable      (owns || ce)", wrapper, 1, "gate enable")
    owned_path = os.path.join(copy, "rtl", "aln_cand_ram_owned.sv")
    with open(owned_path, "w") as handle:
        handle.write(wrapper)
    return owned_path


def main():
    parser = argparse.ArgumentParser(description="Run the duty check on a copy of the RTL whose candidate "
                                                 "gates are enabled by bank ownership, and pass when it fails "
                                                 "on those gates alone.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)

    # Write the broken copy
    copy = os.path.join(work, "copy")
    owned_path = write_copy(copy)
    print(f"{NAME}: copy in {copy}, candidate gates enabled by loop_owns or the access")

    # Run the check on it
    command = [sys.executable, os.path.join(ROOT, "scripts", "gate_duty.py"),
               "--csv", "doc/clock_gates.csv", "--work", os.path.join(work, "check"),
               "--simulator", args.simulator, "--rtl-root", copy, "--extra", owned_path]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.endswith("  ok"):
            print(line)
    with open(os.path.join(work, "check.log"), "w") as handle:
        handle.write(result.stdout)

    # Judge the reasons
    if result.returncode == 0:
        fail("the check passed on the broken copy")
    if not any(line.startswith("gate_duty: FAIL ") for line in lines):
        fail(f"the check stopped without giving a reason, see {os.path.join(work, 'check.log')}")
    excess = set()
    other = []
    for line in lines:
        if not line.startswith("gate_duty: FAIL "):
            continue
        match = re.match(r"gate_duty: FAIL (\w+): (\S+?):? ", line)
        if match and match.group(1) in ALLOWED and match.group(2) in BANKS:
            if match.group(1) == "excess":
                excess.add(match.group(2))
        else:
            other.append(line)
    if other:
        fail("the check failed for another reason:\n  " + "\n  ".join(other))
    if not any(line == "gate_duty: bench passed" for line in lines):
        fail("the bench did not pass on the broken copy, so the copy changed the function")
    missing = [bank for bank in BANKS if bank not in excess]
    if missing:
        fail(f"no excess of edges over ce_in cycles reported for {', '.join(missing)}")
    print(f"{NAME}: PASS, the check fails on the edges above the ce_in cycles of {', '.join(BANKS)}")


if __name__ == "__main__":
    main()
