"""Bench periods on a copy with a pulsed acknowledge."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "bench_periods_broken"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
TARGET = "rtl/aln_regs.sv"
ACK = "  assign ack           = ack_q;\n"
PULSE = """  // Broken copy: the acknowledge is a pulse of four core_clk cycles
  logic [2:0] ack_age_q;

  always_ff @(posedge clk) begin
    if (!ack_q) begin
      ack_age_q <= '0;
    end else if (ack_age_q != 3'd4) begin
      ack_age_q <= ack_age_q + 3'd1;
    end
  end

  assign ack           = ack_q && ack_age_q != 3'd4;
"""
EXPECTED = re.compile(r"ERROR no s_cfg_ack for the access")


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def write_copy(copy):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if TARGET not in files:
        fail(f"design.json lists no {TARGET}")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(copy, path))
    path = os.path.join(copy, TARGET)
    with open(path) as handle:
        text = handle.read()
    if text.count(ACK) != 1:
        fail(f"{TARGET}: {text.count(ACK)} acknowledge assignments where 1 was expected")
    with open(path, "w") as handle:
        handle.write(text.replace(ACK, PULSE))


def periods(work, build, copy, jobs, period_list, front):
    command = [sys.executable, os.path.join(ROOT, "scripts", "bench_periods.py"), "--work", work,
               "--build", build, "--rtl-root", copy, "--jobs", str(jobs), "--periods", period_list]
    if front:
        command += ["--front", front]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work + ".log"), "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Show the bench failing on a fault that only some clock phases reveal.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True, help="the bench build command, as bench_periods.py takes it")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    copy = os.path.join(work, "copy")
    write_copy(copy)
    print(f"{NAME}: copy in {copy}, the register file's acknowledge a pulse of four core_clk cycles")

    # The nominal relation: every run at 1.0 ns with cfg_clk at 4.0 ns
    status, lines = periods(os.path.join(work, "nominal"), args.build, copy, args.jobs, "1.0", "+cfg_ppm=0")
    verdict = [line for line in lines if line.startswith("bench_periods: PASS") or line.startswith("bench_periods: FAIL")]
    if status != 0:
        for line in lines:
            if "  fail  " in line or "FAIL" in line:
                print(line)
        fail("the list did not pass at the nominal relation, so the copy's fault is not one of phase alone")
    print(f"{NAME}: nominal relation: {verdict[-1] if verdict else 'no verdict'}")

    # The list as given, at 1.0 ns and at the shorter periods
    status, lines = periods(os.path.join(work, "phases"), args.build, copy, args.jobs, "1.0,0.9,0.833,0.8", "")
    failures = [line for line in lines if "  fail  " in line]
    for line in failures:
        print(line)
    if status == 0:
        fail("the list passed on the broken copy at every period")
    if not failures:
        fail("the list failed without a failing run, see " + os.path.join(work, "phases.log"))
    other = [line for line in failures if not EXPECTED.search(line)]
    if other:
        fail("a run failed for another reason than a missing acknowledge")
    print(f"{NAME}: PASS, the list passes at the nominal relation and {len(failures)} runs fail on a "
          f"missing acknowledge at other phases")


if __name__ == "__main__":
    main()
