import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_wiring.py"

BEFORE = """VERSION 5.8 ;
NETS 3 ;
- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 300 * ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M3 ( 100 400 ) ( * 900 ) ;
- c ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M2 ( 500 200 ) ( 700 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, after, planned="b\n"):
    (tmp_path / "eco_before.def").write_text(BEFORE)
    (tmp_path / "eco_after.def").write_text(after)
    (tmp_path / "eco_nets.txt").write_text(planned)
    return subprocess.run([sys.executable, str(SCRIPT), "compare", str(tmp_path)], capture_output=True, text=True, timeout=60)


def test_only_planned_nets_change(tmp_path):
    after = BEFORE.replace("( * 900 )", "( * 1000 )")
    result = run(tmp_path, after)
    assert result.returncode == 0, result.stdout
    assert "2 of 2 other nets keep their wiring, 0 were changed" in result.stdout
    assert "FIGURE eco_other_nets_changed 0" in result.stdout


def test_unplanned_change_is_listed(tmp_path):
    after = BEFORE.replace("( 700 * )", "( 800 * )")
    result = run(tmp_path, after)
    assert "1 of 2 other nets keep their wiring, 1 were changed" in result.stdout
    assert "changed: c" in result.stdout
    assert "FIGURE eco_other_nets_changed 1" in result.stdout


def test_unparsed_def_fails(tmp_path):
    result = run(tmp_path, BEFORE.replace("- c (", "c ("))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "unparsed" in result.stdout


def test_missing_after_with_changed_database_fails(tmp_path):
    (tmp_path / "5_route_drt.odb").write_bytes(b"routed")
    (tmp_path / "5_route.odb").write_bytes(b"edited")
    result = subprocess.run([sys.executable, str(SCRIPT), "compare", str(tmp_path)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
