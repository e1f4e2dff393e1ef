#!/usr/bin/env python3
# Close-up picture of a streamed layout
#
# Draws M2 (blue, outline), V2 (black), M3 (red), V3 (green) and M4 (cyan, outline) of a GDS around one
# place, with the whole hierarchy, on a white ground. Run with the Python that has the klayout module:
#   python3 scripts/layout_zoom.py --gds build/compositor/final.gds --centre 329.481 203.064 --half-um 0.25 --out x.png

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour, drawn as an outline
LAYERS = [(20, 0x4060FF, True), (25, 0x000000, False), (30, 0xFF3030, False), (35, 0x20A020, False), (40, 0x30C0C0, True)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--centre", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--half-um", type=float, default=0.25)
    parser.add_argument("--pixels", type=int, default=500)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.clear_layers()
    for number, colour, outline in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if outline else 0
        view.insert_layer(view.end_layers(), node)
    x, y = arguments.centre
    half = arguments.half_um
    view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
    view.save_image(arguments.out, arguments.pixels, arguments.pixels)
    print(f"zoom: wrote {arguments.out}, {2 * half:.3f} um square at ({x:.3f}, {y:.3f}) um")


if __name__ == "__main__":
    main()
