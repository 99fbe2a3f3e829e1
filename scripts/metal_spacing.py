"""Measures every gap between metal edges over the whole of a layout, against each layer's minimum spacing.

Sign-off's DRC runs the kit's deck on some windows of a large die, and the deck's spacing rules
leave out gaps at short edges: on M1 to M3 a marker that touches an edge of 36 nm or less, as the
end of an 18 nm wire is, drops out of the minimum spacing rule, on M4 to M7 a rule measures one
direction only, and on M8 and M9 edges of 80 nm or more only. This check takes each metal layer's
minimum spacing from the deck (rule Mn.S.1) and measures the gap between every two edges of the
layer, of any length and in any direction, corner to corner included (Euclidean), over the whole
layout with every cell's shapes merged in. The larger spacings that the kit asks at short edges
(rules Mn.S.2 to Mn.S.5) are not measured here.

    metal_spacing.py --gds FILE --top CELL --deck DECK --report FILE [--threads N]

Exit 0 when no layer has a gap under its spacing, 1 when one has, 2 when the check can't run
(a layer or spacing that the deck does not give, a GDS without the cell).
"""

import argparse
import re
import sys
import time

import klayout.db as db

LAYERS = [f"M{n}" for n in range(1, 10)]
LISTED = 20


def deck_rules(deck):
    """Each metal layer's GDS layer and minimum spacing in nm, read from the kit's deck."""
    try:
        text = open(deck).read()
    except OSError as error:
        sys.stderr.write(f"metal_spacing: {error}\n")
        sys.exit(2)
    rules = {}
    for name in LAYERS:
        layer = re.search(rf"^{name.lower()}\s*=\s*input\((\d+),\s*(\d+)\)", text, re.M)
        spacing = re.search(rf"^{name.lower()}\.space\((\d+(?:\.\d+)?)\.nm[^\n]*\.output\(\"{name}\.S\.1\"", text, re.M)
        if not layer or not spacing:
            sys.stderr.write(f"metal_spacing: the deck {deck} gives no {'layer' if not layer else 'rule ' + name + '.S.1'} for {name}\n")
            sys.exit(2)
        rules[name] = ((int(layer.group(1)), int(layer.group(2))), float(spacing.group(1)))
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, read for layers and spacings")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    rules = deck_rules(arguments.deck)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.stderr.write(f"metal_spacing: {error}\n")
        sys.exit(2)
    top = layout.cell(arguments.top)
    if top is None:
        sys.stderr.write(f"metal_spacing: {arguments.gds} has no cell {arguments.top}\n")
        sys.exit(2)
    unit = layout.dbu
    box = top.dbbox()
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    lines = [f"metal spacing of {arguments.gds}, cell {arguments.top}, "
             f"{box.width():.3f} x {box.height():.3f} um, every edge of every metal layer"]
    failed = 0
    for name in LAYERS:
        (layer, datatype), spacing = rules[name]
        start = time.time()
        index = layout.find_layer(layer, datatype)
        if index is None:
            lines.append(f"PASS  {name:3} no shapes on {layer}/{datatype}")
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        distance = round(spacing / 1000 / unit)
        if abs(distance * unit * 1000 - spacing) > 1e-6:
            sys.stderr.write(f"metal_spacing: {name}'s spacing of {spacing} nm is off the layout's grid\n")
            sys.exit(2)
        pairs = region.space_check(distance)
        pairs.flatten()
        # A gap can come as two edge pairs, one from each side; it counts once.
        places = {}
        for pair in pairs.each():
            key = tuple(sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                               for edge in (pair.first, pair.second)))
            centre = pair.bbox().center()
            places[key] = (pair.distance() * unit * 1000, centre.x * unit, centre.y * unit)
        found = sorted(places.values(), key=lambda item: (item[1], item[2]))
        seconds = time.time() - start
        if found:
            failed += 1
            lines.append(f"FAIL  {name:3} {len(found)} gap{'' if len(found) == 1 else 's'} under {spacing:g} nm, the least {min(f[0] for f in found):.1f} nm "
                         f"({region.count()} shapes, {seconds:.0f} s)")
            for gap, x, y in found[:LISTED]:
                lines.append(f"      {name} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")
        else:
            lines.append(f"PASS  {name:3} no gap under {spacing:g} nm ({region.count()} shapes, {seconds:.0f} s)")

    lines.append(f"{'FAIL' if failed else 'PASS'}  metal spacing: {failed} of {len(LAYERS)} layers with gaps under their spacing")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
