"""Compares the routing of two DEF files of one layout, net by net, for the record of a change made
in metal alone: the nets whose wires differ, the metal and via layers that hold a difference, and
the cells whose master, place or orientation differ, which must be none."""
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"\s*- (\S+) (.*?);\s*$", re.S)
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*|\S+\s*)*)")


def sections(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    return components, nets, special


def statements(section):
    found = {}
    for chunk in section.split("\n    - ")[1:]:
        name, _, body = chunk.partition(" ")
        found[name] = body
    return found


def wires(body):
    """Each routed piece of a net as (layer, text), vias by their own name."""
    pieces = set()
    for line in body.split("\n"):
        line = line.strip()
        match = re.match(r"(?:\+ ROUTED|NEW|\+ FIXED)\s+(M\d+)\s+(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        rest = rest.rstrip(" ;")
        via = re.search(r"\)\s+(VIA\w+|\w+_\w+)\s*$", rest)
        if via and not rest.endswith(")"):
            pieces.add((via_layer(via.group(1), layer), rest))
        else:
            pieces.add((layer, rest))
    return pieces


def via_layer(name, bottom):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return "V%s" % match.group(1)
    return "via on " + bottom


def main(before_path, after_path, report_path, within=None):
    before_components, before_nets, before_special = sections(before_path)
    after_components, after_nets, after_special = sections(after_path)
    faults = []
    if statements(before_components) != statements(after_components):
        old = statements(before_components)
        new = statements(after_components)
        changed = [name for name in set(old) | set(new) if old.get(name) != new.get(name)]
        faults.append("%d cells differ in master, place or orientation, such as %s" % (len(changed), sorted(changed)[0]))
    if before_special != after_special:
        faults.append("the supply nets differ")
    old = statements(before_nets)
    new = statements(after_nets)
    layers = defaultdict(int)
    changed = []
    net_layers = {}
    for name in sorted(set(old) | set(new)):
        old_wires = wires(old.get(name, ""))
        new_wires = wires(new.get(name, ""))
        if old_wires == new_wires:
            continue
        changed.append(name)
        net_layers[name] = sorted({layer for layer, _ in old_wires ^ new_wires})
        for layer, _ in old_wires ^ new_wires:
            layers[layer] += 1
    # A range such as M2-M3 allows its metals, the vias between them and the vias down to the pins.
    if within:
        bottom, top = (int(end.lstrip("M")) for end in within.split("-"))
        outside = [layer for layer in layers
                   if not (bottom <= int(layer[1:]) <= top if layer[0] == "M" else bottom - 1 <= int(layer[1:]) < top)]
        if outside:
            faults.append("layers %s lie outside %s" % (" ".join(sorted(outside)), within))
    with open(report_path, "w") as report:
        report.write("nets with other wires %d\n" % len(changed))
        for layer in sorted(layers, key=lambda name: (name[0] == "V", int(re.sub(r"\D", "", name) or 0))):
            report.write("layer %-4s pieces added or removed %d\n" % (layer, layers[layer]))
        for fault in faults:
            report.write("FAIL %s\n" % fault)
        for name in changed:
            report.write("net %s %s\n" % (name, " ".join(net_layers[name])))
    print("changed layers: %d nets, layers %s" % (len(changed), " ".join(sorted(layers))))
    for fault in faults:
        print("FAIL " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
