"""Draws a small window of one or more GDS files side by side as one PNG, M2 to M5 and V1 to V4
(M3 solid red, M2 blue, M4 green and M5 purple hatched, vias black), each panel titled, for
pictures of a place in the layout.

    layout_window.py --centre X Y --size UM --out FILE.png --panel TITLE GDS [--panel TITLE GDS ...]
"""

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# Layer: fill colour and stipple (0 solid, 5 sparse hatch); vias in black
LAYERS = {(20, 0): (0x1f77b4, 5), (30, 0): (0xd62728, 0), (40, 0): (0x2ca02c, 5), (50, 0): (0x9467bd, 5),
          (21, 0): (0x000000, 0), (25, 0): (0x000000, 0), (35, 0): (0x000000, 0), (45, 0): (0x000000, 0)}
PIXELS = 520
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--centre", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--size", type=float, required=True, help="window side in um")
    parser.add_argument("--panel", nargs=2, action="append", required=True, metavar=("TITLE", "GDS"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x, y = arguments.centre
    half = arguments.size / 2
    pictures = []
    with tempfile.TemporaryDirectory() as folder:
        for number, (title, gds) in enumerate(arguments.panel):
            view = lay.LayoutView()
            view.load_layout(gds)
            view.clear_layers()
            for (layer, datatype), (colour, stipple) in LAYERS.items():
                node = lay.LayerProperties()
                node.source = f"{layer}/{datatype}@1"
                node.fill_color = colour
                node.frame_color = colour
                node.dither_pattern = stipple
                view.insert_layer(view.end_layers(), node)
            view.set_config("background-color", "#ffffff")
            view.max_hier()
            view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
            picture = os.path.join(folder, f"panel{number}.png")
            view.save_image(picture, PIXELS, PIXELS)
            labelled = os.path.join(folder, f"labelled{number}.png")
            subprocess.run(["convert", picture, "-background", "white", "-gravity", "north", "-splice", "0x28",
                            "-font", FONT, "-pointsize", "16", "-annotate", "+0+5", title, labelled], check=True)
            pictures.append(labelled)
        subprocess.run(["convert", *pictures, "+append", arguments.out], check=True)


if __name__ == "__main__":
    main()
