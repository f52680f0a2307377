# Verdicts of the period runner on run outputs that the test writes

import importlib.util
import os

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "bench_periods.py")
spec = importlib.util.spec_from_file_location("bench_periods", SCRIPT)
bench_periods = importlib.util.module_from_spec(spec)
spec.loader.exec_module(bench_periods)

REPORT = "- S i m u l a t i o n   R e p o r t\n- $finish at 1000\n"


def test_pass_with_report_after():
    text = "aln_tb: case 'r1'\n[100] 0 errors, 0 result mismatches\nBENCH PASS\n" + REPORT
    assert bench_periods.judge(text, 0) == ("pass", "")


def test_error_line_fails():
    text = "[5] ERROR no s_cfg_ack for the access to 0x01\nBENCH FAIL\n" + REPORT
    assert bench_periods.judge(text, 0) == ("fail", "[5] ERROR no s_cfg_ack for the access to 0x01")


def test_error_before_a_pass_line_fails():
    text = "[5] ERROR something\nBENCH PASS\n"
    assert bench_periods.judge(text, 0)[0] == "fail"


def test_no_verdict_fails():
    assert bench_periods.judge("aln_tb: case 'r1'\n" + REPORT, 0) == ("fail", "no BENCH PASS line")


def test_empty_output_fails():
    assert bench_periods.judge("", 0) == ("fail", "no output")


def test_crash_fails():
    assert bench_periods.judge("BENCH PASS\n", 134) == ("fail", "exit 134")


def test_simulator_error_fails():
    text = "%Error: tb/aln_tb.sv:10: Assertion failed\nBENCH PASS\n"
    assert bench_periods.judge(text, 0)[0] == "fail"


def test_two_verdicts_fail():
    text = "BENCH PASS\nBENCH PASS\n" + REPORT
    assert bench_periods.judge(text, 0) == ("fail", "no BENCH PASS line")


def test_run_name_follows_the_plusargs():
    assert bench_periods.run_name("+test=port_reset +events +cfg_ppm=280") == "test=port_reset,events,cfg_ppm=280"
