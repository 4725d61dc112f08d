import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_xcheck.py"


def run(*extra):
    command = [sys.executable, str(SCRIPT), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


@pytest.fixture(scope="module")
def rtl_run(tmp_path_factory):
    build = tmp_path_factory.mktemp("xcheck")
    return build, run("--build", str(build))


def test_rtl_passes(rtl_run):
    _, result = rtl_run
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1].startswith("reset_xcheck: PASS")


def test_fails_when_bev_valid_loses_its_reset(rtl_run, tmp_path):
    build, _ = rtl_run
    text = (build / "bgu_elab.v").read_text()

    # Bypass the core reset mux in front of the bev_valid register
    next_state = re.search(r"\\u_writeback\.bev_valid\s+<= (_\d+_);", text).group(1)
    reset_mux = re.compile(rf"assign {next_state} = core_rst_n \? (\S+) : 1'h0;")
    assert reset_mux.search(text), "reset mux of bev_valid not found"
    broken = tmp_path / "bgu_no_bev_valid_reset.v"
    broken.write_text(reset_mux.sub(rf"assign {next_state} = \1;", text))

    result = run("--netlist", str(broken), "--build", str(tmp_path / "build"))
    assert result.returncode == 1
    assert "reset_xcheck: FAIL the bench found" in result.stdout
    assert re.search(r"^bev_valid = x at [\d.]+ ns$", result.stdout, re.M)


def test_fails_on_initialised_register(rtl_run, tmp_path):
    build, _ = rtl_run
    text = (build / "bgu_elab.v").read_text()
    broken = tmp_path / "bgu_initialised.v"
    broken.write_text(re.sub(r"^(\s*reg \\u_writeback\.bev_valid) ;", r"\1 = 1'h0;", text, count=1, flags=re.M))

    result = run("--netlist", str(broken), "--build", str(tmp_path / "build"))
    assert result.returncode == 1
    assert "gives a register an initial value" in result.stdout


def test_fails_on_netlist_that_does_not_compile(rtl_run, tmp_path):
    build, _ = rtl_run
    broken = tmp_path / "bgu_unterminated.v"
    broken.write_text((build / "bgu_elab.v").read_text().replace("endmodule", ""))

    result = run("--netlist", str(broken), "--build", str(tmp_path / "build"))
    assert result.returncode == 1
    assert "reset_xcheck: FAIL iverilog failed" in result.stdout


def test_fails_without_netlist(tmp_path):
    result = run("--netlist", str(tmp_path / "missing.v"), "--build", str(tmp_path / "build"))
    assert result.returncode == 1
    assert "missing file" in result.stdout
