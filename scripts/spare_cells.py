#!/usr/bin/env python3
"""Spare cells of a bgu DEF against the list the flow wrote when it made them: present, unmoved, unused."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from defread import default_lefs, read_def

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
POSITION_TOLERANCE = 0.001


def pin_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[(macro, pin)] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_listing(path):
    spares = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        name, master, x, y, cluster = words
        spares[name] = (master, int(x), int(y), cluster)
    if not spares:
        raise ValueError(f"{path}: no spare cells listed")
    return spares


def port_source(net, ports, loads, pins_of, components, directions):
    """Follow a net back through buffers and inverter pairs to one of the ports, or say where it stops."""
    inverted = False
    for _ in range(64):
        if net in ports:
            return f"inverted {net}" if inverted else net
        drivers = [inst for inst, pin in loads.get(net, [])
                   if inst in components and directions.get((components[inst].master, pin)) == "OUTPUT"]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}"
        master = components[drivers[0]].master
        if not master.startswith(("BUF", "INV")):
            return f"driven by {drivers[0]} ({master})"
        inverted ^= master.startswith("INV")
        net = pins_of[drivers[0]].get("A")
    return "no port within 64 buffers"


def chain_link(net, register, loads, pins_of, components):
    """Follow a scan output forward through buffers to the next scan input; empty when it arrives."""
    driver = register
    for _ in range(32):
        others = [load for load in loads.get(net, []) if load[0] != driver]
        if len(others) != 1:
            return f"drives {others}"
        inst, pin = others[0]
        if pin == "SI" or inst.startswith("scan_out_buffer"):
            return ""
        master = components[inst].master if inst in components else ""
        if not master.startswith(("BUF", "HB")):
            return f"drives {inst}/{pin}"
        driver = inst
        net = pins_of[inst].get("Y")
    return "has no scan input within 32 buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("listing", type=Path, help="spare_cells.txt from the global placement stage")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    try:
        design = read_def(args.def_file, lefs)
        spares = read_listing(args.listing)
    except (OSError, ValueError) as error:
        print(f"spare_cells: FAIL {error}")
        return 1
    directions = pin_directions(lefs)
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, pins in design.net_pins.items():
        for inst, pin in pins:
            inst = inst.replace("\\", "")
            pins_of[inst][pin] = net
            loads[net].append((inst, pin))

    components = {name.replace("\\", ""): cell for name, cell in design.components.items()}
    faults = []
    for name, (master, x, y, cluster) in sorted(spares.items()):
        cell = design.components.get(name)
        if cell is None:
            faults.append(f"{name}: missing")
            continue
        if cell.master != master:
            faults.append(f"{name}: {master} became {cell.master}")
        if abs(cell.x - x / design.units) > POSITION_TOLERANCE or abs(cell.y - y / design.units) > POSITION_TOLERANCE:
            faults.append(f"{name}: moved to ({cell.x:.3f}, {cell.y:.3f})")
        if cell.status not in ("FIRM", "FIXED"):
            faults.append(f"{name}: placement status {cell.status}")

        pins = {pin: direction for (macro, pin), direction in directions.items() if macro == cell.master}
        if not pins:
            faults.append(f"{name}: no LEF pins for {cell.master}")
            continue
        tie_net = None if cluster == "revision" else f"{cluster}_tie_net"
        register = cell.master.startswith("SDFH")
        for pin, direction in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if direction == "SUPPLY":
                continue
            if cell.master.startswith("TIE"):
                others = [load for load in loads.get(net, []) if load[0] != name]
                if cluster == "revision" and others:
                    faults.append(f"{name}: output {pin} drives {others[0][0]}/{others[0][1]}")
                elif cluster != "revision" and net != tie_net:
                    faults.append(f"{name}: output {pin} on {net}, not {tie_net}")
            elif direction == "OUTPUT":
                others = [load for load in loads.get(net, []) if load[0] != name]
                if register and pin == "QN":
                    # A spare register's output is a scan chain link: one scan input or a scan-out buffer, maybe
                    # through hold buffers
                    link = chain_link(net, name, loads, pins_of, components)
                    if link:
                        faults.append(f"{name}: QN on {net} {link}")
                elif others:
                    faults.append(f"{name}: output {pin} drives {others[0][0]}/{others[0][1]}")
            elif register and pin == "CLK":
                source = port_source(net, ("clk", "reg_clk"), loads, pins_of, components, directions)
                if source not in ("clk", "reg_clk"):
                    faults.append(f"{name}: CLK on {net}, {source}, not on a free-running clock")
            elif register and pin == "SE":
                source = port_source(net, ("scan_enable",), loads, pins_of, components, directions)
                if source != "scan_enable":
                    faults.append(f"{name}: SE on {net}, {source}, not from scan_enable")
            elif register and pin == "SI":
                if net is None or net == tie_net:
                    faults.append(f"{name}: SI on {net}, not on a chain")
            elif net != tie_net:
                faults.append(f"{name}: input {pin} on {net}, not {tie_net}")
        if cluster != "revision":
            tie_drivers = [load for load in loads.get(tie_net, []) if load[0].endswith("_tie")]
            if len(tie_drivers) != 1:
                faults.append(f"{name}: {tie_net} has {len(tie_drivers)} tie cells")

    # INVENTORY
    clusters = sorted({cluster for (_, _, _, cluster) in spares.values()})
    kinds = Counter()
    per_cluster = defaultdict(Counter)
    for name, (master, _, _, cluster) in spares.items():
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        kinds[kind] += 1
        per_cluster[cluster][kind] += 1
    print(f"spare_cells: {len(spares)} spare cells in {len(clusters)} clusters")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:10s} {count:5d}")
    for cluster in clusters:
        cells = ", ".join(f"{count} {kind}" for kind, count in sorted(per_cluster[cluster].items()))
        print(f"  {cluster}: {cells}")

    cells = [c for c in design.components.values()
             if c.master not in design.block_masters and not c.master.startswith(PHYSICAL)]
    total_area = sum(c.width * c.height for c in cells)
    spare_area = sum(design.components[name].width * design.components[name].height
                     for name in spares if name in design.components)
    if total_area <= 0:
        faults.append("no standard cells in the DEF")
        total_area = 1.0
    share = 100 * spare_area / total_area
    print(f"spare_cells: {spare_area:.1f} um2 of {total_area:.1f} um2 standard-cell area ({share:.2f}%)")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_pct {share:.2f}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"spare_cells: FAIL {len(faults)} faults")
        return 1
    print("spare_cells: PASS every spare cell present, unmoved, inputs tied and outputs open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
