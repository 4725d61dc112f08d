import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_wiring.py"
LEF = ROOT / "tests" / "cases" / "eco_tech.lef"

BEFORE = """VERSION 5.8 ;
NETS 3 ;
- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 300 * )
  NEW M1 ( 100 200 ) VIA12
  NEW M2 ( 300 200 ) RECT ( -23 -9 0 9 ) ;
- b ( u2 Y ) ( u3 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
  + ROUTED M3 TAPER ( 100 400 ) ( * 900 )
  NEW M2 ( 100 400 ) VIA23 ;
- c ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M2 ( 500 200 ) ( 700 * ) ( * 260 )
  NEW M1 ( 500 200 ) VIA12 ;
END NETS
END DESIGN
"""


def run(tmp_path, after, planned=""):
    (tmp_path / "eco_before.def").write_text(BEFORE)
    (tmp_path / "eco_after.def").write_text(after)
    (tmp_path / "eco_nets.txt").write_text(planned)
    return subprocess.run([sys.executable, str(SCRIPT), "compare", str(tmp_path), "--lef", str(LEF)], capture_output=True, text=True, timeout=60)


def test_reordered_paths_keep_their_wiring(tmp_path):
    after = BEFORE.replace(
        "+ ROUTED M2 ( 100 200 ) ( 300 * )\n  NEW M1 ( 100 200 ) VIA12",
        "+ ROUTED M1 ( 100 200 ) VIA12\n  NEW M2 ( 300 200 ) ( 100 * )")
    result = run(tmp_path, after)
    assert result.returncode == 0, result.stdout
    assert "3 of 3 other nets keep their wiring, 0 were changed" in result.stdout


def test_moved_via_is_a_change(tmp_path):
    result = run(tmp_path, BEFORE.replace("( 100 400 ) VIA23", "( 100 480 ) VIA23"))
    assert "changed: b" in result.stdout
    assert "FIGURE eco_other_nets_changed 1" in result.stdout


def test_moved_patch_is_a_change(tmp_path):
    result = run(tmp_path, BEFORE.replace("RECT ( -23 -9 0 9 )", "RECT ( -23 -9 4 9 )"))
    assert "changed: a" in result.stdout


def test_lost_wiring_is_listed(tmp_path):
    after = BEFORE.replace("""  + ROUTED M2 ( 500 200 ) ( 700 * ) ( * 260 )
  NEW M1 ( 500 200 ) VIA12 ;""", ";")
    result = run(tmp_path, after)
    assert "routed before, no wiring after: c" in result.stdout
    assert "FIGURE eco_nets_unrouted 1" in result.stdout


def test_planned_nets_are_not_counted(tmp_path):
    result = run(tmp_path, BEFORE.replace("( 700 * ) ( * 260 )", "( 760 * ) ( * 260 )"), planned="c\n")
    assert "2 of 2 other nets keep their wiring, 0 were changed" in result.stdout


def test_unparsed_routing_fails(tmp_path):
    result = run(tmp_path, BEFORE.replace("( 100 400 ) VIA23", "( 100 400 ) 77"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "unparsed routing token" in result.stdout


HELD = BEFORE.replace("NEW M2 ( 100 400 ) VIA23 ;", "NEW M2 ( 100 400 0 ) ( 160 * 0 ) VIA23 ;")


def held(tmp_path, text, planned="c\n"):
    (tmp_path / "edited.def").write_text(text)
    (tmp_path / "eco_nets.txt").write_text(planned)
    out = tmp_path / "held.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "held", str(tmp_path / "edited.def"),
                             str(tmp_path / "eco_nets.txt"), str(out), "--lef", str(LEF)],
                            capture_output=True, text=True, timeout=60)
    return result, out.read_text().splitlines() if out.is_file() else []


def test_held_shapes_of_kept_nets(tmp_path):
    result, lines = held(tmp_path, HELD)
    assert result.returncode == 0, result.stdout
    assert "2 routed nets held" in result.stdout
    assert "net c" not in lines
    net_a = lines[lines.index("net a") + 1:lines.index("net b")]
    assert sorted(net_a) == sorted(["wire M2 - 100 200 - 300 200 -", "via VIA12 100 200", "rect M2 277 191 300 209"])
    net_b = lines[lines.index("net b") + 1:]
    assert "wire M3 - 100 400 - 100 900 -" in net_b
    assert "wire M2 CTS_NDR_0 100 400 0 160 400 0" in net_b
    assert "via VIA23 160 400" in net_b


def test_held_fails_on_unknown_via(tmp_path):
    result, lines = held(tmp_path, HELD.replace("VIA23", "VIA99"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "VIA99" in result.stdout
    assert lines == []
