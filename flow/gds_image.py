#!/usr/bin/env python3
"""Picture of a routed GDS: the signal metals M2 to M7 in the kit's colours."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

from layout_image import draw_key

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
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.active_cellview().layout()
    shown = {}
    for node in view.each_layer():
        words = node.name.split()
        name = words[3] if len(words) > 3 else ""
        node.visible = name in COLOURS and words[-1] == "drawing"
        if node.visible:
            node.fill_color = node.frame_color = COLOURS[name]
            node.dither_pattern = 0
            node.transparent = True
            if node.layer_index() >= 0:
                shown[name] = node.layer_index()
    if not shown:
        raise SystemExit("gds_image: no layer to show")

    # KEY
    # The key goes on a layer number that the kit does not use, below the block
    top = layout.top_cell()
    box = top.dbbox()
    number = 1000
    while layout.find_layer(number, 0) is not None:
        number += 1
    key_layer = layout.layer(db.LayerInfo(number, 0))
    entries = [(shown[name], name) for name in COLOURS if name in shown]
    entries.append((None, "overlaps darken"))
    entries.append((None, f"extent {box.width():.1f} x {box.height():.1f} um, north up"))
    bottom = draw_key(top, key_layer, box.left, box.right, box.bottom, entries)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

    view.max_hier()
    box = db.DBox(box.left - 2, bottom - 2, box.right + 2, box.top + 2)
    view.zoom_box(box)
    height = max(int(args.width * box.height() / box.width()), 200)
    view.save_image(args.png, args.width, height)
    print(f"gds_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
