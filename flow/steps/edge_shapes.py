"""Lists the metal and via shapes that a partition's layout draws outside its outline.

The partition's abstract bounds its obstructions by the outline (flow/steps/abstract.tcl), so that
they leave the approach to the edge pins open. The supply rails on the row boundaries and the via
stacks on them are drawn up to some 0.02 um outside the outline, where the abstract does not show
them to the top's router. The top's route stage reads this list and makes each shape a routing
obstruction of the top (flow/steps/partition_edges.tcl).

    edge_shapes.py --gds BLOCK.gds --cell BLOCK --def BLOCK.def --tech KIT.lyt --out LIST

Each line of the list is LAYER LEFT BOTTOM RIGHT TOP in um, in the partition's own coordinates,
for one rectangle of the part outside the outline, widened to the 0.001 um grid. A last line
counts the rectangles of each layer.
"""

import argparse
import math
import re
import sys

import klayout.db as db


def layer_map(tech_file):
    """LEF layer name -> set of (GDS layer, datatype), from the technology's LEF/DEF layer map."""
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.PIN)? : (\d+)/(\d+)'", open(tech_file).read()):
        found.setdefault(name, set()).add((int(layer), int(datatype)))
    return found


def outline(def_file):
    """The die area of a DEF in um."""
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"edge_shapes: {def_file} has no units or no rectangular die area")
    return [int(value) / int(units.group(1)) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the partition's layout")
    parser.add_argument("--cell", required=True, help="the partition's cell in the GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF, for its outline")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    mapping = layer_map(arguments.tech)
    layers = sorted((name for name in mapping if re.fullmatch(r"[MV][1-9]", name)), key=lambda n: (int(n[1]), n[0]))
    if len(layers) != 18:
        sys.exit(f"edge_shapes: the layer map of {arguments.tech} gives {len(layers)} of the 18 layers M1-M9, V1-V9")
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"edge_shapes: {arguments.gds} has no cell {arguments.cell}")
    unit = layout.dbu
    left, bottom, right, top = outline(arguments.def_file)
    inside = db.Region(db.Box(round(left / unit), round(bottom / unit), round(right / unit), round(top / unit)))

    lines = []
    counts = []
    for name in layers:
        region = db.Region()
        for layer, datatype in sorted(mapping[name]):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(cell.begin_shapes_rec(index))
        outside = (region - inside).merged()
        found = []
        for polygon in outside.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    sys.exit(f"edge_shapes: a shape on {name} outside the outline is not rectilinear "
                             f"at {piece.bbox().to_dtype(unit)}")
                found.append(piece.bbox())
        for box in sorted(found, key=lambda b: (b.bottom, b.left)):
            low = [math.floor(round(value * unit * 1e4) / 10) / 1000 for value in (box.left, box.bottom)]
            high = [math.ceil(round(value * unit * 1e4) / 10) / 1000 for value in (box.right, box.top)]
            lines.append(f"{name} {low[0]:.3f} {low[1]:.3f} {high[0]:.3f} {high[1]:.3f}")
        counts.append(f"{name} {len(found)}")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines + ["# rectangles " + " ".join(counts)]) + "\n")
    print(f"edge_shapes: {arguments.cell}: " + ", ".join(c for c in counts if not c.endswith(" 0")))


if __name__ == "__main__":
    main()
