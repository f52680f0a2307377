"""Testbench list at other core_clk periods."""

import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import subprocess
import sys
import time

NAME = "bench_periods"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
MODELS = "models/*.sv"


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def run_name(plusargs):
    """The run's name as the sign-off command gives it."""
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def sources(rtl_root):
    """Macro models, RTL (from rtl_root where given) and bench files."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("plusargs") or not bench.get("top"):
        fail("design.json gives no bench top, files or plusargs")
    models = sorted(glob.glob(os.path.join(ROOT, MODELS)))
    if not models:
        fail(f"no macro model matches {MODELS}")
    rtl = [os.path.join(rtl_root or ROOT, path) for path in design["files"]]
    files = models + rtl + [os.path.join(ROOT, path) for path in bench["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail("missing source " + ", ".join(missing))
    return bench["top"], files, bench["plusargs"]


def build(command, work, top, files):
    """Build the bench once with the simulator's build command."""
    out = os.path.join(work, "build")
    words = shlex.split(command) + [out, top] + files
    started = time.time()
    result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    binary = os.path.join(out, "bench")
    if result.returncode != 0 or not os.access(binary, os.X_OK):
        print(result.stdout[-3000:])
        fail(f"the bench did not build (exit {result.returncode})")
    print(f"{NAME}: bench built in {time.time() - started:.0f} s", flush=True)
    return binary


def judge(text, status):
    """Verdict and the first error line of one run."""
    lines = [line for line in text.splitlines() if line.strip()]
    first_error = next((line for line in lines if "ERROR" in line or "BENCH FAIL" in line
                        or line.startswith("%Error") or "Assertion failed" in line), "")
    if status != 0:
        return "fail", first_error or f"exit {status}"
    if not lines:
        return "fail", "no output"
    if first_error:
        return "fail", first_error
    if lines[-1].strip() != "BENCH PASS":
        # The simulator may print its own report after $finish
        verdicts = [line for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        if verdicts != ["BENCH PASS"]:
            return "fail", "no BENCH PASS line"
    return "pass", ""


def run_one(binary, work, period, plusargs, front, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(work, "runs", f"{period}", name.replace("/", "_") + ".log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    words = [binary] + front + shlex.split(plusargs) + [f"+period_ns={period}"]
    started = time.time()
    try:
        result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        with open(log_path, "w") as handle:
            handle.write(text)
        return period, name, "fail", f"ran past {timeout} s", time.time() - started, log_path
    with open(log_path, "w") as handle:
        handle.write(text)
    verdict, reason = judge(text, status)
    return period, name, verdict, reason, time.time() - started, log_path


def main():
    parser = argparse.ArgumentParser(description="Build the bench once and run its list at other core_clk periods.")
    parser.add_argument("--work", required=True, help="folder for the build and the run logs")
    parser.add_argument("--build", required=True, help="build command: it gets OUT TOP FILE... and makes OUT/bench")
    parser.add_argument("--periods", default="0.9,0.833,0.8", help="core_clk periods in ns, comma-separated")
    parser.add_argument("--rtl-root", default="", help="folder that holds a copy of the RTL under its design.json paths")
    parser.add_argument("--front", default="", help="plusargs put before each run's own (the first match wins)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        periods = [float(word) for word in args.periods.split(",") if word.strip()]
    except ValueError:
        fail(f"periods {args.periods!r} are not numbers")
    if not periods:
        fail("no period given")
    top, files, plusargs = sources(os.path.abspath(args.rtl_root) if args.rtl_root else "")
    binary = build(args.build, work, top, files)
    front = shlex.split(args.front)

    jobs = [(f"{period:g}", entry) for period in periods for entry in plusargs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run_one(binary, work, job[0], job[1], front, args.timeout), jobs))

    failed = 0
    for period, name, verdict, reason, seconds, log_path in results:
        line = f"{NAME}: {period} ns  {name}  {verdict}  {seconds:.1f} s"
        if verdict != "pass":
            failed += 1
            line += f"  {reason}  ({os.path.relpath(log_path, ROOT)})"
        print(line)
    front_note = f" with {args.front} first" if args.front else ""
    summary = f"{len(results) - failed} of {len(results)} runs passed at {', '.join(f'{p:g}' for p in periods)} ns{front_note}"
    if failed:
        fail(summary)
    print(f"{NAME}: PASS, {summary}")


if __name__ == "__main__":
    main()
