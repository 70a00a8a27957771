#!/usr/bin/env python3
"""Picture of a placed top from the cell list that scripts/report_top_placed.tcl writes."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# colours by group, in the order of the data flow; groups not named here are grey
COLOURS = {
    "die": "#000000",
    "tile": "#b0b0b0",
    "sram": "#3060c0",
    "tap": "#e0e0e0",
    "input": "#2ca02c",
    "feeder": "#98df8a",
    "strip": "#17becf",
    "channel": "#bcbd22",
    "selector": "#9467bd",
    "unwrap": "#c5b0d5",
    "derotation": "#d62728",
    "slicer": "#ff7f0e",
    "output": "#8c564b",
    "control": "#e377c2",
    "apb": "#1f77b4",
    "loader": "#aec7e8",
    "port": "#000080",
    "repair": "#7f7f7f",
    "top": "#404040",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell list: group x0 y0 x1 y1 in um, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    options = parser.parse_args()

    if not os.path.isfile(options.cells):
        sys.exit(f"top_picture: no file {options.cells}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cpr_top")
    layers = {}
    count = 0
    with open(options.cells) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"top_picture: {options.cells} line {number} is not 'group x0 y0 x1 y1'")
            group = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            if group not in layers:
                layers[group] = layout.layer(len(layers) + 1, 0, group)
            box = db.DBox(x0, y0, x1, y1)
            if group == "die":
                top.shapes(layers[group]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                           db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))
            else:
                top.shapes(layers[group]).insert(box)
            count += 1
    if "die" not in layers or count < 2:
        sys.exit(f"top_picture: {options.cells} holds no die and cells")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    drawing_order = ["tap", "tile", "sram"] + [group for group in layers if group not in ("tap", "tile", "sram", "die")]
    for group in drawing_order + ["die"]:
        if group not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(group) + 1}/0@{index + 1}"
        colour = int(COLOURS.get(group, "#a0a0a0")[1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, int(options.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(options.out, options.width, height)
    if not os.path.isfile(options.out) or os.path.getsize(options.out) == 0:
        sys.exit(f"top_picture: {options.out} was not written")
    print(f"top_picture: {options.out} ({options.width} x {height}), groups {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
