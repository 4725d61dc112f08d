import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_delay_sim.py"
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "reset_delay_gates.v"
SDF = CASES / "reset_delay_gates.sdf"


def edit(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def run(tmp_path, netlist=None, sdf=None, budgets=None, extra=()):
    cases = tmp_path / "cases"
    cases.mkdir(exist_ok=True)
    (cases / "bgu_slow.v").write_text(netlist if netlist is not None else NETLIST.read_text())
    (cases / "bgu_slow.sdf").write_text(sdf if sdf is not None else SDF.read_text())
    (cases / "bgu_slow.budgets").write_text(budgets if budgets is not None
                                            else SDF.with_suffix(".budgets").read_text())
    command = [sys.executable, str(SCRIPT), "--corner", "slow", "--netlist", str(cases / "bgu_slow.v"),
               "--sdf", str(cases / "bgu_slow.sdf"), "--offsets", "4", "--jobs", "4",
               "--build", str(tmp_path / "build"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_passes(tmp_path):
    result = run(tmp_path, extra=("--pulses", "0", "300"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "bgu_slow.sdf: 23 cells, 31 arcs (2 conditional arcs folded), 11 wires" in result.stdout
    assert "bgu_slow.v: 23 cells annotated, 8 wire delays at pins, 2 at output ports" in result.stdout

    # A fall at a clk edge counts that edge as the first: 1876 - 401.6 - 189 ps
    assert re.search(r"^ +0 +189\.0 +\+1285\.4 .* ok$", result.stdout, re.M)
    assert "FIGURE reset_delay_slow_entry_tready_margin_ps 1285.4" in result.stdout
    assert "FIGURE reset_delay_slow_pulse_300_bev_valid_margin_ps 1305.4" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("reset_delay_sim: PASS slow")


def test_delays_reach_the_netlist(tmp_path):
    result = run(tmp_path, extra=("--offsets", "1"))
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "build" / "bgu_slow_slow.v").read_text()

    # The clear arc keeps its largest conditional delay, and the wire to the port its own buf
    assert "#(.delay_negedge_RESETN_QN_fall(0.0819), .delay_negedge_RESETN_QN_rise(0.0819)," in text
    assert re.search(r"buf #\(0\.0009, 0\.0009\) \(bev_valid, reset_delay_port_\d\);", text)
    models = (tmp_path / "build" / "cells" / "asap7sc7p5t_SEQ_LVT.v").read_text()
    assert "(negedge RESETN => (QN+:1'b1)) = (delay_negedge_RESETN_QN_rise, delay_negedge_RESETN_QN_fall);" in models


def test_fails_when_bev_valid_falls_an_edge_late(tmp_path):
    netlist = edit(NETLIST.read_text(), "valid_gate  (.A(ready),", "valid_gate  (.A(stage_3),")
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "bev_valid not low by its deadline" in result.stdout
    assert "FAIL slow: 4 failures of the reset promise" in result.stdout


def test_fails_when_bev_valid_waits_for_a_clk_edge(tmp_path):
    netlist = edit(NETLIST.read_text(), "valid_gate  (.A(ready),\n    .B(stage_3),",
                   "valid_gate  (.A(stage_2),\n    .B(stage_2),")
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert re.search(r"^reset_delay_sim: bev_valid falls [\d.]+ to [\d.]+ ps after rst_n, so it waits for a clk edge$",
                     result.stdout, re.M)


def test_fails_when_a_port_rises_before_the_core_left_reset(tmp_path):
    netlist = edit(NETLIST.read_text(), "output2 (.A(ready),", "output2 (.A(core_run),")
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "mem_arvalid rose before the core left reset" in result.stdout


def test_fails_on_an_unknown_port(tmp_path):
    netlist = edit(NETLIST.read_text(), "output3 (.A(ready),", "output3 (.A(floating),")
    netlist = edit(netlist, " wire ready;\n", " wire ready;\n wire floating;\n")
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "unknown value on a handshake output" in result.stdout


def test_fails_on_unparsed_sdf_value(tmp_path):
    sdf = edit(SDF.read_text(), "(IOPATH A Y (24.1000::25.3000)", "(IOPATH A Y (24.1000:25.3000)")
    result = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "reset_delay_sim: FAIL unparsed SDF value (24.1000:25.3000) in BUFx4_ASAP7_75t_SL clkbuf_0_clk" \
        in result.stdout


def test_fails_on_unknown_sdf_entry(tmp_path):
    sdf = edit(SDF.read_text(), "(IOPATH A Y (24.1000::25.3000) (25.2000::26.0000))",
               "(IOPATH A Y (24.1000::25.3000) (25.2000::26.0000))\n    (PORT A (3.0::3.0))")
    result = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "unparsed PORT in BUFx4_ASAP7_75t_SL clkbuf_0_clk" in result.stdout


def test_fails_when_the_sdf_leaves_a_cell_out(tmp_path):
    sdf = SDF.read_text()
    start = sdf.index(' (CELL\n  (CELLTYPE "INVx1_ASAP7_75t_L")\n  (INSTANCE u_regs\\/running_out)')
    sdf = sdf[:start] + sdf[sdf.index(" (CELL\n", start + 1):]
    result = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "the SDF gives no delay for 1 instances, e.g. u_regs/running_out" in result.stdout


def test_fails_when_the_sdf_names_another_netlist(tmp_path):
    sdf = edit(SDF.read_text(), "(INSTANCE u_regs\\/ack_out)", "(INSTANCE u_regs\\/ack_buffer)")
    result = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "the SDF names u_regs/ack_buffer, which is not in bgu_slow.v" in result.stdout


def test_fails_on_unparsed_budget(tmp_path):
    budgets = edit(SDF.with_suffix(".budgets").read_text(), "bev_valid -356.60", "bev_valid n/a")
    result = run(tmp_path, budgets=budgets)
    assert result.returncode == 1
    assert "unparsed line in bgu_slow.budgets: bev_valid n/a" in result.stdout


def test_fails_without_the_clk_latency(tmp_path):
    budgets = edit(SDF.with_suffix(".budgets").read_text(), "latency 46.40\n", "")
    result = run(tmp_path, budgets=budgets)
    assert result.returncode == 1
    assert "bgu_slow.budgets gives no latency" in result.stdout


def test_fails_on_a_time_out(tmp_path):
    result = run(tmp_path, extra=("--run-limit", "0.001"))
    assert result.returncode == 1
    assert "vvp ran past 0.001 s" in result.stdout
    assert "FAIL slow: 4 failures of the reset promise" in result.stdout


def test_fails_without_the_netlist(tmp_path):
    command = [sys.executable, str(SCRIPT), "--corner", "slow", "--netlist", str(tmp_path / "missing.v"),
               "--sdf", str(SDF), "--build", str(tmp_path / "build")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "reset_delay_sim: FAIL missing file" in result.stdout


def test_fails_on_a_wire_into_a_bus_connected_as_a_whole(tmp_path):
    sdf = edit(SDF.read_text(), "    (INTERCONNECT output1/Y entry_tready",
               "    (INTERCONNECT tie_zero/L u_sorter\\/u_sram\\/u_macro/wd_in[3] (0.9000::0.9000))\n"
               "    (INTERCONNECT output1/Y entry_tready")
    result = run(tmp_path, sdf=sdf)
    assert result.returncode == 1
    assert "unparsed bus connection at u_sorter/u_sram/u_macro/wd_in[3]" in result.stdout
