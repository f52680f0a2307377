"""Scan shift simulation of the final netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACROS = ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x256"]
HERE = os.path.dirname(os.path.abspath(__file__))


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"scan_shift: FAIL, cannot parse chain line: {line.strip()}")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            instance = instance.replace("\\", "")
            chains.setdefault(chain, {"clock": clock, "cells": []})["cells"].append((position, instance))
    for chain in chains.values():
        positions = [position for position, _ in sorted(chain["cells"])]
        if positions != list(range(len(positions))):
            sys.exit("scan_shift: FAIL, chain positions are not contiguous")
    return chains


def write_cell_models(platform, path):
    # Copy the RVT models under the LVT and SLVT names as well
    # The delayed_ copies of the inputs come only from timing checks, which
    # are off, so they are assigned here. The flop outputs get a unit delay,
    # so that a zero-delay clock tree cannot race the next stage.
    text = ""
    for name in CELL_FILES:
        with open(os.path.join(platform, "verilog", "stdcell", name)) as handle:
            text += handle.read() + "\n"
    module_text = re.sub(r"`ifdef _udp_def_.*?`endif", "", text, flags=re.S)
    udps = "\n".join(re.findall(r"primitive .*?endprimitive", text, flags=re.S))

    def drive_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return match.group(0) + "\n" + assigns

    module_text = re.sub(r"wire (delayed_\w+(?:,\s*delayed_\w+)*);", drive_delayed, module_text)
    module_text = re.sub(r"buf \((Q|QN), (int_fwire_I?QN?)\);", r"buf #0.01 (\1, \2);", module_text)
    copies = [module_text]
    for vt in ["L", "SL"]:
        copies.append(re.sub(r"(module \w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", module_text))
    with open(path, "w") as handle:
        handle.write(udps + "\n" + "\n".join(copies))


def write_macro_stubs(platform, netlist, path):
    # Give each macro its LEF pins and no function
    lines = []
    for macro in MACROS:
        pins = {}
        with open(os.path.join(platform, "lef", f"{macro}.lef")) as handle:
            name = None
            for line in handle:
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*DIRECTION\s+(\w+)", line)
                if match and name:
                    base = re.sub(r"\[\d+\]$", "", name)
                    index = re.search(r"\[(\d+)\]$", name)
                    width, direction = pins.get(base, (0, match.group(1)))
                    pins[base] = (max(width, int(index.group(1)) + 1 if index else 0), direction)
                    name = None
        ports = []
        for base, (width, direction) in pins.items():
            if base.upper() in ("VDD", "VSS"):
                continue
            kind = "output" if direction == "OUTPUT" else "input"
            vector = f"[{width - 1}:0] " if width else ""
            ports.append(f"  {kind} {vector}{base}")
        lines.append(f"module {macro} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")

    # Give taps, fillers and decaps empty modules
    with open(netlist) as handle:
        physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", handle.read(), flags=re.M)))
    for name in physical:
        lines.append(f"module {name} ();\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def break_chain(netlist, chains, chain, path):
    # Tie the scan input of the chain's middle flop low
    cells = sorted(chains[chain]["cells"])
    victim = cells[len(cells) // 2][1]
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("\\" + victim + " ")
    if start < 0:
        sys.exit(f"scan_shift: FAIL, {victim} is not in the netlist")
    end = text.find(");", start)
    block = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    with open(path, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"scan_shift: chain {chain} broken at {victim}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--break-chain", type=int)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.netlist = os.path.abspath(args.netlist)
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        sys.exit("scan_shift: FAIL, chain numbers are not contiguous")
    for number in sorted(chains):
        print(f"scan_shift: chain {number:2d} {chains[number]['clock']:8s} {len(chains[number]['cells']):5d} flops")

    # Write the chain lengths for the testbench
    lengths = ", ".join(str(len(chains[number]["cells"])) for number in range(count))
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTHS [CHAINS] = '{{{lengths}}};\n")

    cells = os.path.join(args.work, "cells.v")
    macros = os.path.join(args.work, "macros.v")
    write_cell_models(args.platform, cells)
    write_macro_stubs(args.platform, args.netlist, macros)
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = os.path.join(args.work, "broken.v")
        break_chain(args.netlist, chains, args.break_chain, netlist)

    # Run the testbench
    command = shlex.split(args.simulator) + [
        f"+incdir+{args.work}", "-v", cells, "-v", macros, netlist,
        os.path.join(HERE, "scan_shift_tb.sv"),
    ]
    print("scan_shift: simulating")
    result = subprocess.run(command, cwd=args.work)
    if result.returncode != 0:
        print(f"scan_shift: FAIL (simulator exit {result.returncode})")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
