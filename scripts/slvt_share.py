#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed bgu DEF, held to at most 35%."""
import argparse
import sys

from defread import default_lefs, read_def

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--limit", type=float, default=0.35)
    args = parser.parse_args()

    design = read_def(args.def_file, args.lef or default_lefs())
    cells = [c for c in design.components.values()
             if c.master not in design.block_masters and not c.master.startswith(PHYSICAL)]
    if not cells:
        print("slvt_share: FAIL no standard cells")
        sys.exit(1)
    flavours = {}
    for cell in cells:
        flavour = cell.master.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    unknown = set(flavours) - {"L", "SL", "R"}
    if unknown:
        print(f"slvt_share: FAIL cells of unknown flavour {sorted(unknown)}")
        sys.exit(1)
    share = flavours.get("SL", 0) / len(cells)
    print("slvt_share: " + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))
    print(f"FIGURE slvt_share_pct {100 * share:.1f}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict} {100 * share:.1f}% of {len(cells)} cells are SLVT (limit {100 * args.limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
