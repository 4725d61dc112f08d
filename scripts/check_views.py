#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ("slow", "typical", "fast")
TOLERANCE_PS = 5.0
LISTED = 8                                  # offenders printed per check
SESSION_SECONDS = 1800

# Pin edges and layers by interface, first match wins
EDGES = (
    (("entry_*", "mem_*"), "south", "M5"),
    (("bev_*",), "north", "M5"),
    (("reg_*", "clk", "rst_n", "scan_*"), "west", "M4"),
)
SUPPLY_LAYER = "M9"
OBSTRUCTED = tuple(f"M{level}" for level in range(1, 10))

# Port groups of the timing report, first match wins
GROUPS = (
    ("south", ("entry_*", "mem_*")),
    ("north", ("bev_*",)),
    ("reset", ("rst_n", "reg_rst_n")),
    ("register", ("reg_*",)),
    ("scan", ("scan_*",)),
)


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, verdict, part, text):
        print(f"{verdict} {part}: {text}", flush=True)

    def check(self, ok, part, text):
        self.line("PASS" if ok else "FAIL", part, text)
        if not ok:
            self.failures += 1
        return ok

    def fail(self, part, text):
        return self.check(False, part, text)

    def note(self, part, text):
        self.line("NOTE", part, text)

    def offenders(self, part, what, items):
        for item in items[:LISTED]:
            self.fail(part, item)
        if len(items) > LISTED:
            self.fail(part, f"{len(items) - LISTED} more {what}")


def base_name(port):
    return port.split("[")[0]


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base_name(port), pattern)
               for pattern in patterns)


def group_of(port):
    for name, patterns in GROUPS:
        if matches(port, patterns):
            return name
    return "other"


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file {path}")
    return path.read_text()


def bits(name, high, low):
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# LEF

class Lef:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}                      # name -> {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}
        self.obstructions = defaultdict(list)


SKIPPED_LEF = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY"}


def read_lef(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    # One statement a line or less; block headers (MACRO, PIN, PORT, OBS, UNITS, END) have no semicolon
    statements = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for piece in line.split(";"):
            if piece.split():
                statements.append((line_number, piece.split()))
    lef = Lef()
    stack = []
    layer = None
    pin = None

    def number(word, line_number):
        try:
            return float(word)
        except ValueError:
            raise CheckError(f"{path}:{line_number}: expected a number, found '{word}'")

    for line_number, words in statements:
        keyword = words[0]
        context = stack[-1] if stack else "library"
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    break
                raise CheckError(f"{path}:{line_number}: END outside any block")
            stack.pop()
            continue
        if context == "units":
            continue
        if keyword in SKIPPED_LEF or keyword.startswith("ANTENNA"):
            continue
        if context == "library" and keyword == "UNITS":
            stack.append("units")
        elif context == "library" and keyword == "MACRO" and len(words) == 2:
            if lef.name is not None:
                raise CheckError(f"{path}:{line_number}: a second MACRO {words[1]}")
            lef.name = words[1]
            stack.append("macro")
        elif context == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            lef.size = (number(words[1], line_number), number(words[3], line_number))
        elif context == "macro" and keyword == "ORIGIN" and len(words) == 3:
            lef.origin = (number(words[1], line_number), number(words[2], line_number))
        elif context == "macro" and keyword == "PIN" and len(words) == 2:
            pin = lef.pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
            stack.append("pin")
        elif context == "macro" and keyword == "OBS" and len(words) == 1:
            layer = None
            stack.append("obs")
        elif context == "pin" and keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = words[1]
        elif context == "pin" and keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif context == "pin" and keyword == "PORT" and len(words) == 1:
            layer = None
            stack.append("port")
        elif context in ("port", "obs") and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif context in ("port", "obs") and keyword == "RECT" and layer:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise CheckError(f"{path}:{line_number}: RECT needs four numbers")
            x0, y0, x1, y1 = (number(value, line_number) for value in values)
            rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if context == "port":
                pin["rects"].append(rect)
            else:
                lef.obstructions[layer].append(rect[1:])
        else:
            raise CheckError(f"{path}:{line_number}: unparsed LEF statement '{' '.join(words)}'")
    if lef.name is None or lef.size is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return lef


# LIBERTY

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("root", "")
    stack = [root]
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if opening:
            group = Group(opening.group(1), unquote(opening.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{line_number}: unbalanced '}}'")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = unquote(simple.group(2))
        elif complex_attribute:
            stack[-1].complex[complex_attribute.group(1)].append(complex_attribute.group(2))
        else:
            raise CheckError(f"{path}:{line_number}: unparsed Liberty line '{line[:60]}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


def numbers(text, path, what):
    try:
        return [float(value) for value in unquote(text).replace('"', "").replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: unreadable {what} '{text[:60]}'")


class Table:
    def __init__(self, index, values):
        self.index = index
        self.values = values

    def at(self, load):
        if len(self.index) < 2:
            return self.values[0]
        segment = 0
        while segment < len(self.index) - 2 and load > self.index[segment + 1]:
            segment += 1
        x0, x1 = self.index[segment], self.index[segment + 1]
        y0, y1 = self.values[segment], self.values[segment + 1]
        return y0 + (load - x0) * (y1 - y0) / (x1 - x0)


class Model:
    def __init__(self):
        self.pins = {}                      # name -> direction
        self.capacitance = {}
        self.supplies = set()
        self.buses = {}                     # name -> (high, low)
        self.clocks = set()
        self.arcs = {}                      # (pin, related, timing_type, edge) -> value or Table


SUPPORTED_ARCS = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}


def read_model(path, cell_name):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    templates = {}
    for template in library.children("lu_table_template"):
        index = template.complex.get("index_1")
        templates[template.name] = numbers(index[0], path, "index") if index else []
    types = {}
    for bus_type in library.children("type"):
        if not {"bit_from", "bit_to"} <= set(bus_type.attributes):
            raise CheckError(f"{path}: type {bus_type.name} has no bit range")
        types[bus_type.name] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))

    model = Model()

    def table(group):
        values = group.complex.get("values")
        if not values:
            raise CheckError(f"{path}: {group.kind} without values")
        index = group.complex.get("index_1")
        axis = numbers(index[0], path, "index") if index else templates.get(group.name, [])
        data = numbers(values[0], path, "values")
        if len(data) != max(len(axis), 1):
            raise CheckError(f"{path}: {group.kind} has {len(data)} values for {len(axis)} loads")
        return Table(axis, data)

    def add_pin(pin, inherited):
        direction = pin.attributes.get("direction", inherited)
        model.pins[pin.name] = direction
        model.capacitance[pin.name] = float(pin.attributes.get("capacitance", 0.0))
        if pin.attributes.get("clock") == "true":
            model.clocks.add(pin.name)
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in SUPPORTED_ARCS:
                raise CheckError(f"{path}: {pin.name} has a {kind} arc, which this check does not compare")
            related = timing.attributes.get("related_pin", pin.name)
            for edge in ("rise", "fall"):
                for attribute in (f"{edge}_constraint", f"cell_{edge}"):
                    for group in timing.children(attribute):
                        key = (pin.name, related, kind, edge)
                        if key in model.arcs:
                            raise CheckError(f"{path}: {pin.name} has two {kind} {edge} arcs from {related}")
                        found = table(group)
                        model.arcs[key] = found if attribute.startswith("cell_") and kind == "rising_edge" \
                            else found.values[0]

    cell = cells[0]
    for pin in cell.children("pin"):
        add_pin(pin, None)
    for bus in cell.children("bus"):
        if bus.children("timing"):
            raise CheckError(f"{path}: bus {bus.name} has arcs of its own")
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise CheckError(f"{path}: bus {bus.name} has no type")
        model.buses[bus.name] = types[bus_type]
        members = [pin.name for pin in bus.children("pin")]
        if sorted(members) != sorted(bits(bus.name, *types[bus_type])):
            raise CheckError(f"{path}: bus {bus.name} holds {len(members)} pins, not the bits of its type")
        for pin in bus.children("pin"):
            add_pin(pin, bus.attributes.get("direction"))
    for supply in cell.children("pg_pin"):
        model.supplies.add(supply.name)
    return model


# VERILOG PORTS

def read_verilog_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    for kind, declaration in re.findall(r"^\s*(input|output|inout)\b([^;]*);", found.group(1), flags=re.M):
        declaration = declaration.replace("wire", " ")
        width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
        names = declaration[width.end():] if width else declaration
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CheckError(f"{path}: unparsed port declaration '{kind} {declaration.strip()}'")
            if width:
                for bit in bits(name, int(width.group(1)), int(width.group(2))):
                    ports[bit] = kind
            else:
                ports[name] = kind
    if not ports:
        raise CheckError(f"{path}: module {module} declares no ports")
    return ports


# BLOCK RECORDS

class Block:
    def __init__(self):
        self.die = None
        self.core = None
        self.ports = {}                     # name -> (direction, signal type)
        self.shapes = defaultdict(list)
        self.mean = {}
        self.latency = {}                   # (clock, edge) -> (min, max)
        self.arrival = defaultdict(dict)    # (port, edge, side) -> {clock: ps}
        self.slack = {}                     # (port, edge, side) -> ps or None
        self.checks = {}                    # (port, edge, side, clock) -> ps
        self.load = {}


def value(text):
    return None if text == "INF" else float(text)


def read_block(path):
    block = Block()
    complete = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        kind, rest = fields[0], fields[1:]
        try:
            if kind == "die":
                block.die = tuple(map(float, rest))
            elif kind == "core":
                block.core = tuple(map(float, rest))
            elif kind == "port":
                block.ports[rest[0]] = (rest[1], rest[2])
            elif kind == "shape":
                block.shapes[rest[0]].append((rest[1], *map(float, rest[2:6])))
            elif kind == "mean":
                block.mean[rest[0]] = float(rest[1])
            elif kind == "latency":
                block.latency[(rest[0], rest[1])] = (float(rest[2]), float(rest[3]))
            elif kind == "arrival":
                block.arrival[tuple(rest[:3])][rest[3]] = float(rest[4])
            elif kind == "slack":
                block.slack[tuple(rest[:3])] = value(rest[3])
            elif kind == "check":
                key = tuple(rest[:4])
                block.checks[key] = max(float(rest[4]), block.checks.get(key, float("-inf")))
            elif kind == "load":
                block.load[rest[0]] = float(rest[1])
            elif kind == "end":
                complete = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{line_number}: unparsed record '{line[:60]}'")
    if not complete:
        raise CheckError(f"{path}: the block session stopped before its last record")
    if block.die is None or not block.ports:
        raise CheckError(f"{path}: no die or ports")
    return block


def run_tool(command, environment, log, what):
    # make exports its command line, so a VIEW_DB given there must not reach a session that reads a netlist
    inherited = {name: text for name, text in os.environ.items() if not name.startswith(("VIEW_", "CHECK_"))}
    try:
        result = subprocess.run(command, env={**inherited, **environment}, capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {SESSION_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith(("[ERROR", "Error:", "Error ", "views_check: ERROR", "views_sdc: ERROR"))]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise CheckError(f"{what} failed ({detail}), log {log}")


def block_session(arguments, build):
    records = build / "block.tsv"
    records.unlink(missing_ok=True)
    spef = Path(arguments.views) / "bgu_slow.spef"
    for path in (Path(arguments.db), spef):
        if not path.is_file():
            raise CheckError(f"no file {path}")
    environment = {
        "VIEW_DB": str(arguments.db), "VIEW_SPEF": str(spef), "VIEW_LIBS": arguments.libs,
        "VIEW_SDC": str(ROOT / "constraints" / "bgu_views.sdc"), "VIEW_PLATFORM": str(arguments.platform),
        "CHECK_RECORDS": str(records),
    }
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "views_check.tcl")],
             environment, build / "block.log", "block session")
    return read_block(records)


# PART 1: ABSTRACT

def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges


def check_lef(report, lef, block):
    part = "lef"
    die_x0, die_y0, die_x1, die_y1 = block.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    report.check(lef.name == "bgu", part, f"macro {lef.name}")
    report.check(abs(lef.size[0] - width) < 1e-3 and abs(lef.size[1] - height) < 1e-3, part,
                 f"SIZE {lef.size[0]:g} BY {lef.size[1]:g} against the die {width:g} x {height:g} um")

    signals = {name for name, (_, kind) in block.ports.items() if kind not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(signals - lef_signals)
    extra = sorted(lef_signals - signals)
    report.offenders(part, "ports without a pin", [f"{name} is a port of the block but no LEF pin" for name in missing])
    report.offenders(part, "pins without a port", [f"{name} is a LEF pin but no port of the block" for name in extra])

    wrong_direction, wrong_shape, misplaced = [], [], []
    spans = defaultdict(list)
    core_x0 = block.core[0] - die_x0
    for name in sorted(signals & lef_signals):
        pin = lef.pins[name]
        direction = block.ports[name][0]
        if pin["direction"] != direction:
            wrong_direction.append(f"{name} is {pin['direction']} in the LEF, {direction} in the block")
        expected = sorted((layer, x0 - die_x0, y0 - die_y0, x1 - die_x0, y1 - die_y0)
                          for layer, x0, y0, x1, y1 in block.shapes[name])
        shapes = sorted((layer, x0 + lef.origin[0], y0 + lef.origin[1], x1 + lef.origin[0], y1 + lef.origin[1])
                        for layer, x0, y0, x1, y1 in pin["rects"])
        if len(shapes) != len(expected) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 1e-3
                for a, b in zip(shapes, expected)):
            wrong_shape.append(f"{name} has shapes {shapes[:2]} in the LEF, {expected[:2]} in the block")
        rule = next(((edge, layer) for patterns, edge, layer in EDGES if matches(name, patterns)), None)
        if rule is None:
            misplaced.append(f"{name} belongs to no edge of the pin plan")
            continue
        for rect in shapes:
            edges = edge_of(rect, width, height)
            if rule[0] not in edges or rect[0] != rule[1]:
                where = "/".join(edges) or "no"
                misplaced.append(f"{name} is on {rect[0]} at the {where} edge, its group belongs on {rule[1]} "
                                 f"at the {rule[0]} edge")
        if shapes:
            along = shapes[0][1] if rule[0] in ("south", "north") else shapes[0][2]
            prefix = base_name(name).split("_")[0] + "_*" if rule[0] != "west" else "ports"
            spans[(rule[0], prefix)].append(along)
    report.offenders(part, "pins of the wrong direction", wrong_direction)
    report.offenders(part, "pins whose shapes differ", wrong_shape)
    report.offenders(part, "pins off their edge or layer", misplaced)
    count = len(signals & lef_signals)
    report.check(not (missing or extra or wrong_direction), part,
                 f"{count} signal pins, the block's ports with their directions")
    report.check(not wrong_shape, part, f"{count} signal pins with the block's pin shapes")
    report.check(not misplaced, part, f"{count} signal pins on their edge and layer (M5 south and north, M4 west)")
    for (edge, prefix), places in sorted(spans.items()):
        offset = core_x0 if edge in ("south", "north") else block.core[1] - die_y0
        axis = "x" if edge in ("south", "north") else "y"
        report.note(part, f"{edge} {prefix}: {len(places)} pins at {axis} = {min(places) - offset:.1f} to "
                          f"{max(places) - offset:.1f} um from the core's {'west' if axis == 'x' else 'south'} edge")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.pins.get(supply)
        if pin is None:
            report.fail(part, f"no supply pin {supply}")
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        report.check(pin["use"] == use and layers == [SUPPLY_LAYER], part,
                     f"{supply} is USE {pin['use']} with {len(pin['rects'])} shapes on "
                     f"{', '.join(layers) or 'no layer'}")

    open_layers = defaultdict(list)
    for layer in OBSTRUCTED:
        rects = lef.obstructions.get(layer, [])
        covers = any(x0 <= 1e-3 and y0 <= 1e-3 and x1 >= lef.size[0] - 1e-3 and y1 >= lef.size[1] - 1e-3
                     for x0, y0, x1, y1 in rects)
        if not covers:
            extent = (min((x0 for x0, _, _, _ in rects), default=0.0), min((y0 for _, y0, _, _ in rects), default=0.0),
                      max((x1 for _, _, x1, _ in rects), default=0.0), max((y1 for _, _, _, y1 in rects), default=0.0))
            open_layers[extent].append(layer)
    for (x0, y0, x1, y1), layers in sorted(open_layers.items()):
        report.fail(part, f"obstructions on {', '.join(layers)} cover only ({x0:g} {y0:g}) to ({x1:g} {y1:g}) of the "
                          f"outline")
    report.check(not open_layers, part, "obstructions over the whole outline on M1 to M9")


# PART 2: PORTS OF THE NETLISTS AND MODELS

LIBERTY_DIRECTION = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def lef_buses(names):
    found = defaultdict(list)
    for name in names:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            found[bit.group(1)].append(int(bit.group(2)))
    return {name: (max(indices), min(indices)) for name, indices in found.items()}


def check_ports(report, lef, views):
    part = "ports"
    signals = {name: pin["direction"] for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    buses = lef_buses(signals)

    def compare(what, ports):
        differences = []
        for name in sorted(set(signals) | set(ports)):
            if name not in ports:
                differences.append(f"{what}: no port {name}")
            elif name not in signals:
                differences.append(f"{what}: port {name} is no LEF pin")
            elif ports[name] != signals[name]:
                differences.append(f"{what}: {name} is {ports[name]}, {signals[name]} in the LEF")
        report.offenders(part, "port differences", differences)
        report.check(not differences, part, f"{what}: {len(signals)} signal ports as in the LEF, "
                                            f"{len(buses)} buses bit for bit")

    for netlist, with_supplies in (("bgu.v", False), ("bgu_pg.v", True)):
        try:
            ports = read_verilog_ports(views / netlist, "bgu")
        except CheckError as error:
            report.fail(part, str(error))
            continue
        ports = {name: kind.upper() for name, kind in ports.items()}
        if with_supplies:
            found = {name for name in ports if name in supplies}
            report.check(found == supplies and all(ports[name] == "INOUT" for name in found), part,
                         f"{netlist}: supply ports {', '.join(sorted(found)) or 'none'} "
                         f"(LEF {', '.join(sorted(supplies))})")
        ports = {name: kind for name, kind in ports.items() if name not in supplies}
        compare(netlist, ports)

    arc_sets = {}
    for corner in CORNERS:
        name = f"bgu_{corner}.lib"
        try:
            model = read_model(views / name, "bgu")
        except CheckError as error:
            report.fail(part, str(error))
            continue
        declared = sorted(pin for pin in model.pins if pin in supplies)
        text = f"{', '.join(declared)} are declared as signal pins, not pg_pin" if declared \
            else "not declared as signal pins"
        report.check(not declared, part, f"{name}: supply pins {text}")
        ports = {pin: LIBERTY_DIRECTION.get(direction, str(direction)) for pin, direction in model.pins.items()
                 if pin not in supplies}
        compare(name, ports)
        arc_sets[corner] = set(model.arcs)
    if "slow" in arc_sets:
        for corner in CORNERS[1:]:
            if corner in arc_sets:
                lost = sorted(arc_sets["slow"] - arc_sets[corner])
                gained = sorted(arc_sets[corner] - arc_sets["slow"])
                items = [f"bgu_{corner}.lib lacks the {kind} {edge} arc of {pin} from {related}"
                         for pin, related, kind, edge in lost]
                items += [f"bgu_{corner}.lib has a {kind} {edge} arc of {pin} from {related} that bgu_slow.lib lacks"
                          for pin, related, kind, edge in gained]
                report.offenders(part, "arc differences", items)
                report.check(not items, part, f"bgu_{corner}.lib has the {len(arc_sets[corner])} arcs of bgu_slow.lib")


# PART 3: MODEL AGAINST THE BLOCK AT SS

def clock_limits(limits):
    clocks = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        hold, setup = entry["uncertainty_ns"]
        for name in names:
            clocks[name] = {"period": entry["period_ns"] * 1000, "setup": setup * 1000, "hold": hold * 1000}
    if not clocks:
        raise CheckError("the limits name no clock of the func mode")
    return clocks


def expected_arcs(block, clocks):
    # write_timing_model gives an input's setup arc S as the path delay to the capturing register less that
    # register's clock latency plus its setup time, and its hold arc H as the clock latency less the shortest
    # path plus the hold time. With the budgets in place the block's own setup slack is T - U - A - S and its
    # hold slack A - U - H, A being the port's arrival (the reference register's latency plus the budget). So
    # each arc follows from the port's arrival and slack, given the clock's period T and uncertainty U.
    expected = {}
    problems = []
    inputs = sorted({key[0] for key in block.arrival if block.ports.get(key[0], ("",))[0] == "INPUT"}
                    | {key[0] for key in block.checks})
    for port in inputs:
        for edge in ("rise", "fall"):
            for side in ("max", "min"):
                launch = block.arrival.get((port, edge, side), {})
                kind = "setup_rising" if side == "max" else "hold_rising"
                if set(launch) == {"unclocked"} or not launch:
                    for (name, check_edge, check_side, clock), found in block.checks.items():
                        if (name, check_edge, check_side) == (port, edge, side):
                            expected[(port, clock, kind, edge)] = found
                    continue
                if len(launch) > 1:
                    problems.append(f"{port} is launched by {', '.join(sorted(launch))}")
                    continue
                clock, arrival = next(iter(launch.items()))
                slack = block.slack.get((port, edge, side))
                if slack is None:
                    continue
                if clock not in clocks:
                    problems.append(f"{port} is launched by {clock}, which the limits do not name")
                    continue
                limit = clocks[clock]
                if side == "max":
                    expected[(port, clock, kind, edge)] = limit["period"] - limit["setup"] - arrival - slack
                else:
                    expected[(port, clock, kind, edge)] = arrival - limit["hold"] - slack
    return expected, problems


def check_timing(report, model, block, clocks, tolerance):
    part = "timing"
    expected, problems = expected_arcs(block, clocks)
    report.offenders(part, "ports that can't be compared", problems)

    # A clock-to-output arc is the launching clock's latency plus the longest path to the port, so it is held to
    # the block's latest arrival there. The timer adds the model pin's own capacitance to whatever the port
    # drives, so the table is read at that plus the SDC's load.
    outputs = {}
    early = []
    for (port, edge, side), launch in block.arrival.items():
        if block.ports.get(port, ("",))[0] != "OUTPUT":
            continue
        for clock, arrival in launch.items():
            if side == "max":
                outputs[(port, clock, "rising_edge", edge)] = arrival
            else:
                early.append((port, clock, edge, arrival))

    differences = defaultdict(list)
    largest = defaultdict(float)
    counted = defaultdict(int)
    keys = set(expected) | set(outputs) | {key for key in model.arcs if key[2] in (
        "setup_rising", "hold_rising", "rising_edge")}
    for key in sorted(keys):
        port, clock, kind, edge = key
        group = (group_of(port), "clock-to-output" if kind == "rising_edge" else "setup and hold")
        block_value = expected.get(key, outputs.get(key))
        arc = model_arc(model, block, port, clock, edge) if kind == "rising_edge" else model.arcs.get(key)
        label = f"{port} {kind} {edge} from {clock}"
        if arc is None:
            differences[group].append(f"{label}: no arc in the model, the block reads {block_value:.1f} ps")
        elif block_value is None:
            differences[group].append(f"{label}: the model has {arc:.1f} ps, the block has no such path")
        else:
            counted[group] += 1
            largest[group] = max(largest[group], abs(arc - block_value))
            if abs(arc - block_value) > tolerance:
                differences[group].append(f"{label}: model {arc:.1f} ps, block {block_value:.1f} ps")
    for group in sorted(set(counted) | set(differences)):
        report.offenders(part, f"{group[0]} arcs", differences[group])
        report.check(not differences[group], part,
                     f"{group[0]} {group[1]}: {counted[group]} arcs against the block, largest difference "
                     f"{largest[group]:.2f} ps (limit {tolerance:g} ps)")

    optimism = [(model_arc(model, block, port, clock, edge) - arrival, port, edge)
                for port, clock, edge, arrival in early if model_arc(model, block, port, clock, edge) is not None]
    if optimism:
        worst = max(optimism)
        report.note(part, f"the model has no early clock-to-output arcs, so hold outside reads the late arc, up to "
                          f"{worst[0]:.1f} ps after the block's earliest arrival ({worst[1]} {worst[2]})")

    for clock in sorted(clocks):
        for edge in ("rise", "fall"):
            found = block.latency.get((clock, edge))
            low = model.arcs.get((clock, clock, "min_clock_tree_path", edge))
            high = model.arcs.get((clock, clock, "max_clock_tree_path", edge))
            if found is None or low is None or high is None:
                report.fail(part, f"{clock} {edge}: clock tree path model {low}/{high} ps, block {found}")
                continue
            ok = abs(low - found[0]) <= tolerance and abs(high - found[1]) <= tolerance
            report.check(ok, part, f"{clock} {edge} clock tree path {low:.1f} to {high:.1f} ps, block sinks "
                                   f"{found[0]:.1f} to {found[1]:.1f} ps")


def model_arc(model, block, port, clock, edge):
    arc = model.arcs.get((port, clock, "rising_edge", edge))
    if arc is None:
        return None
    return arc.at(model.capacitance.get(port, 0.0) + block.load.get(port, 0.0))


# PART 4: WRAPPER TIMED AS THE CHIP WOULD

def budgets(limits):
    found = []
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        found.append((names, [value * 1000 for value in entry["input_ns"]],
                      [value * 1000 for value in entry["output_ns"]]))
    if not found:
        raise CheckError("the limits give no port budgets of the func mode")
    return found


def write_wrapper(build, lef, model, block, clocks, port_budgets, report):
    part = "wrapper"
    signals = {name: pin["direction"] for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    buses = lef_buses(signals)
    declared = sorted({base_name(name) for name in signals})
    lines = [f"module bgu_wrapper ({', '.join(declared)});"]
    for name in declared:
        member = next(port for port in signals if base_name(port) == name)
        width = f" [{buses[name][0]}:{buses[name][1]}]" if name in buses else ""
        lines.append(f"  {signals[member].lower()}{width} {name};")
    lines.append(f"  bgu u_bgu ({', '.join(f'.{name}({name})' for name in declared)});")
    lines.append("endmodule")
    (build / "wrapper.v").write_text("\n".join(lines) + "\n")

    related = defaultdict(set)
    for pin, clock, kind, _ in model.arcs:
        if kind in ("setup_rising", "hold_rising", "rising_edge"):
            related[pin].add(clock)

    # A budget counts from the clock's arrival at the block's reference register, the one nearest the mean
    # arrival. The registers outside are therefore clocked that long after the block's clock pin, at the
    # reference's late arrival in setup and its early one in hold, as the block's own constraints place them.
    # The timer captures outputs with the early arrival in setup, which costs them the spread between the two.
    sdc = []
    insertion = {}
    members = defaultdict(lambda: defaultdict(list))
    unbudgeted = []
    untimed = []
    inconsistent = []
    for port in sorted(signals):
        if port in model.clocks:
            continue
        entry = next(((inputs, outputs) for names, inputs, outputs in port_budgets if matches(port, names)), None)
        if entry is None:
            unbudgeted.append(port)
            continue
        if not related[port]:
            untimed.append(port)
            continue
        if len(related[port]) > 1:
            inconsistent.append(f"{port} is timed against {', '.join(sorted(related[port]))}")
            continue
        clock = next(iter(related[port]))
        direction = signals[port]
        low, high = entry[0] if direction == "INPUT" else entry[1]
        members[direction][(clock, low, high)].append(port)
        if direction == "INPUT":
            for side, budget in (("max", high), ("min", low)):
                for edge in ("rise", "fall"):
                    arrival = block.arrival.get((port, edge, side), {}).get(clock)
                    if arrival is not None:
                        insertion.setdefault((clock, side), []).append((arrival - budget, port))
    for (clock, side), values in sorted(insertion.items()):
        spread = max(value for value, _ in values) - min(value for value, _ in values)
        if spread > 0.01:
            worst = max(values)
            inconsistent.append(f"{clock} {side}: the block's constraints put {worst[1]} {spread:.2f} ps away from "
                                f"the specification's budget")
    report.offenders(part, "budget problems", inconsistent)
    if inconsistent:
        raise CheckError("the block's budgets do not follow the specification's")
    budgeted = sum(len(ports) for ports in members["INPUT"].values())
    report.check(True, part, f"the block's constraints put the specification's budgets on its {budgeted} "
                             f"timed inputs")

    for clock, limit in sorted(clocks.items()):
        if (clock, "max") not in insertion:
            continue
        early = insertion[(clock, "min")][0][0]
        late = insertion[(clock, "max")][0][0]
        sdc += [f"create_clock -name {clock} -period {limit['period']:g} [get_ports {clock}]",
                f"set_propagated_clock [get_clocks {clock}]",
                f"create_clock -name {clock}_outside -period {limit['period']:g}",
                f"set_clock_latency -source -min {early:.3f} [get_clocks {clock}_outside]",
                f"set_clock_latency -source -max {late:.3f} [get_clocks {clock}_outside]",
                f"set_clock_uncertainty -setup {limit['setup']:g} [get_clocks {{{clock} {clock}_outside}}]",
                f"set_clock_uncertainty -hold {limit['hold']:g} [get_clocks {{{clock} {clock}_outside}}]"]
        report.note(part, f"{clock}: registers outside clocked {early:.1f} to {late:.1f} ps after the block's clock "
                          f"pin (the block's reference arrival, mean {block.mean.get(clock, float('nan')):.1f} ps)")
    for direction, command in (("INPUT", "set_input_delay"), ("OUTPUT", "set_output_delay")):
        for (clock, low, high), ports in sorted(members[direction].items()):
            if (clock, "max") not in insertion:
                raise CheckError(f"no reference arrival of {clock} for the budgets of {ports[0]}")
            names = " ".join(sorted(ports))
            sdc.append(f"{command} -clock {clock}_outside -max {high:g} [get_ports {{{names}}}]")
            sdc.append(f"{command} -clock {clock}_outside -min {low:g} [get_ports {{{names}}}]")
    loads = defaultdict(list)
    for port, direction in signals.items():
        if direction == "OUTPUT" and port in block.load:
            loads[block.load[port]].append(port)
    for load, ports in sorted(loads.items()):
        sdc.append(f"set_load {load:g} [get_ports {{{' '.join(sorted(ports))}}}]")
    (build / "wrapper.sdc").write_text("\n".join(sdc) + "\n")
    if unbudgeted:
        report.note(part, f"{len(unbudgeted)} ports have no budget in the specification and are left out: "
                          f"{', '.join(sorted({base_name(port) for port in unbudgeted}))}")
    if untimed:
        report.note(part, f"{len(untimed)} budgeted ports have no arc in the model (constant or unused): "
                          f"{', '.join(sorted({base_name(port) for port in untimed}))}")
    return members


def check_wrapper(report, arguments, build, lef, model, block, clocks, port_budgets):
    part = "wrapper"
    members = write_wrapper(build, lef, model, block, clocks, port_budgets, report)
    records = build / "wrapper.tsv"
    records.unlink(missing_ok=True)
    tech = sorted(Path(arguments.platform).glob("lef/asap7_tech_*.lef"))
    if not tech:
        raise CheckError(f"no technology LEF under {arguments.platform}/lef")
    environment = {
        "TECH_LEF": str(tech[0]), "VIEW_LEF": str(Path(arguments.views) / "bgu.lef"),
        "VIEW_LIB": str(Path(arguments.views) / "bgu_slow.lib"), "WRAPPER_VERILOG": str(build / "wrapper.v"),
        "WRAPPER_SDC": str(build / "wrapper.sdc"), "WRAPPER_RECORDS": str(records),
    }
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "views_wrapper.tcl")],
             environment, build / "wrapper.log", "wrapper session")
    slacks = {}
    complete = False
    for line in read_text(records).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5:
            slacks[tuple(fields[1:4])] = value(fields[4])
        elif fields[0] == "end":
            complete = True
        else:
            raise CheckError(f"{records}: unparsed record '{line[:60]}'")
    if not complete:
        raise CheckError(f"{records}: the wrapper session stopped before its last record")

    for direction in ("INPUT", "OUTPUT"):
        for (clock, low, high), ports in sorted(members[direction].items()):
            label = f"{clock} {direction.lower()}s {', '.join(sorted({base_name(port) for port in ports}))}"
            for side, check in (("max", "setup"), ("min", "hold")):
                found = [(slacks.get((port, edge, side)), port) for port in ports for edge in ("rise", "fall")]
                unconstrained = sorted({port for slack, port in found if slack is None})
                timed = [item for item in found if item[0] is not None]
                own = [block.slack.get((port, edge, side)) for port in ports for edge in ("rise", "fall")]
                own = [slack for slack in own if slack is not None]
                if unconstrained:
                    report.fail(part, f"{label}: {check} not timed at {', '.join(unconstrained[:LISTED])}")
                if not timed:
                    continue
                worst = min(timed)
                text = f"{label} ({len(ports)} ports, budget {high if side == 'max' else low:g} ps): worst {check} " \
                       f"slack {worst[0]:.1f} ps at {worst[1]}"
                if own:
                    text += f", the block's own {min(own):.1f} ps"
                report.check(worst[0] >= 0, part, text)

    # OpenROAD's clock tree builder balances a macro's clock pin by the mean of its rise and fall
    # max_clock_tree_path, unless told -no_insertion_delay
    for clock in sorted(clocks):
        high = [model.arcs.get((clock, clock, "max_clock_tree_path", edge)) for edge in ("rise", "fall")]
        if None in high or clock not in block.mean:
            continue
        shift = sum(high) / 2 - block.mean[clock]
        report.note(part, f"{clock}: a chip tree that balances the clock pin by the model's max_clock_tree_path "
                          f"({sum(high) / 2:.1f} ps) instead of the mean register arrival ({block.mean[clock]:.1f} ps) "
                          f"takes {shift:.1f} ps from every input's setup slack and gives it to the outputs")


# PART 5: MODE SDCS READ WITHOUT THE SIGN-OFF HELPER

MODES = ("func", "shift")
NETLIST_LEFS = ("asap7_tech_1x_*.lef", "asap7sc7p5t_28_L_1x_*.lef", "asap7sc7p5t_28_SL_1x_*.lef")
SLACK_TOLERANCE_PS = 0.01
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_drive",
    "set_load", "set_port_fanout_number", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width",
    "set_clock_gating_check", "set_data_check", "set_max_time_borrow", "set_ideal_network", "group_path",
    "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model", "set_max_area",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
FILE_NAME = re.compile(r"(?:^|[\s{\"\[])(?:/|\./|\.\./|~/)|\.(?:tcl|sdc|lib|lef|def|spef|odb|gds|gz|py)\b")


def sdc_commands(text):
    # Continued lines are joined, comments and blank lines left out
    commands = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(" ".join((pending + line).split()))
        pending = ""
    if pending:
        commands.append(" ".join(pending.split()))
    return commands


def first_word(command):
    return command.split()[0] if command.split() else ""


def plain_sdc_problems(path):
    text = read_text(path)
    problems = []
    if not text.startswith("# Generated by "):
        problems.append(f"{path.name} does not say in its first line that it is generated")
    commands = sdc_commands(text)
    for command in commands:
        word = first_word(command)
        # Braces quote object names, which may hold $ and /
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        queries = sorted(set(re.findall(r"\[\s*([^\s\]]+)", bare)) - SDC_QUERIES)
        if word not in SDC_COMMANDS:
            problems.append(f"{path.name}: '{word}' is no SDC constraint: {command[:80]}")
        elif queries:
            problems.append(f"{path.name}: {word} calls {', '.join(queries)}")
        elif "$" in bare:
            problems.append(f"{path.name}: {word} substitutes a variable: {command[:80]}")
        elif FILE_NAME.search(command):
            problems.append(f"{path.name}: {word} names a file: {command[:80]}")
    if not commands:
        problems.append(f"{path.name} holds no constraint")
    return problems, commands


def sdc_session(arguments, mode, role, sdc, helper_free, chip=False):
    stem = f"sdc_{mode}_{role}"
    records = arguments.build / f"{stem}.tsv"
    written = arguments.build / f"{stem}.sdc"
    log = arguments.build / f"{stem}.log"
    for path in (records, written):
        path.unlink(missing_ok=True)
    if not Path(sdc).is_file():
        raise CheckError(f"no file {sdc}")
    environment = {
        "VIEW_PLATFORM": str(arguments.platform), "VIEW_LIBS": arguments.libs, "VIEW_SDC": str(sdc),
        "CHECK_RECORDS": str(records), "CHECK_SDC": str(written), "CHECK_HELPER_FREE": "1" if helper_free else "0",
    }
    if arguments.db:
        spef = Path(arguments.views) / "bgu_slow.spef"
        if not spef.is_file():
            raise CheckError(f"no file {spef}")
        environment["VIEW_SPEF"] = str(spef)
    tool = "openroad"
    if chip:
        # The chip's own reading: plain OpenSTA on the views' netlist, parasitics and SDC
        tool = "sta"
        environment["VIEW_NETLIST"] = str(Path(arguments.views) / "bgu.v")
    elif arguments.db:
        environment["VIEW_DB"] = str(arguments.db)
    else:
        # Records of an earlier block session: the views' own netlist stands in for the database
        lefs = []
        for pattern in NETLIST_LEFS:
            found = sorted(Path(arguments.platform).glob(f"lef/{pattern}"))
            if not found:
                raise CheckError(f"no LEF {pattern} under {arguments.platform}/lef")
            lefs.append(str(found[-1]))
        environment.update(VIEW_NETLIST=str(Path(arguments.views) / "bgu.v"), VIEW_LEFS=" ".join(lefs))
    command = [tool, "-no_init", "-exit", str(ROOT / "flow" / "views_sdc.tcl")]
    if tool == "openroad":
        command.insert(2, "-no_splash")
    failure = None
    try:
        run_tool(command, environment, log, f"{tool} session on {Path(sdc).name}")
    except CheckError as error:
        failure = error

    # A warning while the SDC is read fails, and is named with the error that it may have led to
    reading = False
    warnings = []
    for line in read_text(log).splitlines() if log.is_file() else []:
        if line.startswith("views_sdc: reading "):
            reading = True
        elif line.startswith("views_sdc: read "):
            reading = False
        elif reading and line.startswith(("[WARNING", "Warning")):
            warnings.append(line)
    if failure and warnings:
        raise CheckError(f"{failure}, after '{warnings[0][:100]}'")
    if failure:
        raise failure
    if warnings:
        raise CheckError(f"{Path(sdc).name} read with {len(warnings)} warnings, the first '{warnings[0][:100]}', "
                         f"log {log}")

    slacks = {}
    worst = {}
    complete = False
    for line in read_text(records).splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 5:
                slacks[tuple(fields[1:4])] = value(fields[4])
            elif fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = value(fields[2])
            elif fields[0] == "end":
                complete = True
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise CheckError(f"{records}: unparsed record '{line[:60]}'")
    if not complete or set(worst) != {"max", "min"}:
        raise CheckError(f"{records}: the session stopped before its last record")
    return slacks, worst, sdc_commands(read_text(written))


def delay_summary(commands):
    delays = [command for command in commands if first_word(command) in ("set_input_delay", "set_output_delay")]
    inputs = sum(first_word(command) == "set_input_delay" for command in delays)
    pins = defaultdict(set)
    referenced = 0
    for command in delays:
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
        if pin:
            referenced += 1
            pins[clock.group(1) if clock else "no clock"].add(pin.group(1))
    return inputs, len(delays) - inputs, referenced, pins


def slack_text(slack):
    return "INF" if slack is None else f"{slack:.2f} ps"


def same_slack(first, second):
    if first is None or second is None:
        return first is None and second is None
    return abs(first - second) <= SLACK_TOLERANCE_PS


def check_mode_sdc(report, arguments, mode):
    part = "sdc"
    view = Path(arguments.views) / f"bgu_{mode}.sdc"
    source = Path(arguments.constraints) / f"bgu_{mode}.sdc"
    source_name = f"{source.parent.name}/{source.name}"
    try:
        problems, commands = plain_sdc_problems(view)
    except CheckError as error:
        report.fail(part, f"{mode}: {error}")
        return
    report.offenders(part, "commands that are not plain SDC", [f"{mode}: {problem}" for problem in problems])
    report.check(not problems, part, f"{mode}: {view.name} says it is generated, and its {len(commands)} commands "
                                     f"are plain SDC that sources, calls or names nothing else")

    try:
        wanted = defaultdict(int)
        for command in sdc_commands(read_text(source)):
            if first_word(command) in SDC_COMMANDS:
                wanted[first_word(command)] += 1
    except CheckError as error:
        report.fail(part, f"{mode}: {error}")
        return
    found = defaultdict(int)
    for command in commands:
        found[first_word(command)] += 1
    lost = sorted(word for word in wanted if not found[word])
    report.check(not lost, part, f"{mode}: {view.name} " +
                 (f"has no {', '.join(lost)} of {source_name}" if lost else
                  f"has every kind of constraint of {source_name}: " +
                  ", ".join(f"{word} {found[word]}" for word in sorted(wanted))))

    # The constraints are read with the helper that they source, the view with none, on the database and again
    # as the chip reads it
    sessions = {}
    with ThreadPoolExecutor(max_workers=3) as pool:
        futures = {"constraints": pool.submit(sdc_session, arguments, mode, "constraints", source, False),
                   "view": pool.submit(sdc_session, arguments, mode, "view", view, True),
                   "chip": pool.submit(sdc_session, arguments, mode, "chip", view, True, True)}
        for role, future in futures.items():
            try:
                sessions[role] = future.result()
            except (CheckError, OSError) as error:
                report.fail(part, f"{mode}: {role}: {error}")
    if "view" in sessions:
        report.check(True, part, f"{mode}: {view.name} loads in a session without the sign-off helper")
    if "constraints" not in sessions or "view" not in sessions:
        report.fail(part, f"{mode}: {view.name} not compared with {source_name}, a session above failed")
        return
    block_slacks, block_worst, block_commands = sessions["constraints"]
    view_slacks, view_worst, view_commands = sessions["view"]

    lacking = list(block_commands)
    added = []
    for command in view_commands:
        if command in lacking:
            lacking.remove(command)
        else:
            added.append(command)
    report.offenders(part, "constraints that differ",
                     [f"{mode}: the view lacks {command[:240]}" for command in lacking] +
                     [f"{mode}: the view adds {command[:240]}" for command in added])
    inputs, outputs, referenced, pins = delay_summary(view_commands)
    block_inputs, block_outputs, block_referenced, _ = delay_summary(block_commands)
    references = "; ".join(f"{clock} from {', '.join(sorted(names))}" for clock, names in sorted(pins.items()))
    report.check(not (lacking or added), part,
                 f"{mode}: {len(view_commands)} constraints read back as from {source_name} "
                 f"({len(block_commands)}), {inputs} input and {outputs} output delays ({block_inputs} and "
                 f"{block_outputs}), {referenced} with a reference pin ({block_referenced}): {references or 'none'}")

    differing = slack_differences(mode, (view_slacks, view_worst, "with the view"),
                                  (block_slacks, block_worst, f"with {source_name}"))
    report.offenders(part, "slack differences", differing)
    report.check(not differing, part,
                 f"{mode}: {len(view_slacks)} port slacks and the worst setup ({slack_text(view_worst['max'])}) and "
                 f"hold ({slack_text(view_worst['min'])}) slack as with {source_name} "
                 f"(limit {SLACK_TOLERANCE_PS:g} ps)")

    if "chip" not in sessions:
        return
    chip_slacks, chip_worst, _ = sessions["chip"]
    parasitics = " and bgu_slow.spef" if arguments.db else ""
    differing = slack_differences(mode, (chip_slacks, chip_worst, "in sta"),
                                  (view_slacks, view_worst, "in OpenROAD"))
    report.offenders(part, "slack differences", differing)
    report.check(not differing, part,
                 f"{mode}: {view.name} in sta on bgu.v{parasitics} gives the {len(chip_slacks)} port slacks and the "
                 f"worst slacks of the OpenROAD session (limit {SLACK_TOLERANCE_PS:g} ps)")


def slack_differences(mode, first, second):
    first_slacks, first_worst, first_name = first
    second_slacks, second_worst, second_name = second
    differing = []
    for side, check in (("max", "setup"), ("min", "hold")):
        if not same_slack(first_worst[side], second_worst[side]):
            differing.append(f"{mode}: worst {check} slack {slack_text(first_worst[side])} {first_name}, "
                             f"{slack_text(second_worst[side])} {second_name}")
    for key in sorted(set(first_slacks) | set(second_slacks)):
        if key not in first_slacks or key not in second_slacks:
            differing.append(f"{mode}: {' '.join(key)} has a slack {first_name if key in first_slacks else second_name}"
                             " only")
        elif not same_slack(first_slacks[key], second_slacks[key]):
            differing.append(f"{mode}: {' '.join(key)} slack {slack_text(first_slacks[key])} {first_name}, "
                             f"{slack_text(second_slacks[key])} {second_name}")
    return differing


def check_sdc(report, arguments):
    for mode in MODES:
        check_mode_sdc(report, arguments, mode)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the block they were written from.")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--db", type=Path, help="database the views were written from")
    parser.add_argument("--libs", default="", help="the slow corner's cell and macro Liberty files")
    parser.add_argument("--block", type=Path, help="records of an earlier block session instead of --db")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints", help="the modes' own SDCs")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "bgu.limits.toml")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "views_check")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    arguments = parser.parse_args()
    if not arguments.block and not (arguments.db and arguments.libs):
        parser.error("give --db and --libs, or --block")
    arguments.build.mkdir(parents=True, exist_ok=True)
    views = arguments.views
    report = Report()

    def attempt(part, action, *inputs):
        if any(item is None for item in inputs):
            report.fail(part, "not run, an input above failed")
            return None
        try:
            return action()
        except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            report.fail(part, str(error))
            return None

    if arguments.block:
        block = attempt("block", lambda: read_block(arguments.block))
    else:
        block = attempt("block", lambda: block_session(arguments, arguments.build))
    lef = attempt("lef", lambda: read_lef(views / "bgu.lef"))
    attempt("lef", lambda: check_lef(report, lef, block), lef, block)
    attempt("ports", lambda: check_ports(report, lef, views), lef)
    limits = attempt("limits", lambda: tomllib.loads(read_text(arguments.limits)))
    clocks = attempt("limits", lambda: clock_limits(limits), limits)
    model = attempt("timing", lambda: read_model(views / "bgu_slow.lib", "bgu"))
    attempt("timing", lambda: check_timing(report, model, block, clocks, arguments.tolerance), model, block, clocks)
    port_budgets = attempt("wrapper", lambda: budgets(limits), limits)
    attempt("wrapper", lambda: check_wrapper(report, arguments, arguments.build, lef, model, block, clocks,
                                             port_budgets), lef, model, block, clocks, port_budgets)
    attempt("sdc", lambda: check_sdc(report, arguments))

    if report.failures:
        print(f"views_check: FAIL, {report.failures} failed checks")
        sys.exit(1)
    print("views_check: PASS")


if __name__ == "__main__":
    main()
