#!/usr/bin/env python3
"""Lane registers of a placed bgu DEF inside their band, with every stray listed and its cause."""
import argparse
import re
import sys

from defread import default_lefs, inside, read_def

LANE = re.compile(r"^[^/]*lane[^/0-9]*([0-9]+)[^/]*/")
REGISTER = re.compile(r"^(DFF|SDF)")
ORDER_TOLERANCE = 0.5
STAGES = [(re.compile(r"/(tap|weight)\b"), 1), (re.compile(r"/partial"), 2), (re.compile(r"/product"), 3),
          (re.compile(r"/sum\b"), 4), (re.compile(r"/lane_value"), 5)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--lanes", type=int, help="lane count; default: from the register names")
    parser.add_argument("--min-share", type=float, default=0.98)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--whole-core", action="store_true", help="bands of the core width")
    args = parser.parse_args()

    design = read_def(args.def_file, args.lef or default_lefs())
    core = design.core

    fence_of = {}
    for group, entry in design.groups.items():
        for member in entry["members"]:
            fence_of[member.replace("\\", "")] = (group, design.regions.get(entry["region"], []))

    registers = [c for c in design.components.values() if REGISTER.match(c.master) and LANE.match(c.name)]
    if not registers:
        print("slice_bands: FAIL no lane registers found")
        sys.exit(1)
    lanes = args.lanes or 1 + max(int(LANE.match(r.name).group(1)) for r in registers)

    # The bands share the run between the banks and the ROB, or the whole core when those are missing
    macros = design.macros()
    banks = [m for m in macros if m.master == "fakeregfile_128x64"]
    rob = [m for m in macros if m.master == "fakeram_256x128"]
    west = max(m.box[2] for m in banks) + args.halo if banks else core[0]
    east = min(m.box[0] for m in rob) - args.halo if rob else core[2]
    if args.whole_core or east <= west:
        west, east = core[0], core[2]
    band = (east - west) / lanes

    strays = []
    stage_columns = {}
    for register in registers:
        lane = int(LANE.match(register.name).group(1))
        x, y = register.centre
        placed_band = int((x - west) // band)
        fence = fence_of.get(register.name.replace("\\", ""))
        for pattern, stage in STAGES:
            if pattern.search(register.name):
                stage_columns.setdefault(lane, {}).setdefault(stage, []).append(x)
                break
        if placed_band == lane:
            continue
        if fence is None:
            cause = "not fenced to a band"
        elif not any(inside((x, y), box) for box in fence[1]):
            distance = min(max(box[0] - x, x - box[2], box[1] - y, y - box[3]) for box in fence[1])
            cause = f"moved {distance:.2f} um out of its fence {fence[0]} by legalization"
        else:
            cause = f"fence {fence[0]} reaches past the band edge"
        strays.append(f"{register.name} lane {lane} at ({x:.2f}, {y:.2f}) in band {placed_band}: {cause}")

    share = 1 - len(strays) / len(registers)
    for stray in strays:
        print(f"slice_bands: stray {stray}")
    for lane in sorted(stage_columns):
        means = [sum(v) / len(v) for _, v in sorted(stage_columns[lane].items())]
        # Legalization moves cells by a site or two, so stages that share columns may trade places by that much
        in_order = all(later >= earlier - ORDER_TOLERANCE for earlier, later in zip(means, means[1:]))
        order = "banks to ROB" if in_order else "OUT OF ORDER"
        print(f"slice_bands: lane {lane} stage columns at x " + " ".join(f"{m:.1f}" for m in means) + f" um, {order}")
    print(f"FIGURE slice_band_share_pct {100 * share:.2f}")
    verdict = "PASS" if share >= args.min_share else "FAIL"
    print(f"slice_bands: {verdict} {len(registers) - len(strays)} of {len(registers)} lane registers "
          f"in their band ({100 * share:.2f}%, at least {100 * args.min_share:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
