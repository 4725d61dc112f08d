#!/usr/bin/env python3
"""Gate-level simulation with delays of the core reset at the handshake outputs."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import reset_xcheck
from reset_xcheck import CheckError

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "bgu_reset_delay_tb.v"
SDC = ROOT / "constraints" / "bgu_func.sdc"
PORTS = ("entry_tready", "mem_arvalid", "mem_rready", "bev_valid")
PERIOD_PS = 938
LARGEST_FALL_SPREAD_PS = 50
SDF_TIME_LIMIT = 1200
COMPILE_TIME_LIMIT = 1200

# SDF FROM THE TIMER
# Preset and clear arcs are left out of timing by default, and write_sdf then gives the synchronizer's
# clear-to-output arc a delay of zero, so they are switched on for this session.
SDF_SCRIPT = """\
source {platform}/liberty_suppressions.tcl
foreach library {{{libs}}} {{
  if {{![file readable $library]}} {{
    puts "reset_delay_sim: ERROR no Liberty $library"
    exit 1
  }}
  read_liberty $library
}}
read_db {db}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set sta_preset_clear_arcs_enabled 1

# Required time of each port against its capture edge
set period [get_property [get_clocks clk] period]
set launch [get_pins -quiet {{u_core_reset_sync/held$_DFF_PN0_/CLK}}]
if {{[llength $launch] != 1}} {{
  puts "reset_delay_sim: ERROR no clock pin of the synchronizer's output flop"
  exit 1
}}
set stream [open {budgets} w]
foreach port {{{ports}}} {{
  set path [lindex [find_timing_paths -from $launch -to [get_ports $port] -path_delay max] 0]
  if {{$path eq ""}} {{
    puts "reset_delay_sim: ERROR no timed path from the synchronizer to $port"
    exit 1
  }}
  set required [expr {{[sta::time_sta_ui [$path data_required_time]] - $period}}]
  puts $stream [format "%s %.2f" $port $required]
  puts [format "reset_delay_sim: %s required %.1f ps from the capture edge" $port $required]
}}
puts $stream [format "period %.2f" $period]
puts $stream [format "latency %.2f" [mean_clock_arrival clk]]
close $stream

write_sdf -digits 4 -no_timestamp {sdf}
"""


def run(command, log, limit, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {limit:g} s")
    log.write_text(result.stdout + result.stderr)
    return result


def stamp_of(paths, extra):
    return repr([[str(path), path.stat().st_size, path.stat().st_mtime_ns] for path in paths] + [extra])


def write_sdf(args, build):
    sdf = build / f"bgu_{args.corner}.sdf"
    budgets = build / f"bgu_{args.corner}.budgets"
    libs = args.libs.split()
    reset_xcheck.need_files([args.db, args.spef, SDC, *libs])
    stamp = build / f"bgu_{args.corner}.stamp"
    inputs = stamp_of([args.db, args.spef, SDC, *map(Path, libs)], [args.platform, SDF_SCRIPT])
    if sdf.is_file() and budgets.is_file() and stamp.is_file() and stamp.read_text() == inputs:
        print(f"reset_delay_sim: {sdf.name} is up to date")
        return sdf
    for path in (sdf, budgets, stamp):
        path.unlink(missing_ok=True)

    script = build / f"sdf_{args.corner}.tcl"
    script.write_text(SDF_SCRIPT.format(platform=args.platform, libs=" ".join(libs), db=args.db.resolve(),
                                        spef=args.spef.resolve(), sdc=SDC, budgets=budgets, ports=" ".join(PORTS),
                                        sdf=sdf))
    started = time.monotonic()
    result = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit", str(script)],
                 build / f"sdf_{args.corner}.log", SDF_TIME_LIMIT)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("reset_delay_sim:"):
            print(line)
    if result.returncode != 0 or "reset_delay_sim: ERROR" in output or not sdf.is_file() or not budgets.is_file():
        tail = "\n".join(output.strip().splitlines()[-10:])
        raise CheckError(f"openroad did not write the SDF\n{tail}")
    stamp.write_text(inputs)
    print(f"reset_delay_sim: wrote {sdf.name} in {time.monotonic() - started:.0f} s")
    return sdf


def read_budgets(sdf):
    path = sdf.with_suffix(".budgets")
    reset_xcheck.need_files([path])
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise CheckError(f"unparsed line in {path.name}: {line}")
        values[match.group(1)] = float(match.group(2))
    missing = [name for name in (*PORTS, "period", "latency") if name not in values]
    if missing:
        raise CheckError(f"{path.name} gives no {', '.join(missing)}")
    if round(values["period"]) != PERIOD_PS:
        raise CheckError(f"{path.name} gives a clk period of {values['period']} ps, the bench runs {PERIOD_PS} ps")
    return values


# SDF READER
# Every delay is taken at its largest value, in ns. Conditional arcs of one pin pair are folded into
# one arc with the longest delay, because the cell models keep one path per pin pair.
CELL = re.compile(r"^ \(CELL\n(.*?)^ \)\n", re.S | re.M)
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE ?([^)]*)\)")
VALUES = r"((?:\s*\([^()]*\))+)"
IOPATH = re.compile(rf"\(IOPATH (?:\((posedge|negedge) ([^()\s]+)\)|([^()\s]+)) ([^()\s]+){VALUES}\)")
INTERCONNECT = re.compile(rf"\(INTERCONNECT ([^()\s]+) ([^()\s]+){VALUES}\)")
VALUE = re.compile(r"\(([^()]*)\)")
NUMBER = re.compile(r"^-?\d+(?:\.\d*)?$")
KNOWN = {"CELLTYPE", "INSTANCE", "DELAY", "ABSOLUTE", "IOPATH", "INTERCONNECT", "COND", "posedge", "negedge"}


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def transitions(text, scale, where):
    found = []
    for item in VALUE.findall(text):
        numbers = [part for part in item.strip().split(":") if part.strip()]
        if not all(NUMBER.match(number.strip()) for number in numbers) or item.count(":") not in (0, 2):
            raise CheckError(f"unparsed SDF value ({item}) in {where}")
        found.append(max(float(number) for number in numbers) * scale if numbers else None)
    if not found or VALUE.sub("", text).strip() or all(value is None for value in found):
        raise CheckError(f"unparsed SDF values {text.strip()} in {where}")
    rise = found[0] if found[0] is not None else found[1]
    fall = found[1] if len(found) > 1 and found[1] is not None else rise
    return [max(rise, 0.0), max(fall, 0.0)]


def read_sdf(path):
    text = path.read_text()
    header = re.search(r"\(TIMESCALE (\d+(?:\.\d+)?) ?(ps|ns)\)", text)
    if not header:
        raise CheckError(f"{path.name} has no TIMESCALE in ps or ns")
    scale = float(header.group(1)) * (0.001 if header.group(2) == "ps" else 1.0)
    bodies = CELL.findall(text)
    if not bodies or len(bodies) != text.count("(CELL\n"):
        raise CheckError(f"{path.name}: {len(bodies)} of {text.count('(CELL')} CELL entries parsed")

    cells = {}
    wires = []
    folded = 0
    for body in bodies:
        kind = CELLTYPE.search(body)
        instance = INSTANCE.search(body)
        if not kind or not instance:
            raise CheckError(f"{path.name}: a CELL without CELLTYPE or INSTANCE")
        name = sdf_name(instance.group(1).strip())
        where = f"{kind.group(1)} {name}".strip()
        delays = body.split("(TIMINGCHECK")[0]
        unknown = set(re.findall(r"^\s*\((\w+)", delays, re.M)) - KNOWN
        if unknown:
            raise CheckError(f"{path.name}: unparsed {', '.join(sorted(unknown))} in {where}")
        paths = IOPATH.findall(delays)
        links = INTERCONNECT.findall(delays)
        if delays.count("(IOPATH") != len(paths) or delays.count("(INTERCONNECT") != len(links):
            raise CheckError(f"{path.name}: unparsed delay in {where}")

        arcs = {}
        for edge, edge_pin, plain_pin, output, values in paths:
            key = (edge or None, edge_pin or plain_pin, output)
            delay = transitions(values, scale, where)
            if key in arcs:
                arcs[key] = [max(old, new) for old, new in zip(arcs[key], delay)]
                folded += 1
            else:
                arcs[key] = delay
        if arcs:
            if name in cells:
                raise CheckError(f"{path.name}: two CELL entries for {name}")
            cells[name] = (kind.group(1), arcs)
        wires += [(sdf_name(source), sdf_name(load), transitions(values, scale, where))
                  for source, load, values in links]
    print(f"reset_delay_sim: {path.name}: {len(cells)} cells, {sum(len(arcs) for _, arcs in cells.values())} "
          f"arcs ({folded} conditional arcs folded), {len(wires)} wires")
    return cells, wires


# CELL MODELS
# Each timing path of the kit models takes its rise and fall delay from instance parameters, so the
# delays are set when the netlist is compiled. Conditions are dropped and one path is kept per pin pair
# and edge. The models get 1-ps precision, which the wire delays need.
SPECIFY = re.compile(r"(\bspecify\b)(.*?)(\bendspecify\b)", re.S)
PATH = re.compile(r"^\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)")
MODULE = re.compile(r"^module\s+(\w+)\s*\([^;]*\);\n", re.M)


def parameter(key, transition):
    edge, source, output = key
    return "_".join(["delay", *([edge] if edge else []), source, output, transition])


def parameter_paths(block, keys):
    statements = []
    for statement in block.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("$"):
            statements.append(statement)
            continue
        if statement.startswith("ifnone"):
            statement = statement[len("ifnone"):].strip()
        elif statement.startswith("if"):
            depth = 0
            for position in range(statement.index("("), len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            statement = statement[position + 1:].strip()
        match = PATH.match(statement)
        if not match or not statement.endswith("= 0"):
            raise CheckError(f"unparsed timing path: {statement}")
        key = (match.group(1), match.group(2), match.group(3))
        if key in keys:
            continue
        keys.append(key)
        statements.append(f"{statement[:-1]}({parameter(key, 'rise')}, {parameter(key, 'fall')})")
    return "\n" + "".join(f"\t\t{statement};\n" for statement in statements) + "\t"


def cell_models(build, flow_home):
    files, names = reset_xcheck.kit_models(build, flow_home)
    paths = {}
    initialised = 0
    for path in files:
        text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", path.read_text())

        # Flops and latches start at 0 instead of unknown. State without reset behind a clock gate that
        # is off during reset would otherwise stay unknown and reach the handshake outputs once traffic
        # runs. The four-state reset check covers unknown state after reset. The tables that flag an
        # unknown clock keep their unknown start, so that a clock leaving it at time 0 holds the flop.
        state = r"^primitive altos_(?!\w*_err\b)\w+ \("
        states = re.findall(state, text, re.M)
        text, count = re.subn(rf"({state}[^)]*\);\n\toutput q;\n\treg q;\n.*?)^(\s*)table\n",
                              r"\1\2initial q = 1'b0;\n\2table\n", text, flags=re.M | re.S)
        if count != len(states):
            raise CheckError(f"{count} of {len(states)} state tables in {path.name} initialised")
        initialised += count

        # A data change never changes the state of an edge-triggered flop, so the flop tables also hold
        # it while the clock is unknown. Otherwise data that settles before the clock tree at time 0 turns
        # the flop unknown, which happens at FF.
        text, count = re.subn(r"^(\s*\?\s+)b(\s+\*\s.*)\n", r"\1b\2\n\1x\2\n", text, flags=re.M)
        flops = len(re.findall(r"^primitive altos_dff(?!\w*_err\b)\w* \(", text, re.M))
        if count < flops:
            raise CheckError(f"{count} data rows for {flops} flop tables in {path.name}")

        pieces = []
        last = 0
        for module in MODULE.finditer(text):
            end = text.index("endmodule", module.end())
            keys = []
            body = SPECIFY.sub(lambda match: match.group(1) + parameter_paths(match.group(2), keys) + match.group(3),
                               text[module.end():end])
            declaration = ""
            if keys:
                values = ", ".join(f"{parameter(key, transition)} = 0.0" for key in keys
                                   for transition in ("rise", "fall"))
                declaration = f"\tparameter real {values};\n"
            paths[module.group(1)] = keys
            pieces += [text[last:module.end()], declaration, body]
            last = end
        pieces.append(text[last:])
        path.write_text("".join(pieces))
    if not initialised:
        raise CheckError("no flop or latch state table found in the cell models")
    missing = names - set(paths)
    if missing:
        raise CheckError(f"no module header parsed for {', '.join(sorted(missing)[:5])}")
    return files, names, paths


def macro_models(build, clock_to_output):
    folder = build / "macros"
    folder.mkdir(exist_ok=True)
    files = []
    for name, source in reset_xcheck.MACROS.items():
        text = source.read_text()
        delay = clock_to_output.get(name, 0.0)
        text, count = re.subn(r"\b(rd_out|rdata_out) <= ", rf"\1 <= #{delay:.4f} ", text)
        if count != 1:
            raise CheckError(f"expected one read data assignment in {source.name}, found {count}")
        target = folder / source.name
        target.write_text("`timescale 1ns/1ps\n" + text)
        files.append(target)
        if name in clock_to_output:
            print(f"reset_delay_sim: {name} clock to output {delay * 1000:.1f} ps")
    return files


# NETLIST WITH DELAYS
# Icarus's $sdf_annotate searches the whole flat scope for every cell and wire, which takes hours on
# this netlist, and splits escaped names at their dots. The delays are written into a copy of the
# netlist instead: cell arcs as instance parameters, and each wire delay of at least 0.5 ps as a buf
# primitive in front of its load pin.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SMALLEST_WIRE = 0.0005


def plain(token):
    return token[1:] if token.startswith("\\") else token


def split_pin(name):
    if "/" not in name:
        return None, name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def pin_bit(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def instances_of(text):
    """Master, end of the master name and connections of every instance, by instance name. A connection
    is the text span of each element of its expression, most significant first."""
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    found = {}
    index = 0
    while index < len(tokens):
        end = index
        while end < len(tokens) and tokens[end][0] != ";":
            end += 1
        statement = tokens[index:end]
        index = end + 1
        if len(statement) < 3 or statement[0][0] in KEYWORDS or statement[2][0] != "(":
            continue
        master, name = statement[0], statement[1]
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position][0] == ",":
                position += 1
                continue
            if statement[position][0] != "." or statement[position + 2][0] != "(":
                raise CheckError(f"unparsed connection of {plain(name[0])}")
            pin = statement[position + 1][0]
            depth = 0
            start = position + 2
            for stop in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[stop][0], 0)
                if depth == 0:
                    break
            inner = statement[start + 1:stop]
            elements = []
            if inner and inner[0][0] == "{":
                element = []
                for token in inner[1:-1] + [(",", 0, 0)]:
                    if token[0] == ",":
                        elements.append((element[0][1], element[-1][2]))
                        element = []
                    else:
                        element.append(token)
            elif inner:
                elements.append((inner[0][1], inner[-1][2]))
            connections[pin] = elements
            position = stop + 1
        found[plain(name[0])] = (plain(master[0]), master[2], connections)
    return found


def annotate_netlist(netlist, target, cells, wires, paths, macros):
    widths = {}
    for macro, source in macros.items():
        for high, pin in re.findall(r"\b(?:input|output)\s+logic\s+\[(\d+):0\]\s+(\w+)", source.read_text()):
            widths[(macro, pin)] = int(high) + 1
    text = netlist.read_text()
    found = instances_of(text)
    edits = []
    nets = []
    buffers = []
    unmatched = []

    # Cell arcs
    clock_to_output = {}
    for name, (kind, arcs) in cells.items():
        if name not in found:
            raise CheckError(f"the SDF names {name}, which is not in {netlist.name}")
        master, master_end, _ = found[name]
        if master != kind:
            raise CheckError(f"the SDF gives {name} as {kind}, the netlist as {master}")
        if kind in macros:
            clock_to_output[kind] = max(clock_to_output.get(kind, 0.0), *(max(delay) for delay in arcs.values()))
            continue
        values = {}
        model = paths.get(kind, [])
        for (edge, source, output), delay in arcs.items():
            keys = [key for key in model if key == (edge, source, output)]
            keys = keys or [key for key in model if key[1:] == (source, output) and (edge is None or key[0] is None)]
            if not keys:
                unmatched.append(f"{kind} {(edge + ' ') if edge else ''}{source} -> {output}")
            for key in keys:
                for transition, value in zip(("rise", "fall"), delay):
                    values[parameter(key, transition)] = value
        if values:
            overrides = ", ".join(f".{key}({value:.4f})" for key, value in sorted(values.items()))
            edits.append((master_end, master_end, f" #({overrides})"))
    if unmatched:
        raise CheckError(f"{len(unmatched)} SDF arcs have no path in the cell models, e.g. "
                         + "; ".join(sorted(set(unmatched))[:5]))

    # Instances the SDF leaves out
    untimed = sorted(name for name, (master, _, _) in found.items() if paths.get(master) and name not in cells)
    if untimed:
        raise CheckError(f"the SDF gives no delay for {len(untimed)} instances, e.g. {', '.join(untimed[:3])}")

    # Output ports with a wire delay are driven through a buf from a renamed net
    port_names = set()
    for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if declaration.group(1):
            low, high = sorted((int(declaration.group(1)), int(declaration.group(2))))
            port_names.update(f"{declaration.group(3)}[{bit}]" for bit in range(low, high + 1))
        else:
            port_names.add(declaration.group(3))
    renamed = {}
    loads = []
    for source, load, (rise, fall) in wires:
        if max(rise, fall) < SMALLEST_WIRE:
            continue
        instance, pin = split_pin(load)
        if instance is not None:
            loads.append((instance, pin, rise, fall))
            continue
        if pin not in port_names or pin in renamed:
            raise CheckError(f"the SDF names a wire to {pin}, which is no output port or has two drivers")
        renamed[pin] = f"reset_delay_port_{len(renamed) + 1}"
        nets.append(renamed[pin])
        buffers.append(f" buf #({rise:.4f}, {fall:.4f}) ({pin}, {renamed[pin]});\n")

    # Wires at their load pins
    rewired = set()
    for instance, pin, rise, fall in loads:
        if instance not in found:
            raise CheckError(f"the SDF names a wire to {instance}/{pin}, which is not in {netlist.name}")
        name, bit = pin_bit(pin)
        master, _, connections = found[instance]
        elements = connections.get(name)
        if not elements:
            raise CheckError(f"the SDF names a wire to {instance}/{pin}, which is not connected")
        if bit is None and len(elements) == 1:
            start, end = elements[0]
        elif bit is not None and bit < len(elements) == widths.get((master, name)):
            start, end = elements[len(elements) - 1 - bit]
        else:
            raise CheckError(f"unparsed bus connection at {instance}/{pin}")
        if (start, end) in rewired:
            raise CheckError(f"two wire delays at {instance}/{pin}")
        rewired.add((start, end))
        net = f"reset_delay_wire_{len(rewired)}"
        source = text[start:end]
        source = renamed.get(re.sub(r"\s+", "", source), source)
        nets.append(net)
        buffers.append(f" buf #({rise:.4f}, {fall:.4f}) ({net}, {source} );\n")
        edits.append((start, end, net))
    driven = set()
    for _, _, connections in found.values():
        for elements in connections.values():
            for start, end in elements:
                name = re.sub(r"\s+", "", text[start:end])
                if name in renamed:
                    driven.add(name)
                    if (start, end) not in rewired:
                        edits.append((start, end, renamed[name]))
    if set(renamed) - driven:
        raise CheckError(f"no connection found for output port {sorted(set(renamed) - driven)[0]}")

    # Rewrite
    edits.sort()
    pieces = []
    last = 0
    for start, end, new in edits:
        if start < last:
            raise CheckError(f"overlapping edits in {netlist.name} near character {start}")
        pieces += [text[last:start], new]
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    header = re.search(r"^module bgu\s*\([^;]*\);\n", text, re.M)
    tail = text.rindex("endmodule")
    target.write_text(text[:header.end()] + "".join(f" wire {net};\n" for net in nets) + text[header.end():tail]
                      + "".join(buffers) + text[tail:])
    print(f"reset_delay_sim: {netlist.name}: {len(cells)} cells annotated, {len(rewired)} wire delays at pins, "
          f"{len(renamed)} at output ports")
    return clock_to_output


# SIMULATION
COMPILER_NOTE = re.compile(r"^(\S+):\d+: warning: Timing checks are not supported\.( Delayed reference and data "
                           r"signals become copies of the original reference and data signals\.)?$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")
READY = re.compile(r"^GLS READY (\d+\.\d+) ns$")
PORT = re.compile(r"^GLS PORT (\w+) fall (-?\d+\.\d+) deadline (-?\d+\.\d+)$")
BACK = re.compile(r"^GLS BACK (\d+) cycles$")


def compile_bench(build, netlist, models):
    image = build / "bgu_reset_delay.vvp"
    image.unlink(missing_ok=True)
    timescale = build / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    command = ["iverilog", "-g2012", "-gspecify", "-o", str(image), "-s", "bgu_reset_delay_tb", str(BENCH),
               str(timescale), str(netlist), *map(str, models)]
    started = time.monotonic()
    result = run(command, build / "iverilog.log", COMPILE_TIME_LIMIT)
    output = []
    for line in (result.stdout + result.stderr).strip().splitlines():
        match = COMPILER_NOTE.match(line)
        if not (match and Path(match.group(1)).parent == build / "cells"):
            output.append(line)
    if result.returncode != 0 or output or not image.is_file():
        raise CheckError("iverilog failed\n" + "\n".join(output[:20]))
    print(f"reset_delay_sim: iverilog {time.monotonic() - started:.0f} s")
    return image


def simulate(build, image, budgets, offset_ps, pulse_ps, limit):
    log = build / "runs" / f"pulse_{pulse_ps}_offset_{offset_ps:03d}.log"
    command = ["vvp", "-n", str(image), f"+offset={offset_ps / 1000:.4f}", f"+pulse={pulse_ps / 1000:.4f}"]
    command += [f"+budget_{port}={budgets[port] / 1000:.4f}" for port in PORTS]
    command.append(f"+latency={budgets['latency'] / 1000:.4f}")
    started = time.monotonic()
    record = {"offset": offset_ps, "pulse": pulse_ps, "failures": [], "ports": {}}
    try:
        result = run(command, log, limit, cwd=build)
    except CheckError as error:
        record["failures"].append(str(error))
        record["seconds"] = time.monotonic() - started
        return record
    record["seconds"] = time.monotonic() - started
    verdict = False
    for line in (result.stdout + result.stderr).splitlines():
        line = line.strip()
        if not line or FINISH.match(line) or READY.match(line):
            continue
        port = PORT.match(line)
        back = BACK.match(line)
        if port:
            record["ports"][port.group(1)] = (float(port.group(2)) * 1000, float(port.group(3)) * 1000)
        elif back:
            record["back"] = int(back.group(1))
        elif line.startswith("GLS FAIL "):
            record["failures"].append(line[len("GLS FAIL "):])
        elif line == "GLS PASS":
            verdict = True
        else:
            record["failures"].append(f"unparsed simulator line: {line}")
    if result.returncode != 0:
        record["failures"].append(f"vvp exited with {result.returncode}")
    if verdict and record["failures"]:
        record["failures"].append("GLS PASS printed next to failures")
    if not verdict and not record["failures"]:
        record["failures"].append("the bench did not finish with GLS PASS")
    if not record["failures"] and sorted(record["ports"]) != sorted(PORTS):
        record["failures"].append("the bench reported " + (", ".join(sorted(record["ports"])) or "no port"))
    return record


def report(corner, pulse_ps, records):
    reset = f"{pulse_ps}-ps pulse" if pulse_ps else "long reset"
    print(f"reset_delay_sim: {corner}, {reset}: fall of each output after rst_n falls, and its margin to the "
          f"deadline (ps)")
    print("  offset  " + "  ".join(f"{port:>20}" for port in PORTS) + "  result")
    worst = {}
    failed = 0
    for record in records:
        cells = []
        for port in PORTS:
            if port in record["ports"]:
                fall, deadline = record["ports"][port]
                cells.append(f"{fall:8.1f} {deadline - fall:+10.1f} ")
                if port not in worst or deadline - fall < worst[port][1]:
                    worst[port] = (fall, deadline - fall, record["offset"])
            else:
                cells.append(f"{'-':>20}")
        failed += bool(record["failures"])
        print(f"  {record['offset']:6d}  " + "  ".join(cells) + ("  ok" if not record["failures"] else "  FAIL"))
    for record in records:
        for failure in record["failures"][:6]:
            print(f"reset_delay_sim: offset {record['offset']} ps: {failure}")

    # The outputs fall without a clk edge, so each falls the same time after rst_n at every offset
    clocked = 0
    for port in PORTS:
        falls = [record["ports"][port][0] for record in records if port in record["ports"]]
        if falls and max(falls) - min(falls) > LARGEST_FALL_SPREAD_PS:
            print(f"reset_delay_sim: {port} falls {min(falls):.1f} to {max(falls):.1f} ps after rst_n, so it "
                  f"waits for a clk edge")
            clocked += 1

    tag = f"_pulse_{pulse_ps}" if pulse_ps else ""
    for port, (fall, margin, offset) in worst.items():
        latest = max(record["ports"][port][0] for record in records if port in record["ports"])
        print(f"FIGURE reset_delay_{corner}{tag}_{port}_fall_ps {latest:.1f}")
        print(f"FIGURE reset_delay_{corner}{tag}_{port}_margin_ps {margin:.1f}")
    seconds = [record["seconds"] for record in records]
    print(f"reset_delay_sim: {corner}, {reset}: {len(records)} offsets, {failed} failed, vvp {min(seconds):.0f} "
          f"to {max(seconds):.0f} s a run")
    return failed + clocked


def check(args):
    reset_xcheck.need_tools(("iverilog", "vvp") if args.sdf else ("openroad", "iverilog", "vvp"))
    reset_xcheck.need_files([BENCH, args.netlist, *reset_xcheck.MACROS.values()])
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / "runs").mkdir(exist_ok=True)
    for log in (build / "runs").glob("*.log"):
        log.unlink()

    # Delays
    sdf = args.sdf.resolve() if args.sdf else write_sdf(args, build)
    reset_xcheck.need_files([sdf])
    budgets = read_budgets(sdf)
    cells, wires = read_sdf(sdf)

    # Models and netlist
    netlist = args.netlist.resolve()
    text, modules = reset_xcheck.inspect(netlist, (), hierarchy=True)
    models, modelled, paths = cell_models(build, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    used = reset_xcheck.masters(text, modules)
    if not used:
        raise CheckError(f"{netlist} has no cell instances")
    _, empty = reset_xcheck.check_models(used, modelled | set(reset_xcheck.MACROS), modules, build)
    print(f"reset_delay_sim: {netlist.name}, {sum(count for count, _ in used.values())} instances "
          f"of {len(used)} cell masters")
    delayed = build / f"{netlist.stem}_{args.corner}.v"
    clock_to_output = annotate_netlist(netlist, delayed, cells, wires, paths, reset_xcheck.MACROS)
    missing = sorted(name for name in reset_xcheck.MACROS if name in used and name not in clock_to_output)
    if missing:
        raise CheckError(f"the SDF gives no clock-to-output for {', '.join(missing)}")
    macros = macro_models(build, clock_to_output)
    image = compile_bench(build, delayed, [*models, empty, *macros])

    # One run per offset of the fall across a clk cycle
    offsets = [round(PERIOD_PS * index / args.offsets) for index in range(args.offsets)]
    failed = 0
    for pulse_ps in args.pulses:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            records = list(pool.map(lambda offset: simulate(build, image, budgets, offset, pulse_ps, args.run_limit),
                                    offsets))
        failed += report(args.corner, pulse_ps, records)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="name of the corner, for the files and figures")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--db", type=Path, help="final database, for the SDF")
    parser.add_argument("--spef", type=Path, help="extracted parasitics of the corner, for the SDF")
    parser.add_argument("--libs", default="", help="Liberty files of the corner, for the SDF")
    parser.add_argument("--platform", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                  / "platforms" / "asap7"))
    parser.add_argument("--sdf", type=Path, help="take this SDF and its .budgets file instead of writing them")
    parser.add_argument("--offsets", type=int, default=32, help="falls of rst_n spread over one clk period")
    parser.add_argument("--pulses", type=int, nargs="+", default=[0],
                        help="widths of the rst_n pulse in ps, 0 for a reset of eight cycles")
    parser.add_argument("--run-limit", type=float, default=1800, help="seconds for one simulation")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()
    if not args.sdf and not (args.db and args.spef and args.libs):
        parser.error("give --db, --spef and --libs, or --sdf")
    if args.offsets < 1 or args.jobs < 1:
        parser.error("--offsets and --jobs must be at least 1")

    try:
        failed = check(args)
    except CheckError as error:
        print(f"reset_delay_sim: FAIL {error}")
        return 1
    if failed:
        print(f"reset_delay_sim: FAIL {args.corner}: {failed} failure{'s' if failed > 1 else ''} of the reset promise")
        return 1
    print(f"reset_delay_sim: PASS {args.corner}: the handshake outputs meet the reset promise at every offset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
