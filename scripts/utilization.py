#!/usr/bin/env python3
"""Cell density of the core, the ROB channels and the lane region of a placed bgu DEF."""
import argparse
import sys

from defread import default_lefs, read_def

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def clipped_area(box, area):
    width = min(box[2], area[2]) - max(box[0], area[0])
    height = min(box[3], area[3]) - max(box[1], area[1])
    return max(width, 0.0) * max(height, 0.0)


def density(design, areas):
    rows = sum(clipped_area(row, area) for row in design.rows for area in areas)
    if rows <= 0:
        return None
    cells = sum(clipped_area(c.box, area) for c in design.components.values() for area in areas
                if c.master not in design.block_masters and not c.master.startswith(PHYSICAL))
    return cells / rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--max-core", type=float, default=0.70)
    parser.add_argument("--max-local", type=float, default=0.80, help="ROB channels and lane region")
    args = parser.parse_args()

    design = read_def(args.def_file, args.lef or default_lefs())
    core = design.core
    macros = design.macros()
    rob = sorted((m for m in macros if m.master == "fakeram_256x128"), key=lambda m: m.x)
    banks = [m for m in macros if m.master == "fakeregfile_128x64"]
    if len(rob) != 4 or not banks:
        print("utilization: FAIL the ROB pairs or the banks are missing")
        sys.exit(1)

    channels = [(a.box[2], a.box[1], b.box[0], a.box[3]) for a, b in (rob[0:2], rob[2:4])]
    lane_region = (max(m.box[2] for m in banks), core[1], rob[0].box[0], core[3])
    areas = [("core", [core], args.max_core), ("rob_channel", channels, args.max_local),
             ("lane_region", [lane_region], args.max_local)]

    failures = 0
    for name, area, limit in areas:
        value = density(design, area)
        if value is None:
            print(f"utilization: FAIL {name} has no rows")
            failures += 1
            continue
        verdict = "ok" if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"utilization: {name} {100 * value:.1f}% (limit {100 * limit:.0f}%) {verdict}")
        print(f"FIGURE density_{name}_pct {100 * value:.1f}")
    print(f"utilization: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
