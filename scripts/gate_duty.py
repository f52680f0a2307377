"""Clock-gate duty on the workload run."""

import argparse
import csv
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from dataclasses import dataclass

NAME = "gate_duty"
HEADER = ["Gate", "Clocks", "Flip-flops", "Reference enable", "Expected duty (%)"]
BENCH_TOP = "aln_tb"
DUT = "dut"
CLOCK = "core_clk"
RESET = "core_rst"
WRAPPER = "aln_clock_gate"
CELL_INSTANCE = "u_icg"
MONITOR = "gate_duty_monitor"
PROBE = "gate_duty_probe"

# A measured duty may exceed the expected one by 0.5 percentage points or by
# a tenth of it, whichever is larger, so that a changed workload or a small
# change in stall cycles does not fail the check while an enable left open
# for a whole state does.
TOLERANCE_POINTS = 0.5
TOLERANCE_RELATIVE = 0.10

SIGNAL = r"[A-Za-z_]\w*(?:\[\d+\])?(?:\.[A-Za-z_]\w*(?:\[\d+\])?)+"
TOKEN = re.compile(rf"\s*(?:(?P<signal>{SIGNAL})|(?P<operator>\|\||&&|[|&^!~()]))")
RANGE = re.compile(r"\[(\d+)\.\.(\d+)\]")


@dataclass
class Gate:
    name: str
    clocks: str
    width: int
    enable: str
    expected: float


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, kind, message):
        line = f"{NAME}: FAIL {kind}: {message}"
        self.lines.append(line)
        print(line, flush=True)

    def __bool__(self):
        return bool(self.lines)

    def stop(self):
        count = len(self.lines)
        print(f"{NAME}: FAIL, {count} problem{'' if count == 1 else 's'}")
        sys.exit(1)


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def tolerance(expected):
    return max(TOLERANCE_POINTS, TOLERANCE_RELATIVE * expected)


# Reference enables

def tokenize(expression):
    tokens = []
    position = 0
    text = expression.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text[position:].strip()}'")
        tokens.append(("signal", match.group("signal")) if match.group("signal")
                      else ("operator", match.group("operator")))
        position = match.end()
    if not tokens:
        raise ValueError("empty expression")
    return tokens


def check_grammar(tokens):
    # Accept unary ! and ~, binary || && | & ^ and parentheses, over signals
    position = 0

    def operand():
        nonlocal position
        while position < len(tokens) and tokens[position] in (("operator", "!"), ("operator", "~")):
            position += 1
        if position >= len(tokens):
            raise ValueError("expression ends where a signal is expected")
        kind, text = tokens[position]
        if kind == "signal":
            position += 1
        elif text == "(":
            position += 1
            expression()
            if position >= len(tokens) or tokens[position] != ("operator", ")"):
                raise ValueError("unbalanced parentheses")
            position += 1
        else:
            raise ValueError(f"'{text}' where a signal is expected")

    def expression():
        nonlocal position
        operand()
        while position < len(tokens) and tokens[position][1] in ("||", "&&", "|", "&", "^"):
            position += 1
            operand()

    expression()
    if position != len(tokens):
        raise ValueError(f"unexpected '{tokens[position][1]}'")


def hierarchical(expression, scope):
    return "".join(f"{scope}.{text}" if kind == "signal" else f" {text} "
                   for kind, text in tokenize(expression)).strip()


# Gate table

def level_width(width, level):
    """Return the flip-flop count of a level: one count for all, or LEVEL:COUNT pairs."""
    if re.fullmatch(r"\d+", width):
        return int(width)
    counts = {}
    for pair in width.split():
        match = re.fullmatch(r"(\w+):(\d+)", pair)
        if not match:
            raise ValueError(f"flip-flop count '{width}' is neither a whole number nor LEVEL:COUNT pairs")
        counts[match.group(1)] = int(match.group(2))
    if level not in counts:
        raise ValueError(f"flip-flop count '{width}' names no count for level {level}")
    return counts[level]


def expand(row, level="aln"):
    name, clocks, width, enable, expected = (field.strip() for field in row)
    ranges = RANGE.findall(name)
    if len(ranges) > 1:
        raise ValueError("more than one index range")
    if ranges:
        first, last = int(ranges[0][0]), int(ranges[0][1])
        if last < first:
            raise ValueError("index range runs backwards")
        indices = [str(index) for index in range(first, last + 1)]
    elif "[i]" in enable:
        raise ValueError("[i] in the enable of a single gate")
    else:
        indices = [None]

    flops = level_width(width, level)
    try:
        duty = float(expected)
    except ValueError:
        raise ValueError(f"expected duty '{expected}' is not a number") from None
    if not 0.0 <= duty <= 100.0:
        raise ValueError(f"expected duty {duty} lies outside 0 to 100")

    gates = []
    for index in indices:
        gate_name = RANGE.sub(f"[{index}]", name) if index is not None else name
        gate_enable = enable.replace("[i]", f"[{index}]") if index is not None else enable
        gate_clocks = clocks.replace("[i]", f"[{index}]") if index is not None else clocks
        if not re.fullmatch(SIGNAL, gate_name):
            raise ValueError(f"gate path '{gate_name}' is not a path under the design top")
        check_grammar(tokenize(gate_enable))
        gates.append(Gate(gate_name, gate_clocks, flops, gate_enable, duty))
    return gates


def read_gates(path, level="aln"):
    """Return the expanded gates of a level and a list of errors, one for each bad row."""
    gates = []
    errors = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        return [], [f"{path}: the header is not {','.join(HEADER)}"]
    for number, row in enumerate(rows[1:], start=2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(HEADER):
            errors.append(f"{path}:{number}: {len(row)} fields, {len(HEADER)} expected")
            continue
        try:
            gates.extend(expand(row, level))
        except ValueError as error:
            errors.append(f"{path}:{number}: {error}")
    seen = set()
    for gate in gates:
        if gate.name in seen:
            errors.append(f"{path}: {gate.name} is listed twice")
        seen.add(gate.name)
    if not gates and not errors:
        errors.append(f"{path}: no gates")
    return gates, errors


# Monitor

def monitor_text(gates):
    scope = f"{BENCH_TOP}.{DUT}"
    lines = [
        "// Clock-gate duty monitor",
        "",
        f"module {PROBE} (",
        "  input logic gated_clk",
        ");",
        "",
        "  longint unsigned edges = 0;",
        "  longint unsigned stray = 0;",
        "  int gate;",
        "",
        "  initial",
        f'    gate = {MONITOR}.find($sformatf("%m"));',
        "",
        "  // Count every edge, and apart the edges of cycles whose reference",
        "  // enable was not high",
        "  always @(posedge gated_clk)",
        f"    if ({MONITOR}.counting && gated_clk === 1'b1) begin",
        "      edges++;",
        f"      if (gate >= 0 && {MONITOR}.sample[gate] !== 1'b1)",
        "        stray++;",
        "    end",
        "",
        "  final",
        '    $display("DUTY_EDGES %m %0d %0d %0d", gate, edges, stray);',
        "",
        "endmodule",
        "",
        f"bind {WRAPPER} {PROBE} u_duty_probe (.gated_clk(gated_clk));",
        "",
        f"module {MONITOR};",
        "",
        f"  localparam int GATES = {len(gates)};",
        "",
        "  bit reset_seen = 1'b0;",
        "  bit counting = 1'b0;",
        "  longint unsigned cycles = 0;",
        "  longint unsigned high [GATES];",
        "  longint unsigned unknown [GATES];",
        "  logic sample [GATES];",
        "",
        "  initial",
        "    for (int gate = 0; gate < GATES; gate++) begin",
        "      high[gate] = 0;",
        "      unknown[gate] = 0;",
        "      sample[gate] = 1'b0;",
        "    end",
        "",
        "  function automatic int find(string path);",
        "    case (path)",
    ]
    for number, gate in enumerate(gates):
        lines.append(f'      "{scope}.{gate.name}.u_duty_probe": return {number};')
    lines += [
        "      default: return -1;",
        "    endcase",
        "  endfunction",
        "",
        "  // Sample at the falling edge, where each enable holds the value that",
        "  // an ICG latch passes at the next rising edge. Counting starts once",
        "  // one rising edge has seen the core reset, which clears the power-up",
        "  // unknowns of the control registers.",
        f"  always @(negedge {scope}.{CLOCK}) begin",
        "    if (reset_seen)",
        "      counting = 1'b1;",
        f"    if ({scope}.{RESET} === 1'b1)",
        "      reset_seen = 1'b1;",
        "    if (counting) begin",
        "      cycles++;",
    ]
    for number, gate in enumerate(gates):
        lines.append(f"      sample[{number}] = ({hierarchical(gate.enable, scope)}) ? 1'b1 : 1'b0;")
    lines += [
        "      for (int gate = 0; gate < GATES; gate++)",
        "        if (sample[gate] === 1'b1)",
        "          high[gate]++;",
        "        else if (sample[gate] !== 1'b0)",
        "          unknown[gate]++;",
        "    end",
        "  end",
        "",
        "  final begin",
        '    $display("DUTY_CYCLES %0d", cycles);',
    ]
    for number, gate in enumerate(gates):
        lines.append(f'    $display("DUTY_ENABLE {gate.name} %0d %0d", high[{number}], unknown[{number}]);')
    lines += [
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Simulator output

def read_counts(log_text):
    """Return the cycle count, (edges, stray edges, enable found) by gate and (high, unknown) enable cycles by gate."""
    cycles = None
    edges = {}
    enables = {}
    prefix = f"{BENCH_TOP}.{DUT}."
    suffix = ".u_duty_probe"
    for line in log_text.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "DUTY_CYCLES":
            cycles = int(fields[1])
        elif len(fields) == 5 and fields[0] == "DUTY_EDGES":
            path = fields[1]
            # Skip gates outside the design, such as those of a module left without an instance
            if path.startswith(prefix) and path.endswith(suffix):
                edges[path[len(prefix):-len(suffix)]] = (int(fields[3]), int(fields[4]), int(fields[2]) >= 0)
        elif len(fields) == 4 and fields[0] == "DUTY_ENABLE":
            enables[fields[1]] = (int(fields[2]), int(fields[3]))
    return cycles, edges, enables


# Comparison

def compare(gates, cycles, edges, enables, failures):
    """Check the counts of a run against the gate table, printing one line a gate."""
    results = []
    if cycles is None:
        failures.add("count", "the run printed no cycle count")
        return results
    if cycles == 0:
        failures.add("count", "the run counted no core_clk cycle")
        return results

    listed = {gate.name for gate in gates}
    for path in sorted(set(edges) - listed):
        failures.add("unlisted", f"{path} is a clock gate of the design that the table does not list")

    for gate in gates:
        if gate.name not in edges:
            failures.add("missing", f"{gate.name} was not found in the simulation")
            continue
        if gate.name not in enables:
            failures.add("count", f"the run printed no enable count for {gate.name}")
            continue
        edge_count, stray, found = edges[gate.name]
        if not found:
            failures.add("count", f"the probe of {gate.name} did not find its enable")
            continue
        high, unknown = enables[gate.name]
        duty = 100.0 * edge_count / cycles
        limit = gate.expected + tolerance(gate.expected)
        verdict = "FAIL" if edge_count > high or stray or unknown or duty > limit else "ok"
        print(f"{NAME}: {gate.name:40s} {gate.width:5d} ff  edges {edge_count:6d}  enable {high:6d}  "
              f"stray {stray:5d}  duty {duty:7.3f}%  expected {gate.expected:g}%  {verdict}", flush=True)
        if edge_count > high:
            failures.add("excess", f"{gate.name}: {edge_count} edges against {high} enable cycles "
                                   f"({edge_count - high} edges too many)")
        if stray:
            failures.add("stray", f"{gate.name}: {stray} edges in cycles whose enable was low")
        if duty > limit:
            failures.add("duty", f"{gate.name}: duty {duty:.2f}% above the expected {gate.expected:g}% "
                                 f"by more than {tolerance(gate.expected):.2f} points")
        if unknown:
            failures.add("unknown", f"{gate.name}: the enable is unknown in {unknown} cycles")
        results.append((gate, edge_count, stray, high, duty, verdict))
    return results


# Synthesized netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(text, cell_pattern=r"ICG\w*"):
    """Return, for each clock-gate cell, its gate path and the flip-flops and other pins on its output."""
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name, pins))

    pins_by_name = {name: pins for _, name, pins in instances}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))

    gates = {}
    for cell, name, pins in instances:
        if not re.fullmatch(cell_pattern, cell):
            continue
        path = name[:-len(CELL_INSTANCE) - 1] if name.endswith("." + CELL_INSTANCE) else name
        flops = 0
        other = []
        # Follow buffers and inverters between the gate and its leaves
        nets = [pins.get("GCLK", "")]
        visited = set()
        while nets:
            net = nets.pop()
            if not net or net in visited:
                continue
            visited.add(net)
            for load_cell, load_name, load_pin in loads.get(net, []):
                if load_name == name:
                    continue
                if re.match(r"(BUF|HB\d|INV|CKINV|CKBUF)", load_cell) and load_pin == "A":
                    nets.append(pins_by_name[load_name].get("Y", ""))
                elif load_pin == "CLK" and not re.fullmatch(cell_pattern, load_cell):
                    flops += 1
                else:
                    other.append(f"{load_name}/{load_pin}")
        gates[path] = (flops, other)
    return gates


def compare_netlist(gates, netlist_gates, failures):
    listed = {gate.name: gate for gate in gates}
    for path in sorted(set(netlist_gates) - set(listed)):
        failures.add("unlisted", f"{path} is a clock gate of the synthesized netlist that the table does not list")
    for name, gate in listed.items():
        if name not in netlist_gates:
            failures.add("netlist", f"{name} is listed but is not a clock gate of the synthesized netlist")
            continue
        flops, _ = netlist_gates[name]
        if flops != gate.width:
            failures.add("width", f"{name}: {flops} flip-flops on the gated clock in the netlist, "
                                  f"{gate.width} in the table")


# Simulation

def run_simulation(command, root, log_path, timeout, failures):
    print(f"{NAME}: simulating, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            failures.add("simulation", f"cannot start the simulator: {error}")
            return None
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            failures.add("simulation", f"the simulation ran past {timeout} s")
            return None
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        failures.add("simulation", f"the simulator exited with {status}")
        return None
    if "BENCH PASS" not in text:
        failures.add("bench", "the testbench did not print BENCH PASS")
    else:
        print(f"{NAME}: bench passed", flush=True)
    return text


def source_files(root, design, source_root, extra, failures):
    with open(os.path.join(root, design)) as handle:
        rtl = json.load(handle)
    files = sorted(glob.glob(os.path.join(root, "models", "*.sv")))
    if not files:
        failures.add("file", "no macro models in models/")
    files += [os.path.join(source_root, path) for path in rtl["files"]]
    files += [os.path.abspath(path) for path in extra]
    files += [os.path.join(root, path) for path in rtl["bench"]["files"]]
    for path in files:
        if not os.path.isfile(path):
            failures.add("file", f"{path} does not exist")
    return files


def main():
    parser = argparse.ArgumentParser(description="Compare each clock gate's edges on the workload run with its "
                                                 "reference enable and with the expected duty.")
    parser.add_argument("--csv", default="doc/clock_gates.csv", help="gate table")
    parser.add_argument("--work", required=True, help="folder for the monitor and the simulation log")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--root", default=".", help="project root, where the bench finds tests/cases")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", help="folder that holds the design files in place of the project root")
    parser.add_argument("--extra", action="append", default=[], help="another source file")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--netlist", help="synthesized netlist whose clock gates must match the table")
    parser.add_argument("--level", default="aln", help="level whose flip-flop counts the netlist must match")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sys.stdout = Tee(sys.stdout, open(os.path.join(work, "gate_duty.log"), "w"))
    failures = Failures()

    # Read the gate table
    table = os.path.join(root, args.csv)
    for path in (table, os.path.join(root, args.design)):
        if not os.path.isfile(path):
            failures.add("file", f"{path} does not exist")
    if failures:
        failures.stop()
    gates, errors = read_gates(table, args.level)
    for error in errors:
        failures.add("csv", error)
    if errors:
        failures.stop()
    print(f"{NAME}: {len(gates)} gates in {args.csv}", flush=True)

    # Compare the netlist's clock gates with the table
    if args.netlist:
        if not os.path.isfile(args.netlist):
            failures.add("file", f"{args.netlist} does not exist")
        else:
            with open(args.netlist) as handle:
                netlist_gates = read_netlist(handle.read())
            print(f"{NAME}: {len(netlist_gates)} clock gates in {args.netlist}", flush=True)
            compare_netlist(gates, netlist_gates, failures)
    else:
        print(f"{NAME}: netlist not compared (none given)", flush=True)

    # Simulate the workload with the monitor
    monitor = os.path.join(work, f"{MONITOR}.sv")
    with open(monitor, "w") as handle:
        handle.write(monitor_text(gates))
    source_root = os.path.abspath(args.rtl_root) if args.rtl_root else root
    files = source_files(root, args.design, source_root, args.extra, failures)
    if any(" FAIL file: " in line for line in failures.lines):
        failures.stop()
    if not shlex.split(args.simulator):
        failures.add("simulation", "no simulator command given")
        failures.stop()
    command = shlex.split(args.simulator) + files + [monitor, f"+case={args.case}"]
    log_text = run_simulation(command, root, os.path.join(work, "sim.log"), args.timeout, failures)

    # Compare each gate's counts
    if log_text is not None:
        cycles, edges, enables = read_counts(log_text)
        compare(gates, cycles, edges, enables, failures)
        if cycles:
            print(f"{NAME}: {cycles} core_clk cycles from the first reset", flush=True)

    if failures:
        failures.stop()
    compared = "netlist compared" if args.netlist else "netlist not compared"
    print(f"{NAME}: PASS, {len(gates)} gates, none above its enable or its expected duty, {compared}")


if __name__ == "__main__":
    main()
