"""Mutants of the EVENTS logic against the patched bench."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

# Each mutant: name, file of the patched RTL, text, mutated text
MUTANTS = [
    ("clear_wins", "aln_regs.sv",
     "events_q <= (events_q & ~events_clear) | {backlog, sink_wait};",
     "events_q <= (events_q | {backlog, sink_wait}) & ~events_clear;"),
    ("cfg_reset_clears", "aln_regs.sv",
     "    if (rst) begin\n      events_q <= '0;",
     "    if (rst || port_rst) begin\n      events_q <= '0;"),
    ("no_clear", "aln_regs.sv",
     "assign events_clear = command_wdata_q[1:0] & {2{write_strobe && command_addr_q == AddrEvents}};",
     "assign events_clear = 2'b00;"),
    ("clear_both", "aln_regs.sv",
     "assign events_clear = command_wdata_q[1:0] & {2{write_strobe && command_addr_q == AddrEvents}};",
     "assign events_clear = {2{write_strobe && command_addr_q == AddrEvents}};"),
    ("wrong_address", "aln_regs.sv",
     "localparam logic [7:0]  AddrEvents        = 8'h0D;",
     "localparam logic [7:0]  AddrEvents        = 8'h0E;"),
    ("read_swapped", "aln_regs.sv",
     "AddrEvents:        read_value[1:0]  = events_q;",
     "AddrEvents:        read_value[1:0]  = {events_q[0], events_q[1]};"),
    ("sink_wait_on_ready", "aln_result_out.sv",
     "assign sink_wait = e_res_valid && !e_res_ready;",
     "assign sink_wait = e_res_valid && e_res_ready;"),
    ("sink_wait_on_valid", "aln_result_out.sv",
     "assign sink_wait = e_res_valid && !e_res_ready;",
     "assign sink_wait = e_res_valid;"),
    ("backlog_on_ready", "aln_result_out.sv",
     "assign backlog   = res_valid && !res_ready;",
     "assign backlog   = res_valid && res_ready;"),
    ("backlog_on_result", "aln_result_out.sv",
     "assign backlog   = res_valid && !res_ready;",
     "assign backlog   = !res_ready;"),
]


def run_bench(simulator, models, sources, bench, work, name):
    command = shlex.split(simulator) + models + sources + [bench, "--top", "aln_tb", "+test=port_reset", "+events"]
    log = os.path.join(work, f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if "ERROR" in line]
    verdicts = [line.strip() for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        sys.exit(f"eco_mutants: FAIL, {name}: the run ended without one bench verdict, see {log}")
    return status, verdicts[0] == "BENCH PASS", errors, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--sources", required=True, help="the patched RTL files in compile order, space separated")
    parser.add_argument("--bench", required=True, help="the patched bench")
    parser.add_argument("--models", required=True, help="macro and clock-gate models, space separated")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sources = args.sources.split()
    models = args.models.split()
    for path in sources + models + [args.bench]:
        if not os.path.exists(path):
            sys.exit(f"eco_mutants: FAIL, no {path}")

    # Run the clean RTL first: it must pass
    status, passed, errors, seconds, log = run_bench(args.simulator, models, sources, args.bench, args.work, "clean")
    if status != 0 or not passed:
        sys.exit(f"eco_mutants: FAIL, the clean RTL fails the events run ({len(errors)} errors, exit {status}), see {log}")
    print(f"eco_mutants: clean RTL passes the events run ({seconds:.0f} s)")

    # Run each mutant on a copy of the RTL
    survivors = []
    for name, file, text, mutated in MUTANTS:
        folder = os.path.join(args.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.rtl, folder)
        path = os.path.join(folder, file)
        with open(path) as handle:
            content = handle.read()
        if content.count(text) != 1:
            sys.exit(f"eco_mutants: FAIL, {name}: the text to mutate is found {content.count(text)} times in {file}")
        with open(path, "w") as handle:
            handle.write(content.replace(text, mutated))
        mutant_sources = [os.path.join(folder, os.path.relpath(source, args.rtl)) for source in sources]
        status, passed, errors, seconds, log = run_bench(args.simulator, models, mutant_sources, args.bench, args.work, name)
        if not passed and errors:
            print(f"eco_mutants: {name} caught ({len(errors)} errors, {seconds:.0f} s): {errors[0].strip()[:150]}")
        elif not passed:
            sys.exit(f"eco_mutants: FAIL, {name} failed the bench without an ERROR line, see {log}")
        else:
            print(f"eco_mutants: {name} SURVIVED, see {log}")
            survivors.append(name)

    if survivors:
        sys.exit(f"eco_mutants: FAIL, {len(survivors)} of {len(MUTANTS)} mutants survived: {' '.join(survivors)}")
    print(f"eco_mutants: all {len(MUTANTS)} mutants of the EVENTS logic caught")


if __name__ == "__main__":
    main()
