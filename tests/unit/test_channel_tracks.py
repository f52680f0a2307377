# Channel tracks on abstracts that the test writes

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "channel_tracks.py")
EXPECT = "north=75,south=112,west=83,east=66"

# Routing layers with the kit's pitches, widths and spacings (um); M2 gives
# its pitch as x and y, and carries a property string with semicolons in it
TECH = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER LEF58_PITCH STRING ;
END PROPERTYDEFINITIONS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ; # least width
  SPACING 0.018 ;
  SPACING 0.018 RANGE 0.036 1.0 ;
  PITCH 0.045 0.036 ;
  PROPERTY LEF58_PITCH "
    PITCH 0.036 FIRSTLASTPITCH 0.045 ;
  " ;
END M2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.024
    WIDTH 0.025 0.072 ;
END M4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M8
VIA M3_M2 DEFAULT
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END M3_M2
END LIBRARY
"""

WIDTH = 40.0
HEIGHT = 30.0


def pin(name, layer, box, use="SIGNAL"):
    x1, y1, x2, y2 = box
    return (f"  PIN {name}\n    DIRECTION INPUT ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n    END\n  END {name}\n")


def north(x):
    return (x - 0.012, HEIGHT - 0.084, x + 0.012, HEIGHT)


def south(x):
    return (x - 0.012, 0.0, x + 0.012, 0.084)


def west(y):
    return (0.0, y - 0.012, 0.084, y + 0.012)


def east(y):
    return (WIDTH - 0.084, y - 0.012, WIDTH, y + 0.012)


def pins(moved=None):
    """Pins with the block's counts by edge, two tracks apart; moved maps a name to a new box."""
    moved = moved or {}
    boxes = {}
    for index in range(75):
        boxes[f"n_edge_data[{index}]"] = ("M5", north(4.0 + 0.096 * index))
    for index in range(112):
        boxes[f"s_cfg_wdata[{index}]"] = ("M5", south(2.0 + 0.192 * index))
    for index in range(83):
        boxes[f"w_pix_data[{index}]"] = ("M4", west(3.0 + 0.192 * index))
    for index in range(66):
        boxes[f"e_res_data[{index}]"] = ("M4", east(5.0 + 0.288 * index))
    for name, entry in moved.items():
        boxes[name] = entry
    return [pin(name, layer, box) for name, (layer, box) in boxes.items()]


def abstract(pin_text=None):
    text = [f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO blk\n  FOREIGN blk 0 0 ;\n"
            f"  CLASS BLOCK ;\n  SIZE {WIDTH:g} BY {HEIGHT:g} ;\n"]
    text += pins() if pin_text is None else pin_text
    text.append(pin("VDD", "M9", (4.0, 2.0, 5.6, 28.0), use="POWER"))
    text.append(pin("VSS", "M9", (8.0, 2.0, 9.6, 28.0), use="GROUND"))
    text.append("  OBS\n" + "".join(f"    LAYER M{level} ;\n     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;\n"
                                    for level in range(1, 10)) + "  END\n")
    text.append("END blk\nEND LIBRARY\n")
    return "".join(text)


def run(tmp_path, lef_text=None, tech_text=TECH, extra=(), expect=EXPECT):
    lef = tmp_path / "blk.lef"
    tech = tmp_path / "tech.lef"
    lef.write_text(abstract() if lef_text is None else lef_text)
    tech.write_text(tech_text)
    result = subprocess.run([sys.executable, SCRIPT, "--lef", str(lef), "--tech-lef", str(tech),
                             "--expect", expect, *extra],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith(("channel_tracks: PASS", "channel_tracks: FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    assert result.stderr == ""
    return result.returncode, lines, verdicts[0]


def problems(lines):
    return [line.split(": ", 2)[1] for line in lines
            if line.startswith("channel_tracks: ") and line.split(": ", 2)[1]
            in ("count", "no edge", "corner", "outside", "tracks")]


def test_well_formed_abstract_passes(tmp_path):
    status, lines, verdict = run(tmp_path, extra=["--out", str(tmp_path / "report.txt")])
    assert status == 0
    assert verdict.startswith("channel_tracks: PASS blk pins north 75, south 112, west 83, east 66")
    assert "north    75        75  M5      x 4.000 to 11.104                  0.096" in lines
    assert "south   112       112  M5      x 2.000 to 23.312                  0.192" in lines
    assert [line.split()[0] + " " + line.split()[-1] for line in lines if line.startswith(("M2 ", "M4 ", "M6 "))] \
        == ["M2 276", "M4 206", "M6 154"]
    assert "636 tracks offered, 187 needed (north 75 + south 112" in "\n".join(lines)
    assert "VDD (power), VSS (ground)" in "\n".join(lines)
    assert (tmp_path / "report.txt").read_text().splitlines()[-1] == verdict


def test_north_pin_on_the_east_edge_fails(tmp_path):
    text = abstract(pins({"n_edge_data[74]": ("M4", east(26.0))}))
    status, lines, verdict = run(tmp_path, text)
    assert status == 1
    assert "channel_tracks: count: north edge has 74 pins, 75 expected" in lines
    assert "channel_tracks: count: east edge has 67 pins, 66 expected" in lines
    assert problems(lines) == ["count", "count"]
    assert verdict.startswith("channel_tracks: FAIL 2 problems (count)")


def test_pin_inside_the_die_fails(tmp_path):
    text = abstract(pins() + [pin("scan_en", "M5", (20.0, 15.0, 20.024, 15.084))])
    status, lines, verdict = run(tmp_path, text)
    assert status == 1
    assert problems(lines) == ["no edge"]
    assert any(line.startswith("channel_tracks: no edge: pin scan_en") and "(20.012, 15.042)" in line
               for line in lines)
    assert verdict.startswith("channel_tracks: FAIL 1 problem (no edge)")


def test_pin_at_a_corner_fails(tmp_path):
    text = abstract(pins() + [pin("scan_en", "M5", (WIDTH - 0.024, HEIGHT - 0.084, WIDTH, HEIGHT))])
    status, lines, _ = run(tmp_path, text)
    assert status == 1
    assert problems(lines) == ["corner"]


def test_shape_past_the_die_fails(tmp_path):
    text = abstract(pins({"n_edge_data[0]": ("M5", (3.988, HEIGHT - 0.084, 4.012, HEIGHT + 0.1))}))
    status, lines, _ = run(tmp_path, text)
    assert status == 1
    assert problems(lines) == ["outside", "count"]


def test_narrow_channel_fails(tmp_path):
    status, lines, verdict = run(tmp_path, extra=["--channel-um", "1.24"])
    assert status == 1
    assert [line.split()[0] + " " + line.split()[-1] for line in lines if line.startswith(("M2 ", "M4 ", "M6 "))] \
        == ["M2 32", "M4 24", "M6 17"]
    assert "channel_tracks: tracks: 187 tracks needed in a 1.24 um channel, 73 offered" in lines
    assert problems(lines) == ["tracks"]
    assert verdict.startswith("channel_tracks: FAIL 1 problem (tracks)")


@pytest.mark.parametrize("cut, message", [
    (lambda text: text[:len(text) // 2], "has no END (file truncated)"),
    (lambda text: text[:text.index("END blk")], "MACRO blk of line 4 has no END"),
    (lambda text: text[:text.index("END LIBRARY")], "no END LIBRARY"),
    (lambda text: text[:text.index("RECT  0 0") + 12], "has no ';' (file truncated)"),
    (lambda text: "", "the file is empty"),
])
def test_truncated_abstract_fails(tmp_path, cut, message):
    status, _, verdict = run(tmp_path, cut(abstract()))
    assert status == 1
    assert verdict.startswith("channel_tracks: FAIL cannot read ")
    assert message in verdict


def test_truncated_technology_fails(tmp_path):
    status, _, verdict = run(tmp_path, tech_text=TECH[:TECH.index("END M6")])
    assert status == 1
    assert "tech.lef: LAYER M6 of line" in verdict and "has no END" in verdict


@pytest.mark.parametrize("old, new, message", [
    ("RECT  3.988 29.916 4.012 30.000 ;", "RECT  3.988 29.916 4.012 ;", "expected 4 numbers"),
    ("RECT  3.988 29.916 4.012 30.000 ;", "RECT  3.988 29.916 4.O12 30.000 ;", "cannot read a number"),
    ("RECT  3.988 29.916 4.012 30.000 ;", "RECT  3.988 29.916 4.012 30.000", "has no ';' before END"),
    ("RECT  3.988 29.916 4.012 30.000 ;", "VIA 4.0 29.9 M5_M4 ;", "cannot read 'VIA 4.0 29.9 M5_M4'"),
    ("  END n_edge_data[0]\n", "  END n_edge_data[1]\n", "should end PIN n_edge_data[0]"),
    ("  SIZE 40 BY 30 ;\n", "  SIZE 40 30 ;\n", "cannot read 'SIZE 40 30'"),
    ("  SIZE 40 BY 30 ;\n", "", "macro blk has no SIZE"),
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  OUTLINE 40 30 ;\n", "cannot read 'OUTLINE 40 30' in macro blk"),
    ("MACRO blk", "MACRO", "MACRO without a name"),
    ("MACRO blk\n", "SIZE 40 BY 30 ;\nMACRO blk\n", "line 4: cannot read 'SIZE 40 BY 30'"),
])
def test_unread_abstract_line_fails(tmp_path, old, new, message):
    text = abstract()
    assert old in text
    status, _, verdict = run(tmp_path, text.replace(old, new, 1))
    assert status == 1
    assert verdict.startswith("channel_tracks: FAIL cannot read ")
    assert message in verdict


def line_of(text):
    return TECH.splitlines().index(text) + 1


@pytest.mark.parametrize("old, new, message", [
    ("  PITCH 0.064 ;\n  WIDTH 0.032 ;\n  SPACING 0.032 ;\nEND M6",
     "  WIDTH 0.032 ;\n  SPACING 0.032 ;\nEND M6", f"LAYER M6 (line {line_of('LAYER M6')}) has no PITCH"),
    ("  SPACING 0.018 ;\n  SPACING 0.018 RANGE", "  SPACING 0.018 RANGE",
     f"LAYER M2 (line {line_of('LAYER M2')}) has no SPACING"),
    ("LAYER M7\n  TYPE ROUTING", "LAYER M7\n  TYPE MASTERSLICE", "no routing LAYER M7"),
    ("  DIRECTION HORIZONTAL ;\n  PITCH 0.064", "  DIRECTION DIAGONAL ;\n  PITCH 0.064", "DIRECTION DIAGONAL"),
    ('    PITCH 0.036 FIRSTLASTPITCH 0.045 ;\n  " ;', "    PITCH 0.036 FIRSTLASTPITCH 0.045 ;\n   ;",
     "quoted string is not closed"),
])
def test_unread_technology_fails(tmp_path, old, new, message):
    assert old in TECH
    status, _, verdict = run(tmp_path, tech_text=TECH.replace(old, new, 1))
    assert status == 1
    assert "tech.lef: " in verdict
    assert message in verdict


def test_missing_file_fails(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    result = subprocess.run([sys.executable, SCRIPT, "--lef", str(tmp_path / "none.lef"), "--tech-lef",
                             str(tmp_path / "tech.lef"), "--expect", EXPECT],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert f"channel_tracks: FAIL cannot read {tmp_path / 'none.lef'}: cannot open" in result.stdout


@pytest.mark.parametrize("expect, message", [
    ("north=75,south=112,west=83", "no count for east"),
    ("north=75,south=112,west=83,east=66,north=75", "cannot read 'north=75'"),
    ("north=75,south=112,west=83,top=66", "cannot read 'top=66'"),
    ("north=75,south=112,west=83,east=sixty", "cannot read 'east=sixty'"),
])
def test_unread_expectation_fails(tmp_path, expect, message):
    status, _, verdict = run(tmp_path, expect=expect)
    assert status == 1
    assert message in verdict


def test_missing_argument_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--lef", str(tmp_path / "blk.lef")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert result.stdout.startswith("channel_tracks: FAIL the following arguments are required")
