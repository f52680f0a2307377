# Clock-gate duty comparison on counts and netlists that the test writes

import importlib.util
import os

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gate_duty.py")
spec = importlib.util.spec_from_file_location("gate_duty", SCRIPT)
gate_duty = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gate_duty)

TABLE = """Gate,Clocks,Flip-flops,Reference enable,Expected duty (%)
u_cand_ram0.u_clock_gate,u_cand_ram0.u_macro.clk,0,u_cand_ram0.u_macro.ce_in,3.2
u_compactor.g_queue[0..1].u_clock_gate,queue_q[i],2,u_compactor.op_mask_q[i],0.5
u_regs.u_clock_gate,configuration,3,u_regs.rst || u_regs.perform,10
"""

NETLIST = """module aln(core_clk, scan_en);
  input core_clk;
  input scan_en;
  wire _001_;
  ICGx1_ASAP7_75t_L \\u_cand_ram0.u_clock_gate.u_icg  (
    .GCLK(\\u_cand_ram0._001_ ),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
  fakeram_256x64 \\u_cand_ram0.u_macro  (
    .clk(\\u_cand_ram0._001_ ),
    .ce_in(_001_)
  );
  ICGx1_ASAP7_75t_L \\u_compactor.g_queue[0].u_clock_gate.u_icg  (
    .GCLK(\\u_compactor._010_ ),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \\u_compactor.queue_q[0][0]$_DFF_P_  (
    .CLK(\\u_compactor._010_ ),
    .D(_001_),
    .QN(_002_)
  );
  DFFHQNx1_ASAP7_75t_L \\u_compactor.queue_q[0][1]$_DFF_P_  (
    .CLK(\\u_compactor._010_ ),
    .D(_001_),
    .QN(_003_)
  );
  ICGx1_ASAP7_75t_L \\u_compactor.g_queue[1].u_clock_gate.u_icg  (
    .GCLK(\\u_compactor._011_ ),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
  BUFx2_ASAP7_75t_R \\u_compactor._020_  (
    .A(\\u_compactor._011_ ),
    .Y(\\u_compactor._021_ )
  );
  DFFHQNx1_ASAP7_75t_L \\u_compactor.queue_q[1][0]$_DFF_P_  (
    .CLK(\\u_compactor._021_ ),
    .D(_001_),
    .QN(_004_)
  );
  DFFHQNx1_ASAP7_75t_L \\u_compactor.queue_q[1][1]$_DFF_P_  (
    .CLK(\\u_compactor._021_ ),
    .D(_001_),
    .QN(_005_)
  );
  ICGx1_ASAP7_75t_L \\u_regs.u_clock_gate.u_icg  (
    .GCLK(_030_),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \\u_regs.k_q[0]$_DFF_P_  (.CLK(_030_), .D(_001_), .QN(_031_));
  DFFHQNx1_ASAP7_75t_L \\u_regs.k_q[1]$_DFF_P_  (.CLK(_030_), .D(_001_), .QN(_032_));
  DFFHQNx1_ASAP7_75t_L \\u_regs.k_q[2]$_DFF_P_  (.CLK(_030_), .D(_001_), .QN(_033_));
endmodule
"""

UNLISTED = """  ICGx1_ASAP7_75t_L \\u_extractor.clock_gate_0  (
    .GCLK(_040_),
    .CLK(core_clk),
    .ENA(_001_),
    .SE(scan_en)
  );
endmodule
"""

CYCLES = 10000


def write_table(tmp_path, text=TABLE):
    path = tmp_path / "clock_gates.csv"
    path.write_text(text)
    return str(path)


def good_counts():
    edges = {
        "u_cand_ram0.u_clock_gate": (320, 0, True),
        "u_compactor.g_queue[0].u_clock_gate": (40, 0, True),
        "u_compactor.g_queue[1].u_clock_gate": (40, 0, True),
        "u_regs.u_clock_gate": (1000, 0, True),
    }
    enables = {name: (count, 0) for name, (count, _, _) in edges.items()}
    return CYCLES, edges, enables


def run_compare(tmp_path, cycles, edges, enables):
    gates, errors = gate_duty.read_gates(write_table(tmp_path))
    assert not errors
    failures = gate_duty.Failures()
    gate_duty.compare(gates, cycles, edges, enables, failures)
    return failures.lines


def kinds(lines):
    return [line.split()[2].rstrip(":") for line in lines]


def test_table_expands_ranges(tmp_path):
    gates, errors = gate_duty.read_gates(write_table(tmp_path))
    assert not errors
    names = [gate.name for gate in gates]
    assert names == ["u_cand_ram0.u_clock_gate", "u_compactor.g_queue[0].u_clock_gate",
                     "u_compactor.g_queue[1].u_clock_gate", "u_regs.u_clock_gate"]
    assert gates[2].enable == "u_compactor.op_mask_q[1]"
    assert gates[2].clocks == "queue_q[1]"
    assert gate_duty.hierarchical(gates[3].enable, "aln_tb.dut") == \
        "aln_tb.dut.u_regs.rst || aln_tb.dut.u_regs.perform"


def test_monitor_names_every_gate(tmp_path):
    gates, _ = gate_duty.read_gates(write_table(tmp_path))
    text = gate_duty.monitor_text(gates)
    assert "bind aln_clock_gate gate_duty_probe" in text
    assert "sample[1] = (aln_tb.dut.u_compactor.op_mask_q[0]) ? 1'b1 : 1'b0;" in text
    assert '"aln_tb.dut.u_regs.u_clock_gate.u_duty_probe": return 3;' in text


def test_good_run_passes(tmp_path):
    assert run_compare(tmp_path, *good_counts()) == []


def test_duty_within_tolerance_passes(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_cand_ram0.u_clock_gate"] = (365, 0, True)
    enables["u_cand_ram0.u_clock_gate"] = (365, 0)
    assert run_compare(tmp_path, cycles, edges, enables) == []


def test_excess_fails(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_cand_ram0.u_clock_gate"] = (321, 1, True)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["excess", "stray"]


def test_stray_edges_fail_at_equal_totals(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_regs.u_clock_gate"] = (1000, 5, True)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["stray"]


def test_duty_above_expected_fails(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_cand_ram0.u_clock_gate"] = (400, 0, True)
    enables["u_cand_ram0.u_clock_gate"] = (400, 0)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["duty"]


def test_relative_tolerance_on_a_large_duty(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_regs.u_clock_gate"] = (1099, 0, True)
    enables["u_regs.u_clock_gate"] = (1099, 0)
    assert run_compare(tmp_path, cycles, edges, enables) == []
    edges["u_regs.u_clock_gate"] = (1101, 0, True)
    enables["u_regs.u_clock_gate"] = (1101, 0)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["duty"]


def test_missing_gate_fails(tmp_path):
    cycles, edges, enables = good_counts()
    del edges["u_compactor.g_queue[1].u_clock_gate"]
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["missing"]


def test_gate_unlisted_in_simulation_fails(tmp_path):
    cycles, edges, enables = good_counts()
    edges["u_extractor.u_clock_gate"] = (5, 0, False)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["unlisted"]


def test_missing_enable_count_fails(tmp_path):
    cycles, edges, enables = good_counts()
    del enables["u_regs.u_clock_gate"]
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["count"]


def test_unknown_enable_fails(tmp_path):
    cycles, edges, enables = good_counts()
    enables["u_regs.u_clock_gate"] = (1000, 2)
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["unknown"]


@pytest.mark.parametrize("cycles", [0, None])
def test_run_without_cycles_fails(tmp_path, cycles):
    _, edges, enables = good_counts()
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["count"]


def test_counts_read_from_the_log():
    log = "\n".join([
        "BENCH PASS",
        "DUTY_EDGES aln_tb.dut.u_regs.u_clock_gate.u_duty_probe 3 1000 0",
        "DUTY_EDGES aln_cand_ram.u_clock_gate.u_duty_probe -1 7 7",
        "DUTY_CYCLES 10000",
        "DUTY_ENABLE u_regs.u_clock_gate 1000 0",
    ])
    cycles, edges, enables = gate_duty.read_counts(log)
    assert cycles == 10000
    assert edges == {"u_regs.u_clock_gate": (1000, 0, True)}
    assert enables == {"u_regs.u_clock_gate": (1000, 0)}


def test_log_without_counts_fails(tmp_path):
    cycles, edges, enables = gate_duty.read_counts("BENCH PASS\n")
    assert kinds(run_compare(tmp_path, cycles, edges, enables)) == ["count"]


@pytest.mark.parametrize("row, message", [
    ("u_regs.u_other_gate,x,3,u_regs.perform", "fields"),
    ("u_regs.u_other_gate,x,3,u_regs.perform &&,1", "signal is expected"),
    ("u_regs.u_other_gate,x,3,(u_regs.perform,1", "parentheses"),
    ("u_regs.u_other_gate,x,3,perform,1", "cannot read"),
    ("u_regs.u_other_gate,x,three,u_regs.perform,1", "whole number"),
    ("u_regs.u_other_gate,x,3,u_regs.perform,about 1", "not a number"),
    ("u_regs.u_other_gate,x,3,u_regs.perform,140", "outside"),
    ("u_regs.g_bank[3..1].u_clock_gate,x,3,u_regs.load[i],1", "backwards"),
    ("u_regs.u_other_gate,x,3,u_regs.load[i],1", "single gate"),
    ("u_regs.u_clock_gate,x,3,u_regs.perform,1", "listed twice"),
])
def test_unparsed_row_fails(tmp_path, row, message):
    _, errors = gate_duty.read_gates(write_table(tmp_path, TABLE + row + "\n"))
    assert len(errors) == 1
    assert message in errors[0]


def test_wrong_header_fails(tmp_path):
    _, errors = gate_duty.read_gates(write_table(tmp_path, TABLE.replace("Reference enable", "Enable")))
    assert errors and "header" in errors[0]


def test_netlist_matches_table(tmp_path):
    gates, _ = gate_duty.read_gates(write_table(tmp_path))
    netlist_gates = gate_duty.read_netlist(NETLIST)
    assert netlist_gates["u_compactor.g_queue[1].u_clock_gate"][0] == 2
    assert netlist_gates["u_cand_ram0.u_clock_gate"] == (0, ["u_cand_ram0.u_macro/clk"])
    failures = gate_duty.Failures()
    gate_duty.compare_netlist(gates, netlist_gates, failures)
    assert failures.lines == []


def test_unlisted_netlist_gate_fails(tmp_path):
    gates, _ = gate_duty.read_gates(write_table(tmp_path))
    netlist_gates = gate_duty.read_netlist(NETLIST.replace("endmodule\n", UNLISTED))
    failures = gate_duty.Failures()
    gate_duty.compare_netlist(gates, netlist_gates, failures)
    assert kinds(failures.lines) == ["unlisted"]
    assert "u_extractor.clock_gate_0" in failures.lines[0]


def test_listed_gate_missing_from_netlist_fails(tmp_path):
    gates, _ = gate_duty.read_gates(write_table(tmp_path))
    netlist_gates = gate_duty.read_netlist(NETLIST)
    del netlist_gates["u_regs.u_clock_gate"]
    failures = gate_duty.Failures()
    gate_duty.compare_netlist(gates, netlist_gates, failures)
    assert kinds(failures.lines) == ["netlist"]


def test_width_differing_from_netlist_fails(tmp_path):
    gates, _ = gate_duty.read_gates(write_table(tmp_path, TABLE.replace("configuration,3", "configuration,4")))
    failures = gate_duty.Failures()
    gate_duty.compare_netlist(gates, gate_duty.read_netlist(NETLIST), failures)
    assert kinds(failures.lines) == ["width"]



def test_flip_flop_counts_by_level(tmp_path):
    table = TABLE.replace("queue_q[i],2,", "queue_q[i],aln:2 aln_1g2:4,")
    assert table != TABLE
    gates, errors = gate_duty.read_gates(write_table(tmp_path, table), "aln_1g2")
    assert errors == []
    assert [gate.width for gate in gates if "g_queue" in gate.name] == [4, 4]
    gates, errors = gate_duty.read_gates(write_table(tmp_path, table), "aln")
    assert [gate.width for gate in gates if "g_queue" in gate.name] == [2, 2]


def test_flip_flop_count_without_the_level_fails(tmp_path):
    table = TABLE.replace("queue_q[i],2,", "queue_q[i],aln:2,")
    _, errors = gate_duty.read_gates(write_table(tmp_path, table), "aln_1g2")
    assert len(errors) == 1 and "names no count for level aln_1g2" in errors[0]
