"""Draws the nets that a metal change rerouted as SVG over the level's die and macros, each wire in
its layer's colour (M2 blue, M3 red, M4 green, M5 purple, swatches in that order below the die),
with a square round each spare cell that the change used, from the changed DEF and the
change's report (lines 'spare NAME MASTER' and 'net NAME ...')."""
import re
import sys

COLOURS = {"M1": "#808080", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c", "M5": "#9467bd",
           "M6": "#8c564b", "M7": "#e377c2"}
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def main(def_path, report_path, svg_path, *lef_paths):
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    nets_section = text[text.index("\nNETS"):text.index("\nEND NETS")]

    sizes = {}
    for path in lef_paths:
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[master] = (float(width), float(height))

    spares, nets = [], []
    for line in open(report_path):
        words = line.split()
        if words[:1] == ["spare"]:
            spares.append(words[1])
        elif words[:1] == ["net"]:
            nets.append(words[1])
    if not nets:
        raise SystemExit("%s names no net" % report_path)

    scale = 1200.0 / die[2]
    height = die[3] * scale

    def y_of(y):
        return height - y * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">' % (die[2] * scale, height + 30)]
    out.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="#f4f4f4" stroke="black"/>' % (die[2] * scale, height))
    for name, master, x, y in re.findall(r"- (\S+) (fakeregfile_\w+|lane|framing) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        width, block_height = sizes.get(master, (0.0, 0.0))
        x, y = int(x) / unit, int(y) / unit
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#c8d4e6" stroke="#5a6e8c"/>'
                   % (x * scale, y_of(y + block_height), width * scale, block_height * scale))

    # WIRES
    drawn = 0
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
            # Wires are drawn as thin rectangles, which every SVG reader fills alike.
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                left, right = sorted((x1 * scale, x2 * scale))
                top, bottom = sorted((y_of(y1), y_of(y2)))
                out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                           % (left - 1.5, top - 1.5, right - left + 3, bottom - top + 3, COLOURS.get(layer, "black")))
                drawn += 1
    if not drawn:
        raise SystemExit("no wire of the changed nets in %s" % def_path)

    # SPARES USED
    for name in spares:
        match = re.search(r"- %s \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(name), components)
        if not match:
            raise SystemExit("%s is not in %s" % (name, def_path))
        x, y = int(match.group(1)) / unit, int(match.group(2)) / unit
        out.append('<rect x="%.1f" y="%.1f" width="16" height="16" fill="none" stroke="black" stroke-width="3"/>'
                   % (x * scale - 8, y_of(y) - 8))

    # LEGEND
    # A swatch of each layer's colour along the bottom, M2 to M5 from the left.
    for index, layer in enumerate(("M2", "M3", "M4", "M5")):
        out.append('<rect x="%d" y="%.0f" width="40" height="14" fill="%s"/>' % (10 + 60 * index, height + 8, COLOURS[layer]))
    out.append("</svg>")
    with open(svg_path, "w") as svg:
        svg.write("\n".join(out) + "\n")
    print("change map: %d nets, %d wire pieces, %d spares" % (len(nets), drawn, len(spares)))


if __name__ == "__main__":
    main(*sys.argv[1:])
