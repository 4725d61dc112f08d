#!/usr/bin/env python3
"""Version field of a bgu DEF: each bit driven by its RTL tie cell, with the opposite tie cell beside it."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from defread import default_lefs, read_def

ROOT = Path(__file__).resolve().parent.parent
TIE = {1: ("TIEHIx1", "H"), 0: ("TIELOx1", "L")}
ABUTTED = 0.001


def version_value(package):
    match = re.search(r"localparam logic \[7:0\] ID_VERSION = 8'h([0-9A-Fa-f]{2});", package.read_text())
    if not match:
        raise ValueError(f"{package}: no ID_VERSION")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "bgu_pkg.sv")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    try:
        value = version_value(args.package)
        design = read_def(args.def_file, args.lef or default_lefs())
    except (OSError, ValueError) as error:
        print(f"revision_field: FAIL {error}")
        return 1
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, pins in design.net_pins.items():
        for inst, pin in pins:
            inst = inst.replace("\\", "")
            pins_of[inst][pin] = net
            loads[net].append((inst, pin))
    components = {name.replace("\\", ""): cell for name, cell in design.components.items()}

    faults = []
    for bit in range(8):
        level = (value >> bit) & 1
        master, pin = TIE[level]
        name = f"u_regs/u_revision/gen_bit[{bit}].gen_{'high' if level else 'low'}.u_tie"
        cell = components.get(name)
        if cell is None:
            faults.append(f"bit {bit}: no {name}")
            continue
        if not cell.master.startswith(master):
            faults.append(f"bit {bit}: {name} is {cell.master}, not {master}")
        net = pins_of[name].get(pin)
        readers = [load for load in loads.get(net, []) if load[0] != name]
        if not readers:
            faults.append(f"bit {bit}: {name} drives nothing")
        strangers = [load for load in loads.get(net, []) if load[0] != name and load[0].startswith(("TIE", "spare"))]
        if strangers:
            faults.append(f"bit {bit}: {net} also holds {strangers}")

        opposite_master, opposite_pin = TIE[1 - level]
        opposite = components.get(f"spare_revision_{bit}")
        if opposite is None:
            faults.append(f"bit {bit}: no spare_revision_{bit}")
            continue
        if not opposite.master.startswith(opposite_master):
            faults.append(f"bit {bit}: spare_revision_{bit} is {opposite.master}, not {opposite_master}")
        if pins_of[f"spare_revision_{bit}"].get(opposite_pin) is not None and \
                len(loads[pins_of[f"spare_revision_{bit}"][opposite_pin]]) > 1:
            faults.append(f"bit {bit}: spare_revision_{bit} drives a net")
        beside = abs(opposite.y - cell.y) < ABUTTED and (
            abs(opposite.x - (cell.x + cell.width)) < ABUTTED or abs(cell.x - (opposite.x + opposite.width)) < ABUTTED)
        if not beside:
            faults.append(f"bit {bit}: spare_revision_{bit} at ({opposite.x:.3f}, {opposite.y:.3f}) "
                          f"is not beside {name} at ({cell.x:.3f}, {cell.y:.3f})")
        print(f"revision_field: bit {bit} = {level} from {cell.master} at ({cell.x:.3f}, {cell.y:.3f}), "
              f"{len(readers)} loads, {opposite.master} beside it")

    print(f"FIGURE revision_value 0x{value:02x}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"revision_field: FAIL {len(faults)} faults")
        return 1
    print(f"revision_field: PASS version 0x{value:02x} drawn by eight tie cells, each with its opposite beside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
