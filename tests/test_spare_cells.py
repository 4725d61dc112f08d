import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
UNITS = 1000
CLUSTER = [("reg_0", "SDFHx1"), ("icg", "ICGx1"), ("tie", "TIELOx1"), ("inv_0", "INVx1"), ("nand2_0", "NAND2x1"),
           ("ao22", "AO22x1")]
INPUTS = {"ICGx1": ["CLK", "ENA", "SE"], "INVx1": ["A"], "NAND2x1": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"]}


def layout(drop=None, used=None, moved=None, version_master="TIEHIx1", opposite_x=1.162, enable_driver=None, gated=False, register_load=None):
    """A small DEF with one spare cluster, one logic cell and the eight version tie cells."""
    prefix = "spare_sorter_0"
    components = []
    listing = []
    x = 1.0
    for role, master in CLUSTER:
        name = f"{prefix}_{role}"
        listing.append(f"{name} {master}_ASAP7_75t_L {round(x * UNITS)} 1000 {prefix}")
        if name != drop:
            place_x = x + 0.054 if name == moved else x
            components.append((name, f"{master}_ASAP7_75t_L", place_x, 1.0, "FIRM"))
        x += 1.4
    components.append(("u_logic", "NAND2x1_ASAP7_75t_L", 20.0, 1.0, "PLACED"))
    components.append(("scan_out_buffer_0", "BUFx2_ASAP7_75t_L", 21.0, 1.0, "PLACED"))
    nets = {f"{prefix}_tie_net": [(f"{prefix}_tie", "L")], "clk": [("PIN", "clk"), (f"{prefix}_reg_0", "CLK")],
            "scan_enable": [("PIN", "scan_enable"), (f"{prefix}_reg_0", "SE")],
            "chain_in": [("u_logic", "Y"), (f"{prefix}_reg_0", "SI")],
            "chain_out": [(f"{prefix}_reg_0", "QN"), ("scan_out_buffer_0", "A")]}
    nets[f"{prefix}_tie_net"].append((f"{prefix}_reg_0", "D"))
    for role, master in CLUSTER:
        for pin in INPUTS.get(master, []):
            nets[f"{prefix}_tie_net"].append((f"{prefix}_{role}", pin))
    if used:
        nets["used"] = [(used, "Y"), ("u_logic", "A")]
    if register_load:
        # The spare register's scan output goes through a hold buffer, and maybe on into logic
        components.append(("hold_0", "HB1xp67_ASAP7_75t_L", 23.0, 1.0, "PLACED"))
        nets["chain_out"] = [(f"{prefix}_reg_0", "QN"), ("hold_0", "A")]
        nets["chain_held"] = [("hold_0", "Y"), ("scan_out_buffer_0", "A")]
        if register_load == "logic":
            nets["chain_held"].append(("u_logic", "B"))
    if gated:
        # The register's clock comes from a unit's clock gate
        components.append(("u_gate", "ICGx1_ASAP7_75t_L", 24.0, 1.0, "PLACED"))
        nets["clk"] = [("PIN", "clk"), ("u_gate", "CLK")]
        nets["gated_clk"] = [("u_gate", "GCLK"), (f"{prefix}_reg_0", "CLK")]
    if enable_driver:
        # The register's enable comes from a repair buffer or a gate instead of the port
        components.append(("enable_driver", f"{enable_driver}_ASAP7_75t_L", 22.0, 1.0, "PLACED"))
        nets["scan_enable"] = [("PIN", "scan_enable"), ("enable_driver", "A")]
        nets["enable_buffered"] = [("enable_driver", "Y"), (f"{prefix}_reg_0", "SE")]

    # Version 0x01: bit 0 high, the rest low
    for bit in range(8):
        level = "high" if bit == 0 else "low"
        master = version_master if bit == 0 else "TIELOx1"
        pin = "H" if master == "TIEHIx1" else "L"
        opposite = "TIELOx1" if bit == 0 else "TIEHIx1"
        y = 3.0 + 0.27 * 2 * bit
        name = f"u_regs/u_revision/gen_bit\\[{bit}\\].gen_{level}.u_tie"
        components.append((name, f"{master}_ASAP7_75t_L", 1.0, y, "FIRM"))
        components.append((f"spare_revision_{bit}", f"{opposite}_ASAP7_75t_L",
                           opposite_x if bit == 0 else 1.162, y, "FIRM"))
        nets[f"u_regs/version\\[{bit}\\]"] = [(name, pin), ("u_logic", "B")]

    lines = ["VERSION 5.8 ;", "DESIGN bgu ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {40 * UNITS} {10 * UNITS} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, status in components:
        lines.append(f"- {name} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n", "\n".join(listing) + "\n"


def check(tmp_path, script, **damage):
    text, listing = layout(**damage)
    (tmp_path / "case.def").write_text(text)
    (tmp_path / "spare_cells.txt").write_text(listing)
    command = [sys.executable, str(ROOT / "scripts" / script), str(tmp_path / "case.def")]
    if script == "spare_cells.py":
        command.append(str(tmp_path / "spare_cells.txt"))
    return subprocess.run(command, capture_output=True, text=True)


def test_spare_cells_pass(tmp_path):
    result = check(tmp_path, "spare_cells.py")
    assert result.returncode == 0, result.stdout
    assert "6 spare cells in 1 clusters" in result.stdout


def test_spare_cells_fail_on_removed_spare(tmp_path):
    result = check(tmp_path, "spare_cells.py", drop="spare_sorter_0_nand2_0")
    assert result.returncode == 1
    assert "spare_sorter_0_nand2_0: missing" in result.stdout


def test_spare_cells_fail_on_used_spare(tmp_path):
    result = check(tmp_path, "spare_cells.py", used="spare_sorter_0_inv_0")
    assert result.returncode == 1
    assert "spare_sorter_0_inv_0: output Y drives u_logic/A" in result.stdout


def test_spare_cells_fail_on_moved_spare(tmp_path):
    result = check(tmp_path, "spare_cells.py", moved="spare_sorter_0_icg")
    assert result.returncode == 1
    assert "spare_sorter_0_icg: moved" in result.stdout


def test_spare_cells_fail_without_listing(tmp_path):
    text, _ = layout()
    (tmp_path / "case.def").write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "spare_cells.py"), str(tmp_path / "case.def"),
               str(tmp_path / "missing.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_revision_field_pass(tmp_path):
    result = check(tmp_path, "revision_field.py")
    assert result.returncode == 0, result.stdout


def test_revision_field_fail_on_wrong_tie(tmp_path):
    result = check(tmp_path, "revision_field.py", version_master="TIELOx1")
    assert result.returncode == 1
    assert "bit 0:" in result.stdout


def test_revision_field_fail_on_distant_opposite(tmp_path):
    result = check(tmp_path, "revision_field.py", opposite_x=5.0)
    assert result.returncode == 1
    assert "spare_revision_0" in result.stdout and "is not beside" in result.stdout


def test_spare_cells_pass_with_buffered_scan_enable(tmp_path):
    result = check(tmp_path, "spare_cells.py", enable_driver="BUFx4")
    assert result.returncode == 0, result.stdout


def test_spare_cells_fail_on_enable_through_logic(tmp_path):
    result = check(tmp_path, "spare_cells.py", enable_driver="NAND2x1")
    assert result.returncode == 1
    assert "spare_sorter_0_reg_0: SE on enable_buffered, driven by enable_driver" in result.stdout


def test_spare_cells_fail_on_gated_register_clock(tmp_path):
    result = check(tmp_path, "spare_cells.py", gated=True)
    assert result.returncode == 1
    assert "spare_sorter_0_reg_0: CLK on gated_clk, driven by u_gate" in result.stdout


def test_spare_cells_pass_with_hold_buffer_on_chain(tmp_path):
    result = check(tmp_path, "spare_cells.py", register_load="hold")
    assert result.returncode == 0, result.stdout


def test_spare_cells_fail_on_used_register(tmp_path):
    result = check(tmp_path, "spare_cells.py", register_load="logic")
    assert result.returncode == 1
    assert "spare_sorter_0_reg_0: QN on chain_out drives" in result.stdout
