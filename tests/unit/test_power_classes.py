# Power-by-class report on a small run folder that the test writes, and on
# broken copies of it

import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "power_classes.py")

INSTANCES = [
    ("u_lb_ram0.u_macro", "fakeregfile_64x64", 0.0055),
    ("u_lb_ram1.u_macro", "fakeregfile_64x64", 0.0055),
    ("u_extractor.q_reg", "SDFHx1_ASAP7_75t_L", 0.0020),
    ("clkbuf_0_core_clk", "BUFx12_ASAP7_75t_L", 0.0010),
    ("u_extractor._001_", "NAND2x1_ASAP7_75t_L", 0.0005),
    ("FILLER_0_1", "DECAPx10_ASAP7_75t_R", 0.0),
]
GROUPS = "CLOCK core_clk 1e-09 1\nGROUP sequential u_lb_ram0.u_macro\nGROUP sequential u_extractor.q_reg\n" \
         "GROUP clock clkbuf_0_core_clk\nSCRIPT FINISHED\n"
FIGURES = {"macro_power_mw": 15.0, "sequential_power_mw": 2.0, "clock_power_mw": 1.0,
           "combinational_power_mw": 0.5, "power_mw": 18.5}


def write_run(root, instances=INSTANCES, groups=GROUPS, figures=FIGURES):
    os.makedirs(root / "power", exist_ok=True)
    figures = {name: {"value": value} for name, value in figures.items()}
    (root / "report.json").write_text(json.dumps({"name": "t", "verdict": "PASS",
                                                  "checks": {"power": {"figures": figures}}}))
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{cell}\t0\t0\t0\t{watts}" for name, cell, watts in instances]
    (root / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (root / "power" / "clocks.log").write_text(groups)
    limits = root / "limits.toml"
    limits.write_text("[power]\nmacro_mw.fakeregfile_64x64 = 2.0\n")
    return limits


def run(root, limits):
    return subprocess.run([sys.executable, SCRIPT, str(root), "--limits", str(limits)],
                          capture_output=True, text=True, timeout=60)


def test_classes_add_up(tmp_path):
    result = run(tmp_path, write_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = {line[:30].strip(): line[30:].split() for line in result.stdout.splitlines() if not line.startswith("#")}
    assert lines["macros, their views"][:2] == ["2", "11.000"] and lines["macros, allowance"][:2] == ["2", "4.000"]
    assert lines["register"] == ["1", "2.000"] and lines["clock tree"] == ["1", "1.000"]
    assert lines["other logic"] == ["2", "0.500"] and lines["total"] == ["6", "18.500"]
    assert any(line.startswith("u_lb_ram*") for line in result.stdout.splitlines())


@pytest.mark.parametrize("case", ["total", "class", "unparsed", "missing", "limits"])
def test_broken_inputs_fail(tmp_path, case):
    limits = write_run(tmp_path)
    if case == "total":
        write_run(tmp_path, figures=dict(FIGURES, power_mw=19.0))
    elif case == "class":
        write_run(tmp_path, groups=GROUPS.replace("GROUP clock clkbuf_0_core_clk\n", ""))
    elif case == "unparsed":
        write_run(tmp_path, groups=GROUPS + "GROUP latch u_x\n")
    elif case == "missing":
        (tmp_path / "power" / "clocks.log").unlink()
    elif case == "limits":
        limits.write_text("[power]\n")
    result = run(tmp_path, limits)
    assert result.returncode != 0
    assert "power_classes: FAIL" in result.stderr
