import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_function_design_is_the_design_without_the_rate_misses():
    design = json.loads((ROOT / "design.json").read_text())
    function = json.loads((ROOT / "signoff" / "design_function.json").read_text())
    for run in ("+test=alternating", "+test=short_tiles"):
        assert run in design["bench"]["plusargs"]
        design["bench"]["plusargs"].remove(run)
    assert function == design
