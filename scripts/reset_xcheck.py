#!/usr/bin/env python3
"""Four-state reset simulation of bgu: no control output is unknown after reset."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "xcheck" / "bgu_xcheck_tb.v"
MODELS = {
    "fakeram7_128x64": ROOT / "sim" / "fakeram7_128x64.sv",
    "fakeregfile_128x64": ROOT / "sim" / "fakeregfile_128x64.sv",
    "fakeram_256x128": ROOT / "sim" / "fakeram_256x128.sv",
    "ICGx1_ASAP7_75t_L": ROOT / "sim" / "asap7_cells.sv",
}
TIME_LIMIT = 120
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIME_LIMIT} s")
    log.write_text(result.stdout + result.stderr)
    return result


def need_tools():
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")


def need_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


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
    files = " ".join(str(path) for path in sources + list(MODELS.values()))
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


def inspect(netlist):
    text = netlist.read_text()
    if not re.search(r"^module bgu\(", text, re.M):
        raise CheckError(f"{netlist} holds no module bgu")

    # Registers must start unknown, so the netlist carries no initial values
    if re.search(r"^\s*initial\b", text, re.M):
        raise CheckError(f"{netlist} has an initial block")
    initialised = re.search(r"^\s*reg\b[^;]*=[^;]*;", text, re.M)
    if initialised:
        raise CheckError(f"{netlist} gives a register an initial value: {initialised.group(0).strip()}")

    for name in MODELS:
        if not re.search(rf"^\s*{name} ", text, re.M):
            raise CheckError(f"{netlist} instantiates no {name}")
    for name in re.findall(r"^module (\S+?)\(", text, re.M):
        if name != "bgu":
            raise CheckError(f"{netlist} defines {name}, which should be a black box")


def simulate(netlist, build):
    image = build / "bgu_xcheck.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "bgu_xcheck_tb", str(BENCH), str(netlist)]
    command += [str(path) for path in MODELS.values()]
    result = run(command, build / "iverilog.log")
    output = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or re.search(r"error|sorry", output, re.I):
        raise CheckError("iverilog failed\n" + "\n".join(output.splitlines()[:20]))
    for line in output.splitlines():
        print(f"reset_xcheck: note: iverilog {line}")

    result = run(["vvp", "-n", str(image)], build / "vvp.log")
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
    if failures:
        raise CheckError("the bench found\n" + "\n".join(failures))
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}")
    if verdicts[-1:] != ["XCHECK PASS"]:
        raise CheckError("the bench did not finish with XCHECK PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--netlist", type=Path, help="simulate this elaborated Verilog instead of elaborating rtl/")
    args = parser.parse_args()

    try:
        need_tools()
        need_files([BENCH, *MODELS.values()])
        args.build.mkdir(parents=True, exist_ok=True)
        build = args.build.resolve()
        if args.netlist:
            need_files([args.netlist])
            netlist = args.netlist.resolve()
        else:
            netlist = elaborate(build)
        inspect(netlist)
        simulate(netlist, build)
    except CheckError as error:
        print(f"reset_xcheck: FAIL {error}")
        return 1
    print("reset_xcheck: PASS no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
