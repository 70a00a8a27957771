#!/usr/bin/env python3
"""Picture of the routed top from its GDS, with the tiles drawn in full."""

import argparse
import os
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of the metals, lowest first, with their colours. M8 and M9 are drawn as outlines, or their
# straps would hide the tiles.
OUTLINED = {"M8", "M9"}
METALS = [
    ("M1", 19, "#d0d0d0"),
    ("M2", 20, "#9ecae1"),
    ("M3", 30, "#a1d99b"),
    ("M4", 40, "#fdae6b"),
    ("M5", 50, "#de2d26"),
    ("M6", 60, "#6a51a3"),
    ("M7", 70, "#31a354"),
    ("M8", 80, "#3182bd"),
    ("M9", 90, "#636363"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        sys.exit(f"top_layout_picture: no file {options.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(options.gds, False)
    view.clear_layers()
    for name, number, colour in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if name in OUTLINED else 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    cell = view.cellview(index).cell
    if cell is None:
        sys.exit(f"top_layout_picture: {options.gds} has no top cell")
    box = cell.dbbox()
    height = max(1, int(options.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(options.out, options.width, height)
    if not os.path.isfile(options.out) or os.path.getsize(options.out) == 0:
        sys.exit(f"top_layout_picture: {options.out} was not written")
    print(f"top_layout_picture: {options.out} ({options.width} x {height}) of {cell.name}")


if __name__ == "__main__":
    main()
