"""Compares one cell of a merged GDS, flattened layer by layer, with the top cell of the GDS that it
should hold and with one that it should not. Exits 1 unless it equals the first and differs from
the second."""
import argparse
import sys

import klayout.db as db


def flat_layers(path, name=None):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name) if name else layout.top_cell()
    if cell is None:
        raise SystemExit("%s has no cell %s" % (path, name))
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = (region, layout.dbu)
    return shapes


def differences(first, second):
    found = []
    for layer in sorted(set(first) | set(second)):
        if layer not in first or layer not in second:
            found.append((layer, "only in one"))
            continue
        region_a, dbu_a = first[layer]
        region_b, dbu_b = second[layer]
        if dbu_a != dbu_b:
            found.append((layer, "database units differ"))
            continue
        xor = region_a ^ region_b
        if not xor.is_empty():
            found.append((layer, "%d shapes differ" % xor.count()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--same", required=True)
    parser.add_argument("--differs", required=True)
    arguments = parser.parse_args()

    merged = flat_layers(arguments.top, arguments.cell)
    same = differences(merged, flat_layers(arguments.same))
    other = differences(merged, flat_layers(arguments.differs))
    print("cell %s of %s: %d layers" % (arguments.cell, arguments.top, len(merged)))
    print("against %s: %s" % (arguments.same, "equal" if not same else "%d layers differ" % len(same)))
    for layer, what in same:
        print("  %d/%d %s" % (layer[0], layer[1], what))
    print("against %s: %s" % (arguments.differs, "equal" if not other else "%d layers differ" % len(other)))
    for layer, what in other:
        print("  %d/%d %s" % (layer[0], layer[1], what))
    if same or not other:
        print("FAIL: the cell is not the one it should be")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
