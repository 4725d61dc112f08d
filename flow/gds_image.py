#!/usr/bin/env python3
"""Picture of a routed GDS: the signal metals M2 to M7 in the kit's colours."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

COLOURS = {"M2": 0x4363d8, "M3": 0x3cb44b, "M4": 0xe6194b, "M5": 0xf58231, "M6": 0x911eb4, "M7": 0x42d4f4}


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
        node.visible = name in COLOURS and words[-1] == "drawing"
        if node.visible:
            node.fill_color = node.frame_color = COLOURS[name]
            node.dither_pattern = 0
            node.transparent = True
        shown += node.visible
    if shown == 0:
        raise SystemExit("gds_image: no layer to show")
    view.max_hier()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(int(args.width * box.height() / box.width()), 200)
    view.save_image(args.png, args.width, height)
    print(f"gds_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
