import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "views"
SDC_CASE = ROOT / "tests" / "cases" / "views_sdc"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = " ".join(str(PLATFORM / "lib" / "NLDM" / name) for name in (
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"))
MODES = ("func", "shift")


# VIEW SDCS OF THE CASE
# Written once, as make views writes them, from mode constraints that source the sign-off helper
@pytest.fixture(scope="session")
def view_sdcs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("view_sdcs")
    lefs = [sorted(PLATFORM.glob(f"lef/{pattern}"))[-1]
            for pattern in ("asap7_tech_1x_*.lef", "asap7sc7p5t_28_L_1x_*.lef")]
    for mode in MODES:
        environment = dict(os.environ, VIEW_PLATFORM=str(PLATFORM), VIEW_LIBS=LIBERTY,
                           VIEW_NETLIST=str(SDC_CASE / "bgu.v"), VIEW_LEFS=" ".join(map(str, lefs)),
                           VIEW_SDC=str(SDC_CASE / "constraints" / f"bgu_{mode}.sdc"),
                           VIEW_SDC_OUT=str(folder / f"bgu_{mode}.sdc"))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "views_sdc.tcl")],
                                env=environment, capture_output=True, text=True, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
    return folder


def copy_case(tmp_path, view_sdcs):
    views = tmp_path / "views"
    shutil.copytree(CASE, views)
    shutil.copy(SDC_CASE / "bgu.v", views / "bgu.v")
    for mode in MODES:
        shutil.copy(view_sdcs / f"bgu_{mode}.sdc", views)
    return views


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def check(tmp_path, views, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), "--views", str(views),
               "--block", str(views / "block.tsv"), "--build", str(tmp_path / "build"),
               "--constraints", str(SDC_CASE / "constraints"), "--libs", LIBERTY, *extra]
    # As under make views-check, where make exports VIEW_DB from its command line
    environment = dict(os.environ, VIEW_DB=str(tmp_path / "missing.odb"))
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)
    return result, result.stdout.splitlines()


def test_consistent_views_pass(tmp_path, view_sdcs):
    result, lines = check(tmp_path, copy_case(tmp_path, view_sdcs))
    assert result.returncode == 0, result.stdout + result.stderr
    assert not [line for line in lines if line.startswith("FAIL")]
    assert "PASS lef: 12 signal pins on their edge and layer (M5 south and north, M4 west)" in lines
    assert "PASS ports: bgu_fast.lib: 12 signal ports as in the LEF, 1 buses bit for bit" in lines
    assert ("PASS timing: south setup and hold: 12 arcs against the block, largest difference 0.00 ps "
            "(limit 5 ps)") in lines
    assert ("PASS wrapper: clk inputs entry_tvalid, mem_rdata (3 ports, budget 420 ps): worst setup slack 323.0 ps "
            "at mem_rdata[0], the block's own 323.0 ps") in lines
    for mode in MODES:
        assert (f"PASS sdc: {mode}: bgu_{mode}.sdc says it is generated, and its 44 commands are plain SDC that "
                "sources, calls or names nothing else") in lines
        assert f"PASS sdc: {mode}: bgu_{mode}.sdc loads in a session without the sign-off helper" in lines
        assert (f"PASS sdc: {mode}: 43 constraints read back as from constraints/bgu_{mode}.sdc (43), 10 input and 6 "
                "output delays (10 and 6), 16 with a reference pin (16): clk from lane[0].entry_reg/CLK; "
                "reg_clk from ack_reg/CLK") in lines
    assert ("PASS sdc: func: 48 port slacks and the worst setup (410.06 ps) and hold (-26.89 ps) slack as with "
            "constraints/bgu_func.sdc (limit 0.01 ps)") in lines
    assert ("PASS sdc: shift: bgu_shift.sdc in sta on bgu.v gives the 48 port slacks and the worst slacks of the "
            "OpenROAD session (limit 0.01 ps)") in lines
    assert lines[-1] == "views_check: PASS"


def test_pin_moved_to_another_edge_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu.lef", "RECT  12 9.916 12.024 10 ;", "RECT  12 0 12.024 0.084 ;")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("FAIL lef: bev_valid is on M5 at the south edge, its group belongs on M5 at the north edge") in lines
    assert "FAIL lef: 12 signal pins on their edge and layer (M5 south and north, M4 west)" in lines
    assert "FAIL lef: 12 signal pins with the block's pin shapes" in lines
    assert lines[-1].startswith("views_check: FAIL")


def test_pin_on_wrong_layer_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    rect = "\n        RECT  0 8.4 0.084 8.424 ;"
    edit(views / "bgu.lef", "LAYER M4 ;" + rect, "LAYER M6 ;" + rect)
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL lef: reg_req is on M6 at the west edge, its group belongs on M4 at the west edge" in lines


def test_dropped_liberty_arc_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    setup = """      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("50.00000");
        }
        fall_constraint(scalar) {
          values("55.00000");
        }
      }
"""
    edit(views / "bgu_slow.lib", setup, "")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL ports: bgu_typical.lib has a setup_rising rise arc of entry_tvalid from clk that bgu_slow.lib lacks" \
        in lines
    assert "FAIL timing: entry_tvalid setup_rising rise from clk: no arc in the model, the block reads 50.0 ps" in lines
    assert "FAIL timing: entry_tvalid setup_rising fall from clk: no arc in the model, the block reads 55.0 ps" in lines


def test_shifted_setup_arc_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_slow.lib", 'values("58.00000");', 'values("64.00000");')
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL timing: mem_rdata[1] setup_rising rise from clk: model 64.0 ps, block 58.0 ps" in lines
    assert ("FAIL timing: south setup and hold: 12 arcs against the block, largest difference 6.00 ps "
            "(limit 5 ps)") in lines


def test_output_arc_read_at_the_wrong_load_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "block.tsv", "load\tbev_valid\t4.000", "load\tbev_valid\t8.000")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL timing: bev_valid rising_edge rise from clk: model 428.4 ps, block 415.9 ps" in lines


def test_negative_wrapper_slack_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_slow.lib", 'values("300.00000,304.00000,311.00000,325.00000");',
         'values("700.00000,704.00000,711.00000,725.00000");')
    edit(views / "block.tsv", "arrival\tentry_tready\trise\tmax\tclk\t311.583",
         "arrival\tentry_tready\trise\tmax\tclk\t711.583")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("PASS timing: south clock-to-output: 2 arcs against the block, largest difference 0.00 ps "
            "(limit 5 ps)") in lines
    assert ("FAIL wrapper: clk outputs entry_tready (1 ports, budget 420 ps): worst setup slack -126.6 ps at "
            "entry_tready, the block's own 275.5 ps") in lines


def test_budget_other_than_the_specification_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "block.tsv", "arrival\tbev_ready\trise\tmax\tclk\t480.000",
         "arrival\tbev_ready\trise\tmax\tclk\t530.000")
    edit(views / "block.tsv", "slack\tbev_ready\trise\tmax\t390.000", "slack\tbev_ready\trise\tmax\t340.000")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("FAIL wrapper: clk max: the block's constraints put bev_ready 50.00 ps away from the specification's "
            "budget") in lines


def test_supply_pins_as_signals_fail(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_fast.lib", 'pg_pin("VDD") {\n      voltage_name : VDD;\n      pg_type : primary_power;',
         'pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;')
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL ports: bgu_fast.lib: supply pins VDD are declared as signal pins, not pg_pin" in lines


def test_missing_view_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    (views / "bgu_typical.lib").unlink()
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert f"FAIL ports: no file {views / 'bgu_typical.lib'}" in lines


def test_unparsed_liberty_line_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_slow.lib", "    is_macro_cell : true;\n", "    is_macro_cell : true;\n    dont_touch = true\n")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert any(line.startswith("FAIL timing: ") and "unparsed Liberty line 'dont_touch = true'" in line
               for line in lines)
    assert "FAIL wrapper: not run, an input above failed" in lines


def test_incomplete_block_records_fail(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "block.tsv", "end\n", "")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert f"FAIL block: {views / 'block.tsv'}: the block session stopped before its last record" in lines
    assert "FAIL lef: not run, an input above failed" in lines


def test_timer_error_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    platform = tmp_path / "platform"
    (platform / "lef").mkdir(parents=True)
    (platform / "lef" / "asap7_tech_broken.lef").write_text("VERSION 5.8 ;\nLAYER M1\n  TYPE ROUTING ;\n")
    result, lines = check(tmp_path, views, "--platform", str(platform))
    assert result.returncode == 1
    assert any(line.startswith("FAIL wrapper: wrapper session failed") for line in lines)


def test_open_strip_in_the_obstructions_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    text = (views / "bgu.lef").read_text()
    (views / "bgu.lef").write_text(text.replace("RECT  0 0 20 10 ;", "RECT  0 0 19 10 ;"))
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("FAIL lef: obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9 cover only (0 0) to (19 10) of the "
            "outline") in lines


def test_view_sdc_resolves_the_reference_pins(view_sdcs):
    text = (view_sdcs / "bgu_func.sdc").read_text()
    assert text.startswith("# Generated by flow/views_sdc.tcl from constraints/bgu_func.sdc. Do not edit.\n")
    assert not [line for line in text.splitlines() if line.startswith("source") or "at_mean_arrival" in line]
    assert ("set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin "
            "[get_pins {lane[0].entry_reg/CLK}] [get_ports {mem_rdata[1]}]") in text
    assert ("set_output_delay 2500.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin "
            "[get_pins {ack_reg/CLK}] [get_ports {reg_ack}]") in text
    assert "set_propagated_clock [get_clocks {clk}]" in text
    assert ("# From constraints/bgu_func.sdc:\n"
            "# The pin is released through a synchronizer, so its path is bounded by one clk period and has no hold "
            "check.\n"
            "# The clocks are asynchronous and the crossing ends in a synchronizer, so it has no hold relation.\n"
            "set_max_delay") in text
    assert ("# From constraints/bgu_func.sdc:\n# Functional mode holds scan shift off.\n"
            "set_case_analysis 0 [get_ports {scan_enable}]") in text


def test_view_sdc_that_sources_the_helper_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_func.sdc", "set_units -time ps -capacitance fF\n",
         "set_units -time ps -capacitance fF\nsource /opt/signoff/sdc.tcl\n")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL sdc: func: bgu_func.sdc: 'source' is no SDC constraint: source /opt/signoff/sdc.tcl" in lines
    for role, tool in (("view", "openroad"), ("chip", "sta")):
        assert any(line.startswith(f"FAIL sdc: func: {role}: {tool} session on bgu_func.sdc failed (Error: ")
                   and "the SDC sources /opt/signoff/sdc.tcl" in line for line in lines)
    assert "FAIL sdc: func: bgu_func.sdc not compared with constraints/bgu_func.sdc, a session above failed" in lines
    assert ("PASS sdc: shift: 43 constraints read back as from constraints/bgu_shift.sdc (43), 10 input and 6 output "
            "delays (10 and 6), 16 with a reference pin (16): clk from lane[0].entry_reg/CLK; reg_clk from "
            "ack_reg/CLK") in lines


def test_view_sdc_that_calls_the_helper_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_shift.sdc", "-clock [get_clocks {clk}] -max -add_delay -reference_pin "
         "[get_pins {lane[0].entry_reg/CLK}] [get_ports {bev_ready}]",
         "{*}[at_mean_arrival clk] -max -add_delay [get_ports {bev_ready}]")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL sdc: shift: bgu_shift.sdc: set_input_delay calls at_mean_arrival" in lines
    for role, tool in (("view", "openroad"), ("chip", "sta")):
        assert any(line.startswith(f"FAIL sdc: shift: {role}: {tool} session on bgu_shift.sdc failed (Error: ")
                   and 'invalid command name "at_mean_arrival"' in line for line in lines)


def test_view_sdc_that_lost_a_port_budget_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_func.sdc", "set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin "
         "[get_pins {lane[0].entry_reg/CLK}] [get_ports {bev_valid}]\n", "")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "PASS sdc: func: bgu_func.sdc loads in a session without the sign-off helper" in lines
    assert ("FAIL sdc: func: the view lacks set_output_delay 375.0000 -clock [get_clocks {clk}] -max -add_delay "
            "-reference_pin [get_pins {lane[0].entry_reg/CLK}] [get_ports {bev_valid}]") in lines
    assert "FAIL sdc: func: bev_valid rise max slack INF with the view, 455.06 ps with constraints/bgu_func.sdc" \
        in lines


def test_view_sdc_with_another_budget_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_func.sdc", "set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin "
         "[get_pins {lane[0].entry_reg/CLK}] [get_ports {mem_rdata[1]}]",
         "set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin "
         "[get_pins {lane[0].entry_reg/CLK}] [get_ports {mem_rdata[1]}]")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("FAIL sdc: func: the view adds set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay "
            "-reference_pin [get_pins {lane[0].entry_reg/CLK}] [get_ports {mem_rdata[1]}]") in lines
    assert ("FAIL sdc: func: mem_rdata[1] rise max slack 471.72 ps with the view, 451.72 ps with "
            "constraints/bgu_func.sdc") in lines


def test_view_sdc_with_an_unresolved_reference_fails(tmp_path, view_sdcs):
    # The budget is read against the clock port instead of a register, so it loses the tree's latency
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_func.sdc", " -reference_pin [get_pins {lane[0].entry_reg/CLK}] [get_ports {mem_rdata[0]}]",
         " [get_ports {mem_rdata[0]}]")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert ("FAIL sdc: func: 43 constraints read back as from constraints/bgu_func.sdc (43), 10 input and 6 output "
            "delays (10 and 6), 14 with a reference pin (16): clk from lane[0].entry_reg/CLK; reg_clk from "
            "ack_reg/CLK") in lines
    assert any(line.startswith("FAIL sdc: func: mem_rdata[0] rise max slack ") for line in lines)


def test_view_sdc_without_propagated_clocks_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_shift.sdc", "set_propagated_clock [get_clocks {clk}]\n", "")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL sdc: shift: the view lacks set_propagated_clock [get_clocks {clk}]" in lines
    assert "FAIL sdc: shift: worst hold slack -22.44 ps with the view, -26.89 ps with constraints/bgu_shift.sdc" \
        in lines


def test_view_sdc_without_case_analysis_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    edit(views / "bgu_shift.sdc", "set_case_analysis 1 [get_ports {scan_enable}]\n", "")
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert "FAIL sdc: shift: bgu_shift.sdc has no set_case_analysis of constraints/bgu_shift.sdc" in lines
    assert "FAIL sdc: shift: the view lacks set_case_analysis 1 [get_ports {scan_enable}]" in lines


def test_missing_view_sdc_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    (views / "bgu_shift.sdc").unlink()
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert f"FAIL sdc: shift: no file {views / 'bgu_shift.sdc'}" in lines


def test_view_sdc_of_another_netlist_fails(tmp_path, view_sdcs):
    views = copy_case(tmp_path, view_sdcs)
    text = (views / "bgu_func.sdc").read_text()
    (views / "bgu_func.sdc").write_text(text.replace("{ack_reg/CLK}", "{ack_q_reg/CLK}"))
    result, lines = check(tmp_path, views)
    assert result.returncode == 1
    assert any(line.startswith("FAIL sdc: func: view: openroad session on bgu_func.sdc failed ([ERROR STA-0130] ")
               and line.endswith("after '[WARNING STA-0363] pin 'ack_q_reg/CLK' not found.'") for line in lines)
    assert any(line.startswith("FAIL sdc: func: chip: sta session on bgu_func.sdc failed (Error 130: ")
               and line.endswith("after 'Warning 363: bgu_func.sdc line 28, pin 'ack_q_reg/CLK' not found.'")
               for line in lines)
