#!/usr/bin/env python3
"""Layout picture of a placed DEF: cells coloured by unit, macros, and the trial route's congested tiles."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from defread import read_def  # noqa: E402

LANE = re.compile(r"^[^/]*lane[^/0-9]*([0-9]+)[^/]*/")
LANE_COLOURS = [0xe6194b, 0xf58231, 0xffe119, 0xbfef45, 0x3cb44b, 0x42d4f4, 0x4363d8, 0x911eb4]
UNIT_COLOURS = {"u_writeback": 0xf032e6, "u_sorter": 0x9a6324, "u_rob": 0xfabed4, "u_regs": 0xaaffc3,
                "u_fetch": 0x808000, "u_gather": 0xffd8b1, "other": 0x707070, "macro": 0xa9a9a9,
                "congestion": 0xff0000, "die": 0x000000, "key": 0x000000}
KEY_ORDER = ["u_sorter", "u_fetch", "u_gather"] + [f"lane{n}" for n in range(8)] + [
    "u_rob", "u_writeback", "u_regs", "other", "macro", "congestion"]
KEY_LABELS = {"u_sorter": "sorter", "u_fetch": "fetch", "u_gather": "gather", "u_rob": "reorder buffer",
              "u_writeback": "writeback", "u_regs": "register port", "other": "other cells",
              "macro": "SRAM macro", "congestion": "congested gcell"}


def draw_key(cell, text_layer, left, right, top, entries):
    """Swatches and labels in rows below top, wrapped at right; returns the lowest y drawn."""
    generator = db.TextGenerator.default_generator()
    dbu = cell.layout().dbu
    size = (right - left) / 120
    x = left
    y = top - 2 * size
    for layer, label in entries:
        text = generator.text(label.upper(), dbu, size / generator.dheight())
        indent = 0 if layer is None else 1.5 * size
        width = indent + text.bbox().width() * dbu
        if x > left and x + width > right:
            x = left
            y -= 2 * size
        if layer is not None:
            cell.shapes(layer).insert(db.DBox(x, y, x + size, y + size))
        cell.shapes(text_layer).insert(text.moved(round((x + indent) / dbu), round(y / dbu)))
        x += width + 3 * size
    return y - size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    design = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bgu")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
        return layers[name]

    die = design.die
    top.shapes(layer("die")).insert(db.DBox(*die))
    for component in design.components.values():
        if component.master in design.block_masters:
            name = "macro"
        elif component.master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            lane = LANE.match(component.name)
            unit = component.name.split("/")[0]
            name = f"lane{lane.group(1)}" if lane else (unit if unit in UNIT_COLOURS else "other")
        top.shapes(layer(name)).insert(db.DBox(*component.box))

    notes = [f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, north up"]
    if args.congestion and Path(args.congestion).is_file():
        pattern = r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
        for match in re.finditer(pattern, Path(args.congestion).read_text()):
            top.shapes(layer("congestion")).insert(db.DBox(*(float(v) for v in match.groups())))
        if "congestion" not in layers:
            notes.append("no congested gcell")
    elif args.congestion:
        # Global route writes no report when it ends without overflow, so the key says so
        notes.append("no congestion report")
        print(f"layout_image: no congestion report at {args.congestion}")

    # KEY
    entries = []
    for name in KEY_ORDER:
        if name in layers:
            lane = re.match(r"lane(\d)", name)
            entries.append((layers[name], f"lane {lane.group(1)}" if lane else KEY_LABELS[name]))
    entries += [(None, note) for note in notes]
    bottom = draw_key(top, layer("key"), die[0], die[2], die[1], entries)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("bgu").cell_index(), index)
    for name, number in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        lane = re.match(r"lane(\d)", name)
        colour = LANE_COLOURS[int(lane.group(1))] if lane else UNIT_COLOURS[name]
        node.fill_color = colour
        outline = name in ("congestion", "die")
        node.frame_color = colour
        node.dither_pattern = 1 if outline else 0
        node.width = 2 if outline else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, bottom - 2, die[2] + 2, die[3] + 2))
    height = max(int(args.width * (die[3] - bottom + 4) / (die[2] - die[0] + 4)), 200)
    view.save_image(args.png, args.width, height)
    print(f"layout_image: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
