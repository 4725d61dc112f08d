#!/usr/bin/env python3
"""Every listed macro signal pin has a routed wire or via of its net on it, in a routed DEF."""
import re
import sys
from pathlib import Path

TOLERANCE = 12


def route_points(text):
    points = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("routed DEF has no NETS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = []
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            x = y = None
            for token in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", path):
                x = x if token[0] == "*" else int(token[0])
                y = y if token[1] == "*" else int(token[1])
                found.append((x, y))
        points[words[1].replace("\\", "")] = found
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_pin_access.py ROUTED.def macro_pins.txt")
    points = route_points(Path(sys.argv[1]).read_text())
    pins = [line.replace("{", "").replace("}", "").split() for line in Path(sys.argv[2]).read_text().splitlines()
            if line.strip()]
    if not pins:
        print("macro_pin_access: FAIL no macro pins listed")
        sys.exit(1)

    unreached, unconnected, reached = [], [], 0
    for instance, pin, net, x0, y0, x1, y1 in pins:
        if net == "-":
            unconnected.append(f"{instance}/{pin}")
            continue
        x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
        hits = [p for p in points.get(net.replace("\\", ""), [])
                if x0 - TOLERANCE <= p[0] <= x1 + TOLERANCE and y0 - TOLERANCE <= p[1] <= y1 + TOLERANCE]
        if hits:
            reached += 1
        else:
            unreached.append(f"{instance}/{pin} (net {net})")

    for name in unreached:
        print(f"macro_pin_access: not reached {name}")
    for name in unconnected:
        print(f"macro_pin_access: unconnected {name}")
    print(f"FIGURE macro_pins_reached {reached}")
    print(f"FIGURE macro_pins_unreached {len(unreached)}")
    verdict = "PASS" if not unreached else "FAIL"
    print(f"macro_pin_access: {verdict} {reached} of {reached + len(unreached)} connected pins reached, "
          f"{len(unconnected)} pins unconnected")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
