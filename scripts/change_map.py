"""Draws the nets that a metal change rerouted as SVG over the level's die and macros, each wire in
its layer's colour, and frames and names each spare cell that the change used, from the changed
DEF and the change's report (lines 'spare NAME MASTER' and 'net NAME ...')."""
import argparse
import os
import re
from xml.sax.saxutils import escape

COLOURS = {"M1": "#808080", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c", "M5": "#9467bd",
           "M6": "#8c564b", "M7": "#e377c2"}
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
TITLE_BAND = 32
LEGEND_BAND = 34
FONT = 'font-family="DejaVu Sans"'
LABEL_SIZE = 13
LABEL_LINE = 16
# A rough width of a DejaVu Sans character in em, used to size label boxes.
CHARACTER_WIDTH = 0.6


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def text_width(text, size):
    return len(text) * size * CHARACTER_WIDTH


# The renderer behind convert draws no stroke, so a frame is four filled bars.
def frame(box, colour, thickness):
    left, top, right, bottom = box
    bars = [(left, top, right - left, thickness), (left, bottom - thickness, right - left, thickness),
            (left, top, thickness, bottom - top), (right - thickness, top, thickness, bottom - top)]
    return ['<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>' % (x, y, width, height, colour)
            for x, y, width, height in bars]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("svg_path")
    parser.add_argument("lef_paths", nargs="*")
    parser.add_argument("--level", help="level in the title, by default the DEF's grandparent folder")
    parser.add_argument("--revision", help="revision in the title, by default the DEF's folder")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.def_path))
    level = arguments.level or os.path.basename(os.path.dirname(folder))
    revision = arguments.revision or os.path.basename(folder)

    text = open(arguments.def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    nets_section = text[text.index("\nNETS"):text.index("\nEND NETS")]

    sizes = {}
    for path in arguments.lef_paths:
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[master] = (float(width), float(height))

    spares, nets = [], []
    for line in open(arguments.report):
        words = line.split()
        if words[:1] == ["spare"]:
            spares.append(words[1])
        elif words[:1] == ["net"]:
            nets.append(words[1])
    if not nets:
        raise SystemExit("%s names no net" % arguments.report)

    scale = 1200.0 / die[2]
    width = die[2] * scale
    height = die[3] * scale

    def y_of(y):
        return TITLE_BAND + height - y * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">' % (width, TITLE_BAND + height + LEGEND_BAND)]
    out.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="white"/>' % (width, TITLE_BAND + height + LEGEND_BAND))
    out.append('<text x="10" y="22" %s font-size="16" font-weight="bold">%s</text>'
               % (FONT, escape("%s %s: rerouted nets by layer and spares used" % (level, revision))))
    out.append('<rect x="0" y="%d" width="%.1f" height="%.1f" fill="#f4f4f4"/>' % (TITLE_BAND, width, height))
    kinds = set()
    for name, master, x, y in re.findall(r"- (\S+) (fakeregfile_\w+|lane|framing) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        kinds.add("macro" if master.startswith("fakeregfile") else "partition")
        block_width, block_height = sizes.get(master, (0.0, 0.0))
        x, y = int(x) / unit, int(y) / unit
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#c8d4e6"/>'
                   % (x * scale, y_of(y + block_height), block_width * scale, block_height * scale))

    # WIRES
    wires = []
    for chunk in nets_section.split("\n    - ")[1:]:
        name, _, body = chunk.partition(" ")
        if name not in nets:
            continue
        for line in body.split("\n"):
            match = re.match(r"\s*(?:\+ ROUTED|NEW|\+ FIXED)\s+(M\d+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points, last = [], None
            for x, y in POINT.findall(rest):
                x = last[0] if x == "*" else int(x) / unit
                y = last[1] if y == "*" else int(y) / unit
                points.append((x, y))
                last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                left, right = sorted((x1 * scale, x2 * scale))
                top, bottom = sorted((y_of(y1), y_of(y2)))
                wires.append((layer, (left - 1.5, top - 1.5, right + 1.5, bottom + 1.5)))
    if not wires:
        raise SystemExit("no wire of the changed nets in %s" % arguments.def_path)

    # Upper layers go on top, as seen from above, so a wire hidden under a parallel one is the lower.
    wires.sort(key=lambda wire: int(wire[0][1:]))
    for layer, (left, top, right, bottom) in wires:
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                   % (left, top, right - left, bottom - top, COLOURS.get(layer, "black")))

    # SPARES USED
    markers = {}
    for name in spares:
        match = re.search(r"- %s (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(name), components)
        if not match:
            raise SystemExit("%s is not in %s" % (name, arguments.def_path))
        cell_width, cell_height = sizes.get(match.group(1), (0.0, 0.0))
        x = (int(match.group(2)) / unit + cell_width / 2) * scale
        y = y_of(int(match.group(3)) / unit + cell_height / 2)
        half = max(cell_width * scale / 2 + 4, 7)
        group = re.match(r"(spare_\d+)_", name)
        markers.setdefault(group.group(1) if group else name, []).append((name, (x - half, y - 7, x + half, y + 7)))
    frames = []
    for group in markers.values():
        boxes = [box for name, box in group]
        if any(overlaps(box, other) for box in boxes for other in boxes if box is not other):
            boxes = [(min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))]
        frames.extend(boxes)
    for box in frames:
        out.extend(frame(box, "black", 2.5))

    # SPARE LABELS
    # Each group gets one box of names, put where it covers the fewest wires and no other label or frame.
    labels = []
    for group in sorted(markers):
        names = sorted(name for name, box in markers[group])
        left = min(box[0] for name, box in markers[group])
        top = min(box[1] for name, box in markers[group])
        right = max(box[2] for name, box in markers[group])
        bottom = max(box[3] for name, box in markers[group])
        label_width = max(text_width(name, LABEL_SIZE) for name in names) + 8
        label_height = LABEL_LINE * len(names) + 6
        best = None
        for gap in (20, 40, 80, 160):
            for across, down in ((1, -1), (-1, -1), (1, 1), (-1, 1), (0, -1), (0, 1), (1, 0), (-1, 0)):
                x = {1: right + gap, -1: left - gap - label_width, 0: (left + right - label_width) / 2}[across]
                y = {1: bottom + gap, -1: top - gap - label_height, 0: (top + bottom - label_height) / 2}[down]
                box = (x, y, x + label_width, y + label_height)
                if x < 2 or y < TITLE_BAND + 2 or box[2] > width - 2 or box[3] > TITLE_BAND + height - 2:
                    continue
                covered = sum(overlaps(box, wire) for layer, wire in wires)
                covered += 1000 * sum(overlaps(box, other) for other, placed in labels)
                covered += 1000 * sum(overlaps(box, other) for other in frames)
                if best is None or covered < best[0]:
                    best = (covered, box)
        if best is None:
            raise SystemExit("no room for the label of %s" % group)
        box = best[1]
        labels.append((box, names))
        start_x = min(max((box[0] + box[2]) / 2, left), right)
        start_y = min(max((box[1] + box[3]) / 2, top), bottom)
        out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="black" stroke-width="1"/>'
                   % (start_x, start_y, min(max(start_x, box[0]), box[2]), min(max(start_y, box[1]), box[3])))
    for box, names in labels:
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="white" fill-opacity="0.85"/>'
                   % (box[0], box[1], box[2] - box[0], box[3] - box[1]))
        for index, name in enumerate(names):
            out.append('<text x="%.1f" y="%.1f" %s font-size="%d">%s</text>'
                       % (box[0] + 4, box[1] + LABEL_LINE * (index + 1) - 1, FONT, LABEL_SIZE, escape(name)))

    # LEGEND
    x = 10.0
    y = TITLE_BAND + height + 10
    for layer in sorted(set(layer for layer, box in wires), key=lambda layer: int(layer[1:])):
        out.append('<rect x="%.1f" y="%.1f" width="28" height="14" fill="%s"/>' % (x, y, COLOURS.get(layer, "black")))
        out.append('<text x="%.1f" y="%.1f" %s font-size="13">%s</text>' % (x + 34, y + 12, FONT, layer))
        x += 34 + text_width(layer, 13) + 14
    out.extend(frame((x, y, x + 14, y + 14), "black", 2.5))
    out.append('<text x="%.1f" y="%.1f" %s font-size="13">spare cell used</text>' % (x + 20, y + 12, FONT))
    x += 20 + text_width("spare cell used", 13) + 14
    if kinds:
        out.append('<rect x="%.1f" y="%.1f" width="28" height="14" fill="#c8d4e6"/>' % (x, y))
        out.append('<text x="%.1f" y="%.1f" %s font-size="13">%s</text>' % (x + 34, y + 12, FONT, " or ".join(sorted(kinds))))
    out.append("</svg>")
    with open(arguments.svg_path, "w") as svg:
        svg.write("\n".join(out) + "\n")
    print("change map: %d nets, %d wire pieces, %d spares" % (len(nets), len(wires), len(spares)))


if __name__ == "__main__":
    main()
