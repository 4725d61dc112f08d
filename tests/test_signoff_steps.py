import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "signoff_steps.py"


def run(tmp_path, *steps, pending=""):
    (tmp_path / "pending").write_text(pending)
    command = [sys.executable, str(SCRIPT), "--logs", str(tmp_path / "logs"),
               "--pending", str(tmp_path / "pending"), *steps]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_all_steps_pass(tmp_path):
    result = run(tmp_path, "first=true", "signoff=echo SIGNOFF PASS")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "signoff_steps: PASS every step"


def test_failure_does_not_stop_later_steps(tmp_path):
    result = run(tmp_path, "first=exit 3", "second=echo reached")
    assert result.returncode == 1
    assert "reached" in (tmp_path / "logs" / "second.log").read_text()
    assert re.search(r"^first +[\d.]+  FAIL \(exit 3\)$", result.stdout, re.M)
    assert result.stdout.splitlines()[-1].startswith("signoff_steps: FAIL first")


def test_signoff_open_is_not_a_failure(tmp_path):
    result = run(tmp_path, "signoff=echo SIGNOFF OPEN")
    assert result.returncode == 0
    assert "OPEN (SIGNOFF OPEN)" in result.stdout


def test_signoff_fail_and_missing_verdict_fail(tmp_path):
    assert run(tmp_path, "signoff=echo SIGNOFF FAIL; exit 1").returncode == 1
    result = run(tmp_path, "signoff=echo crashed")
    assert result.returncode == 1
    assert "FAIL (no verdict line)" in result.stdout


def test_pending_row_keeps_own_script_open(tmp_path):
    result = run(tmp_path, "utilization=exit 1", pending="utilization  72% in the ROB channel\n")
    assert result.returncode == 0
    assert "OPEN (exit 1, listed in" in result.stdout
    result = run(tmp_path, "utilization=exit 1", pending="bgu:utilization  a sign-off item\n")
    assert result.returncode == 1


def test_unparsed_step_fails(tmp_path):
    assert run(tmp_path, "no command").returncode == 2
