#!/usr/bin/env python3
"""Picture of a routed GDS with the kit's layer colours, supply layers M8 and M9 hidden."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

HIDDEN = ("M8", "M9", "V7", "V8", "V9", "Pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--layers", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    shown = 0
    for node in view.each_layer():
        words = node.name.split()
        name = words[3] if len(words) > 3 else ""
        node.visible = name not in HIDDEN
        shown += node.visible
    if shown == 0:
        raise SystemExit("gds_image: no layer to show")
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(int(args.width * box.height() / box.width()), 200)
    view.save_image(args.png, args.width, height)
    print(f"gds_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
