#!/usr/bin/env python3
# ============================================================================
# picture_gds.py : small PNG of a level's GDS, partitions included
# ============================================================================

import argparse
from pathlib import Path

import klayout.lay as lay

# signal and grid metals M2 to M7 by their GDS layer, with a colour each
METALS = {20: 0x4060ff, 30: 0xff4040, 40: 0x40c040, 50: 0xffc020, 60: 0x20c0c0, 70: 0xc040c0}


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS file as a small PNG.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(str(args.gds), True)
    view.clear_layers()
    for layer, color in METALS.items():
        node = lay.LayerProperties()
        node.source = f"{layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(str(args.out), args.width, height)
    print(f"picture_gds.py: {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
