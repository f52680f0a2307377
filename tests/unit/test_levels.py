# Levels built from one RTL

import copy
import json
import os
import pathlib
import re
import subprocess
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
LEVELS = {"aln": ("design.json", 1.0), "aln_1g2": ("design_aln_1g2.json", 0.833),
          "aln_wide": ("design.json", 1.0)}


def design_differences(base, grade, period_ns):
    """List what differs between two design files besides the core_clk period."""
    base = copy.deepcopy(base)
    grade = copy.deepcopy(grade)
    problems = []
    for design in (base, grade):
        if design["clocks"][0]["port"] != "core_clk":
            problems.append("the first clock is not core_clk")
    if grade["clocks"][0]["period_ns"] != period_ns or grade["clocks"][0]["target_ns"] != period_ns:
        problems.append(f"core_clk of the grade is not {period_ns} ns")
    for design in (base, grade):
        design["clocks"][0].pop("period_ns")
        design["clocks"][0].pop("target_ns")
    for key in sorted(set(base) | set(grade)):
        if base.get(key) != grade.get(key):
            problems.append(f"key {key} differs")
    return problems


def max_delay_literals(text):
    """Return the set_max_delay lines whose bound is not the crossing variable."""
    lines = []
    for line in text.splitlines():
        code = line.split("#", 1)[0]
        if re.search(r"\bset_max_delay\b", code) and not re.search(r"set_max_delay\s+\$crossing_bound\b", code):
            lines.append(line.strip())
    return lines


def test_design_files_differ_only_in_period():
    base = json.loads((ROOT / "design.json").read_text())
    for level, (name, period) in LEVELS.items():
        design = json.loads((ROOT / name).read_text())
        assert design_differences(base, design, period) == [], level


def test_design_check_fails_on_a_changed_bench_list():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "design_aln_1g2.json").read_text())
    grade["bench"]["plusargs"] = grade["bench"]["plusargs"][:-1]
    assert design_differences(base, grade, 0.833) == ["key bench differs"]


def undefined_variables(text):
    """Return the variables that an SDC reads but never sets."""
    known = {"::env"}
    for match in re.finditer(r"^\s*(?:set|lappend)\s+(\w+)|\bfor\s+\{set\s+(\w+)", text, re.M):
        known.add(match.group(1) or match.group(2))
    used = set(re.findall(r"\$(::env|\w+)", text))
    return sorted(used - known)


def test_constraints_set_every_variable_they_read():
    for mode in ("func", "scan"):
        text = (ROOT / "constraints" / f"aln_{mode}.sdc").read_text()
        assert undefined_variables(text) == [], mode
    scan = (ROOT / "constraints" / "aln_scan.sdc").read_text()
    assert "create_clock -name core_clk -period 10000 " in scan


def test_variable_check_fails_on_a_misspelt_name():
    text = "set core_period 833\ncreate_clock -period $core_period0 [get_ports core_clk]\n"
    assert undefined_variables(text) == ["core_period0"]


def test_every_crossing_bound_is_the_variable():
    for mode in ("func", "scan"):
        text = (ROOT / "constraints" / f"aln_{mode}.sdc").read_text()
        assert re.search(r"^set crossing_bound \$::env\(CROSSING_BOUND_PS\)$", text, re.M), mode
        assert re.search(r"-period \$core_period\b", text) or mode == "scan", mode
        assert max_delay_literals(text) == [], mode
        assert len(re.findall(r"set_max_delay \$crossing_bound", text)) >= 3, mode


def test_bound_check_fails_on_a_literal():
    text = "set_max_delay $crossing_bound -from a\nset_max_delay 1000 -ignore_clock_latency -from $reset_ports\n"
    assert max_delay_literals(text) == ["set_max_delay 1000 -ignore_clock_latency -from $reset_ports"]


def test_configurations_name_their_level():
    for level, (name, period) in LEVELS.items():
        config = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
        assert config["include"] == f"signoff/{level}.limits.toml"
        assert config["design"] == name
        for entry in config["files"].values():
            assert entry.startswith(f"build/{level}/"), entry
        expected = str(round(period * 1000))
        for mode in config["mode"]:
            assert mode["vars"] == {"CORE_PERIOD_PS": expected, "CROSSING_BOUND_PS": expected}, (level, mode["name"])
        limits = tomllib.loads((ROOT / config["include"]).read_text())
        assert limits["timing"]["max_delay_ns"] == period
        assert limits["timing"]["clock"][0]["period_ns"] == period


def configuration_differences(base, derivative):
    """List the keys in which a derivative's configuration differs from the base's, besides its level's files."""
    problems = []
    if derivative.get("include") != "signoff/aln_wide.limits.toml":
        problems.append("include is not the derivative's limits")
    files = {key: value.replace("build/aln_wide/", "build/aln/") for key, value in derivative.get("files", {}).items()}
    if files != base.get("files"):
        problems.append("files differ")
    for key in sorted(set(base) | set(derivative)):
        if key not in ("include", "files") and base.get(key) != derivative.get(key):
            problems.append(f"key {key} differs")
    return problems


def test_derivative_configuration_is_the_base_one():
    base = tomllib.loads((ROOT / "signoff" / "aln.toml").read_text())
    derivative = tomllib.loads((ROOT / "signoff" / "aln_wide.toml").read_text())
    assert configuration_differences(base, derivative) == []


def test_configuration_check_fails_on_a_changed_mode():
    base = tomllib.loads((ROOT / "signoff" / "aln.toml").read_text())
    derivative = tomllib.loads((ROOT / "signoff" / "aln_wide.toml").read_text())
    derivative["mode"][0]["sdc"] = ["constraints/other.sdc"]
    derivative["files"]["def"] = "build/aln_1g2/final/aln.def"
    assert configuration_differences(base, derivative) == ["files differ", "key mode differs"]


def floorplan_netlist(level, environment):
    """Return the netlist that the level's floorplan stage reads, from a dry run of make."""
    env = dict(os.environ)
    env.update(environment)
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    run = subprocess.run(["make", "-n", f"LEVEL={level}", "floorplan"], cwd=ROOT, env=env,
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stderr
    names = re.findall(r"\bcat (build/\S+/synth/aln\.v)", run.stdout)
    assert names, "the floorplan stage names no netlist"
    return names[0]


def test_each_level_floorplans_its_own_netlist():
    # A parent make of one level exports NETLIST to the make of the next
    for level in LEVELS:
        for parent in LEVELS:
            inherited = {"NETLIST": f"build/{parent}/synth/aln.v"}
            assert floorplan_netlist(level, inherited) == f"build/{level}/synth/aln.v", (level, parent)
