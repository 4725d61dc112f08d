#!/usr/bin/env python3
"""Scan shift simulation of every chain in a stitched bgu netlist."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan"
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = ("LVT", "SLVT")
MACRO_LEFS = ("fakeram7_128x64.lef", "fakeregfile_128x64.lef", "fakeram_256x128.lef")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# NETLIST

class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}                 # name -> (cell, {pin: [net, ...]})
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    tokens = list(tokenize(Path(path).read_text()))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of netlist")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' but found '{token}'")
        position += 1
        return token

    def signal():
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits.extend(signal())
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        name = take()
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return [name]

    def declaration(kind):
        names = []
        width = None
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            width = (high, low)
        while True:
            name = take()
            if width:
                step = 1 if width[1] >= width[0] else -1
                names.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
            else:
                names.append(name)
            if take() == ";":
                break
        if kind == "input":
            netlist.inputs.extend(names)
        elif kind == "output":
            netlist.outputs.extend(names)

    while peek() is not None and peek() != "module":
        take()
    take("module")
    netlist.module = take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "wire", "inout"):
            declaration(keyword)
        elif keyword == "assign":
            target = signal()
            take("=")
            source = signal()
            take(";")
            if len(target) != len(source):
                raise CheckError(f"{path}: assign of unequal widths to {target[0]}")
            for left, right in zip(target, source):
                netlist.alias[left] = right
        else:
            cell = keyword
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else signal()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
    if not netlist.instances:
        raise CheckError(f"{path}: no cell instances")
    return netlist


# CELL MODELS

def library_files(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} SS Liberty in {folder}")
            files.append(found[0])
    return files


def build_models(build, flow_home):
    models = build / "cell_models.v"
    if models.exists():
        return models
    plain = build / "lib"
    plain.mkdir(parents=True, exist_ok=True)
    script = []
    for source in library_files(flow_home):
        target = plain / source.name.removesuffix(".gz")
        if source.suffix == ".gz":
            subprocess.run(f"gzip -dc '{source}' > '{target}'", shell=True, check=True)
        else:
            shutil.copyfile(source, target)
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {target}")
    script.append(f"write_verilog -noattr {models}.part")
    (build / "cell_models.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(build / "cell_models.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
    os.replace(f"{models}.part", models)
    return models


def model_ports(models):
    ports = defaultdict(dict)
    module = None
    for line in Path(models).read_text().splitlines():
        match = re.match(r"module (\S+)\(", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s*(input|output) (\S+);", line)
        if match and module:
            ports[module][match.group(2)] = match.group(1)
    return ports


def write_black_boxes(netlist, ports, path):
    """Empty modules for the SRAM macros and physical cells, with every pin an input."""
    boxes = {}
    for cell, pins in netlist.instances.values():
        if cell in ports:
            continue
        if CLOCK_GATE.match(cell):
            if cell != "ICGx1_ASAP7_75t_L":
                raise CheckError(f"no model for clock gate {cell}")
            continue
        if not (cell.startswith("fake") or PHYSICAL.match(cell)):
            raise CheckError(f"no Liberty model for {cell}")
        widths = boxes.setdefault(cell, {})
        for pin, nets in pins.items():
            widths[pin] = max(widths.get(pin, 1), len(nets))
    lines = []
    for cell, widths in sorted(boxes.items()):
        lines.append(f"module {cell} ({', '.join(widths)});")
        for pin, width in widths.items():
            lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
        lines.append("endmodule\n")
    Path(path).write_text("\n".join(lines))


# CHAIN TRACE

def connectivity(netlist, ports):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = ports.get(cell, {"GCLK": "output"} if CLOCK_GATE.match(cell) else {})
        for pin, nets in pins.items():
            for net in nets:
                net = netlist.net(net)
                if directions.get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return loads, drivers


def trace_chain(netlist, loads, index):
    """Follow scan_in[index] through SI pins, buffers and inverters to a scan_out port."""
    outputs = {netlist.net(port): port for port in netlist.outputs}
    flops = []
    inversions = 0
    net = netlist.net(f"scan_in[{index}]")
    visited = set()
    while True:
        reached = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            if current in outputs and outputs[current].startswith("scan_out"):
                reached.append(("port", outputs[current], parity))
            for name, pin in loads[current]:
                cell, pins = netlist.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", name, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    following = netlist.net(pins["Y"][0])
                    if following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ bool(INVERTER.match(cell))))
        if len(reached) != 1:
            names = ", ".join(item[1] for item in reached) or "nothing"
            raise CheckError(f"chain {index} after {len(flops)} flops reaches {names}")
        kind, name, parity = reached[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, name
        if name in visited:
            raise CheckError(f"chain {index} loops at {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.net(netlist.instances[name][1]["QN"][0])


def clock_root(netlist, drivers, net):
    inputs = set(netlist.inputs)
    for _ in range(64):
        net = netlist.net(net)
        if net in inputs:
            return net
        if net not in drivers:
            return "undriven"
        name, _pin = drivers[net]
        cell, pins = netlist.instances[name]
        if CLOCK_GATE.match(cell):
            net = pins["CLK"][0]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"][0]
        else:
            return f"logic {name}"
    return "too deep"


# SIMULATION

def simulate(netlist_path, netlist, models, black_boxes, build, chains, cycles, seed, timeout):
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    (build / "pattern.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    response = build / "response.txt"
    response.unlink(missing_ok=True)

    compile_command = [
        "iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb",
        f"-DDUT={netlist.module}", f"-Pscan_shift_tb.CHAINS={chains}",
        f"-Pscan_shift_tb.CYCLES={cycles}",
        f"-Pscan_shift_tb.PATTERN_FILE=\"{build / 'pattern.mem'}\"",
        f"-Pscan_shift_tb.RESPONSE_FILE=\"{response}\"",
        str(models), str(BENCH / "icg_model.v"), str(black_boxes), str(netlist_path),
        str(BENCH / "scan_shift_tb.v")]
    for command in (compile_command, ["vvp", "-n", str(build / "scan_shift.vvp")]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=build)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s")
        (build / f"{command[0]}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"{command[0]} exited {result.returncode}: {result.stderr.strip()[-400:]}")

    if not response.exists():
        raise CheckError("simulation wrote no response")
    lines = response.read_text().split("\n")
    if f"done {cycles}" not in lines:
        raise CheckError("simulation response is incomplete")
    samples = lines[:cycles]
    for number, line in enumerate(samples):
        if not re.fullmatch(r"[01xXzZ]{%d}" % chains, line):
            raise CheckError(f"unparsed response line {number}: '{line}'")
    observed = [[line[chains - 1 - chain] for line in samples] for chain in range(chains)]
    return pattern, observed


def measured_shift(sent, seen, margin):
    """The shift and inversion under which the chain returns what was sent, or None."""
    for shift in range(1, len(seen) - margin // 2):
        for inverted in (0, 1):
            if all(seen[t] == str(sent[t - shift] ^ inverted) for t in range(shift, len(seen))):
                return shift, inverted
    return None


# ODB EXPORT

def write_netlist_from_odb(odb, build, flow_home):
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    reads = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", *MACRO_LEFS]
    netlist = build / f"{Path(odb).stem}.v"
    script = [f"read_lef {lef / name}" for name in reads]
    script += [f"read_db {odb}", f"write_verilog {netlist}"]
    (build / "write_netlist.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(build / "write_netlist.tcl")],
                            capture_output=True, text=True, timeout=600)
    (build / "openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {odb} (see {build / 'openroad.log'})")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.monotonic()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        for tool in ("yosys", "iverilog", "vvp") + (("openroad",) if args.odb else ()):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if args.odb:
            if not Path(args.odb).is_file():
                raise CheckError(f"no database {args.odb}")
            netlist_path = write_netlist_from_odb(Path(args.odb).resolve(), build, flow_home)
        else:
            netlist_path = Path(args.netlist).resolve()
            if not netlist_path.is_file():
                raise CheckError(f"no netlist {args.netlist}")
        netlist = read_netlist(netlist_path)
        models = build_models(build, flow_home)
        ports = model_ports(models)
        black_boxes = build / "black_boxes.v"
        write_black_boxes(netlist, ports, black_boxes)

        # Chains from the netlist
        chains = len([port for port in netlist.inputs if port.startswith("scan_in[")])
        if chains == 0:
            raise CheckError("netlist has no scan_in port")
        loads, drivers = connectivity(netlist, ports)
        traced = []
        for index in range(chains):
            flops, inversions, port = trace_chain(netlist, loads, index)
            if port != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends at {port}")
            clocks = sorted({clock_root(netlist, drivers, netlist.instances[name][1]["CLK"][0])
                             for name in flops})
            traced.append((flops, inversions % 2, clocks))
        scan_flops = {name for name, (cell, _pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
        chained = {name for flops, _parity, _clocks in traced for name in flops}
        print(f"scan_shift: {netlist.module}, {len(scan_flops)} scan flops, {chains} chains")

        # Shift
        longest = max(len(flops) for flops, _parity, _clocks in traced)
        cycles = longest + args.margin
        pattern, observed = simulate(netlist_path, netlist, models, black_boxes, build, chains,
                                     cycles, args.seed, args.timeout)
    except CheckError as error:
        fail(str(error))
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"tool error: {error}")

    # Verdict per chain
    failures = 0
    print(f"{'chain':>5}  {'clock':<10} {'flops':>6} {'shift':>6}  {'parity':<10} result")
    for index, (flops, parity, clocks) in enumerate(traced):
        sent = [row[index] for row in pattern]
        seen = observed[index]
        length = len(flops)
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        found = measured_shift(sent, seen, args.margin)
        shift = str(found[0]) if found else "none"
        problems = []
        if len(clocks) != 1 or clocks[0] not in ("clk", "reg_clk"):
            problems.append(f"clocked from {', '.join(clocks)}")
        if unknown:
            problems.append(f"{unknown} unknown bits out")
        if found is None:
            problems.append("response matches no shift of the pattern")
        elif found != (length, parity):
            problems.append(f"expected shift {length} {'inverted' if parity else 'true'}")
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{index:>5}  {'/'.join(clocks):<10} {length:>6} {shift:>6}  "
              f"{'inverted' if parity else 'true':<10} {result}")

    unchained = sorted(scan_flops - chained)
    if unchained:
        print(f"scan_shift: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        failures += 1
    elapsed = time.monotonic() - start
    print(f"scan_shift: {cycles} shift cycles in {elapsed:.1f} s")
    if failures:
        fail(f"{failures} problems in {netlist_path.name}")
    print(f"scan_shift: PASS {chains} chains, {len(chained)} flops shift through {netlist_path.name}")


if __name__ == "__main__":
    main()
