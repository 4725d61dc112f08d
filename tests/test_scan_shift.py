import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def shift(netlist, build):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
               "--netlist", str(netlist), "--build", str(build)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_scan_shift_passes_good_chains(tmp_path):
    result = shift(CASES / "scan_chain_good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift: PASS 4 chains, 9 flops" in result.stdout
    assert "    2  clk             1      1  true       PASS" in result.stdout
    assert "    3  reg_clk         3      3  inverted   PASS" in result.stdout


def test_scan_shift_fails_when_clock_gate_ignores_scan_enable(tmp_path):
    result = shift(CASES / "scan_chain_broken.v", tmp_path)
    assert result.returncode == 1
    assert "    0  clk             3   none  inverted   FAIL" in result.stdout
    assert "unknown bits out" in result.stdout
    assert "scan_shift: FAIL" in result.stdout


def test_scan_shift_fails_without_netlist(tmp_path):
    result = shift(CASES / "missing.v", tmp_path)
    assert result.returncode == 1
    assert "scan_shift: FAIL no netlist" in result.stdout


def test_scan_shift_fails_on_forked_chain(tmp_path):
    netlist = (CASES / "scan_chain_good.v").read_text()
    forked = netlist.replace("    .SI(_05_));", "    .SI(scan_in[1]));")
    assert forked != netlist
    (tmp_path / "forked.v").write_text(forked)
    result = shift(tmp_path / "forked.v", tmp_path)
    assert result.returncode == 1
    assert "scan_shift: FAIL chain 1 after 0 flops reaches" in result.stdout
