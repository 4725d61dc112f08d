#!/usr/bin/env python3
"""Four-state reset simulation of bgu: no control output is unknown after reset."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "xcheck" / "bgu_xcheck_tb.v"
MACROS = {
    "fakeram7_128x64": ROOT / "sim" / "fakeram7_128x64.sv",
    "fakeregfile_128x64": ROOT / "sim" / "fakeregfile_128x64.sv",
    "fakeram_256x128": ROOT / "sim" / "fakeram_256x128.sv",
}
CELL_MODELS = ROOT / "sim" / "asap7_cells.sv"
MODELS = {**MACROS, **{name: CELL_MODELS for name in ("ICGx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L")}}
TIME_LIMIT = 120
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")

# GATE-LEVEL MODELS
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("L", "SL")
PHYSICAL_ONLY = tuple(f"{cell}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for cell in (
    "TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
    "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"))
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
NAME = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^[ \t]*({NAME})[ \t]+(?:{NAME})[ \t]*\((\s*\))?", re.M)
MODULE = re.compile(rf"^module\s+({NAME})\s*\(", re.M)
IFNONE_EDGE = re.compile(r"^(\S+):\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIME_LIMIT} s")
    log.write_text(result.stdout + result.stderr)
    return result


def need_tools(tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")


def need_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


# RTL ELABORATION

def elaborate(build):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    need_files(sources)
    netlist = build / "bgu_elab.v"
    if netlist.exists():
        netlist.unlink()

    # Macros and the clock gate stay black boxes here and get their models in Icarus.
    # The pmux and bwmux cells are split into plain muxes, because the case statement
    # that write_verilog emits for a pmux takes its default on an unknown select.
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MODELS)
    files = " ".join(str(path) for path in sources + sorted(set(MODELS.values())))
    script = build / "elaborate.ys"
    script.write_text(
        f"read_slang --threads 2 --ignore-assertions --top {design['top']} {blackboxes} {files}\n"
        f"hierarchy -top {design['top']}\n"
        "proc\n"
        "opt_clean\n"
        "pmuxtree\n"
        "bwmuxmap\n"
        "opt_clean\n"
        "select -assert-none t:$sdff* t:$dffe* t:$adffe t:$aldffe t:$dffsre t:$dlatch* t:$pmux t:$bwmux\n"
        "stat\n"
        f"write_verilog -noattr {netlist}\n"
    )
    result = run(["yosys", "-q", "-l", str(build / "yosys.log"), "-s", str(script)], build / "yosys.out")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-10:]
        raise CheckError("yosys failed\n" + "\n".join(tail))
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("Warning"):
            print(f"reset_xcheck: note: yosys {line}")
    return netlist


def plain(name):
    """A simple identifier written escaped is the same identifier."""
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


def inspect(netlist, required, hierarchy=False):
    text = netlist.read_text()
    if not re.search(r"^module bgu\s*\(", text, re.M):
        raise CheckError(f"{netlist} holds no module bgu")

    # Registers must start unknown, so the netlist carries no initial values
    if re.search(r"^\s*initial\b", text, re.M):
        raise CheckError(f"{netlist} has an initial block")
    initialised = re.search(r"^\s*reg\b[^;]*=[^;]*;", text, re.M)
    if initialised:
        raise CheckError(f"{netlist} gives a register an initial value: {initialised.group(0).strip()}")

    for name in required:
        if not re.search(rf"^\s*{name} ", text, re.M):
            raise CheckError(f"{netlist} instantiates no {name}")
    modules = {plain(name) for name in MODULE.findall(text)}
    if not hierarchy:
        for name in sorted(modules - {"bgu"}):
            raise CheckError(f"{netlist} defines {name}, which should be a black box")
    return text, modules


# GATE-LEVEL NETLIST

def kit_models(build, flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    cells = build / "cells"
    cells.mkdir(exist_ok=True)
    files = []
    names = set()
    for group in KIT_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} RVT cell model in {folder}, found {len(found)}")
        text = found[0].read_text()

        # The LVT and SLVT cells have the same function as the RVT cells and differ only in threshold
        # voltage, so the RVT models are copied under their names. The UDPs sit behind `ifdef guards,
        # so the second copy does not define them again.
        for flavour in FLAVOURS:
            renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            target = cells / f"asap7sc7p5t_{group}_{flavour}VT.v"
            target.write_text(renamed)
            files.append(target)
            names.update(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
    return files, names


def masters(text, modules):
    """Instances per cell master, and how many of them have connections."""
    found = {}
    for master, empty in INSTANCE.findall(text):
        master = plain(master)
        if master in KEYWORDS or master in modules:
            continue
        count, connected = found.get(master, (0, 0))
        found[master] = (count + 1, connected + (not empty))
    return found


def instances(count):
    return f"{count} instance" if count == 1 else f"{count} instances"


def check_models(used, modelled, modules, build):
    shadowed = sorted(modules & modelled)
    if shadowed:
        raise CheckError(f"the netlist defines {', '.join(shadowed)}, which should come from the cell models")
    missing = sorted(name for name in used if name not in modelled and name not in PHYSICAL_ONLY)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(f"{name} ({instances(used[name][0])})"
                                                                for name in missing))
    physical = sorted(name for name in used if name in PHYSICAL_ONLY)
    for name in physical:
        if used[name][1]:
            raise CheckError(f"physical-only cell {name} has connections at {instances(used[name][1])}")

    # Physical-only cells get empty modules, so that Icarus elaborates their instances
    empty = build / "physical_only.v"
    empty.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    return physical, empty


# SIMULATION

def simulate(netlist, build, models, cell_folder=None):
    image = build / "bgu_xcheck.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "bgu_xcheck_tb", str(BENCH), str(netlist)]
    command += [str(path) for path in models]
    started = time.monotonic()
    result = run(command, build / "iverilog.log")
    compiled = time.monotonic() - started

    # The kit models carry conditional edge paths that Icarus cannot time. Delays are not simulated here.
    output = []
    untimed = 0
    for line in (result.stdout + result.stderr).strip().splitlines():
        match = IFNONE_EDGE.match(line)
        if cell_folder and match and Path(match.group(1)).parent == cell_folder:
            untimed += 1
        else:
            output.append(line)
    if result.returncode != 0 or re.search(r"error|sorry", "\n".join(output), re.I):
        raise CheckError("iverilog failed\n" + "\n".join(output[:20]))
    for line in output:
        print(f"reset_xcheck: note: iverilog {line}")
    if untimed:
        print(f"reset_xcheck: note: iverilog skipped {untimed} ifnone edge paths in the cell models")

    started = time.monotonic()
    result = run(["vvp", "-n", str(image)], build / "vvp.log")
    simulated = time.monotonic() - started
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    failures = []
    verdicts = []
    for line in lines:
        if line.startswith("XCHECK INFO "):
            print(f"reset_xcheck: {line[len('XCHECK INFO '):]}")
        elif line.startswith("XCHECK FAIL "):
            failures.append(line[len("XCHECK FAIL "):])
            verdicts.append(line)
        elif line == "XCHECK PASS":
            verdicts.append(line)
        elif not FINISH.match(line):
            raise CheckError(f"unparsed simulator line: {line}")
    print(f"reset_xcheck: iverilog {compiled:.1f} s, vvp {simulated:.1f} s")
    if failures:
        raise CheckError("the bench found\n" + "\n".join(failures))
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}")
    if verdicts[-1:] != ["XCHECK PASS"]:
        raise CheckError("the bench did not finish with XCHECK PASS")


def check_rtl(build, netlist):
    need_tools(("yosys", "iverilog", "vvp"))
    need_files([BENCH, *MODELS.values()])
    if netlist:
        need_files([netlist])
        netlist = netlist.resolve()
    else:
        netlist = elaborate(build)
    inspect(netlist, MODELS)
    simulate(netlist, build, sorted(set(MODELS.values())))


def check_gates(build, netlist):
    need_tools(("iverilog", "vvp"))
    need_files([BENCH, netlist, *MACROS.values()])
    netlist = netlist.resolve()
    text, modules = inspect(netlist, (), hierarchy=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells, modelled = kit_models(build, flow_home)
    used = masters(text, modules)
    if not used:
        raise CheckError(f"{netlist} has no cell instances")
    physical, empty = check_models(used, modelled | set(MACROS), modules, build)
    total = sum(count for count, _connected in used.values())
    print(f"reset_xcheck: {netlist.name}, {instances(total)} of {len(used)} cell masters")
    if physical:
        print(f"reset_xcheck: physical-only cells left out: {', '.join(physical)}")
    simulate(netlist, build, [*cells, empty, *MACROS.values()], build / "cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "xcheck")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="simulate this elaborated Verilog instead of elaborating rtl/")
    source.add_argument("--gates", type=Path, help="simulate this gate-level netlist with the ASAP7 cell models")
    args = parser.parse_args()

    try:
        args.build.mkdir(parents=True, exist_ok=True)
        build = args.build.resolve()
        if args.gates:
            check_gates(build, args.gates)
        else:
            check_rtl(build, args.netlist)
    except CheckError as error:
        print(f"reset_xcheck: FAIL {error}")
        return 1
    print("reset_xcheck: PASS no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
