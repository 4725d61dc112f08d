#!/usr/bin/env python3
"""Standard cells and area per unit from the hierarchical synthesis statistics, macros left out."""
import re
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def parse(text):
    modules = {}
    module = None
    for line in text.splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = header.group(1)
            if module == "design hierarchy":
                break
            modules[module] = {"cells": 0, "area": 0.0, "slvt": 0, "children": {}}
            continue
        if module is None:
            continue
        match = CELL_LINE.match(line)
        if not match:
            continue
        count, area, name = int(match.group(1)), match.group(2), match.group(3)
        if name in ("cells", "submodules", "wires", "ports") or area == "-" and name in modules:
            if area == "-" and name in modules:
                modules[module]["children"][name] = count
            continue
        if name.startswith("fake"):
            continue
        if name in modules or "$" in name:
            modules[module]["children"][name] = modules[module]["children"].get(name, 0) + count
            continue
        modules[module]["cells"] += count
        modules[module]["area"] += float(area)
        if name.endswith("_SL"):
            modules[module]["slvt"] += count
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    entry = modules[name]
    cells, area, slvt = entry["cells"], entry["area"], entry["slvt"]
    for child, count in entry["children"].items():
        if child in modules:
            child_cells, child_area, child_slvt = totals(modules, child, memo)
            cells += count * child_cells
            area += count * child_area
            slvt += count * child_slvt
    memo[name] = (cells, area, slvt)
    return memo[name]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py synth_stat.txt")
    modules = parse(Path(sys.argv[1]).read_text())
    if "bgu" not in modules:
        sys.exit("unit_cells.py: no statistics for module bgu")
    memo = {}
    units = {}
    for child, count in modules["bgu"]["children"].items():
        if child not in modules:
            continue
        unit = child.split("$")[0].lstrip("\\")
        cells, area, slvt = totals(modules, child, memo)
        entry = units.setdefault(unit, [0, 0, 0.0, 0])
        entry[0] += count
        entry[1] += count * cells
        entry[2] += count * area
        entry[3] += count * slvt
    top = modules["bgu"]
    units["bgu (top level)"] = [1, top["cells"], top["area"], top["slvt"]]

    print(f"{'unit':24s} {'instances':>9s} {'cells':>8s} {'area um2':>9s} {'SLVT':>6s}")
    all_cells = all_area = all_slvt = 0
    for unit, (count, cells, area, slvt) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24s} {count:9d} {cells:8d} {area:9.1f} {100 * slvt / max(cells, 1):5.1f}%")
        all_cells += cells
        all_area += area
        all_slvt += slvt
    print(f"{'total':24s} {'':9s} {all_cells:8d} {all_area:9.1f} {100 * all_slvt / max(all_cells, 1):5.1f}%")


if __name__ == "__main__":
    main()
