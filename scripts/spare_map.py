"""Draws the spare-cell map of a level as SVG: the die, its macros and partitions, and each spare
group's cells, from the level's a0 DEF and spare report."""
import re
import sys


def main(def_path, report_path, svg_path):
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    blocks = []
    for name, master, x, y in re.findall(r"- (\S+) (lane|framing|fakeregfile_\w+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        blocks.append((name, master, int(x) / unit, int(y) / unit))
    sizes = {}
    for path in sys.argv[4:]:
        lef = open(path).read()
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S):
            sizes[master] = (float(width), float(height))
    cells = []
    groups = []
    for line in open(report_path):
        group = re.match(r"group (\S+) at ([\d.]+) ([\d.]+)", line)
        cell = re.match(r"\s+cell (\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)", line)
        if group:
            groups.append((group.group(1), float(group.group(2)), float(group.group(3))))
        elif cell:
            cells.append((cell.group(2), float(cell.group(3)), float(cell.group(4))))
    scale = 1200.0 / die[2]
    height = die[3] * scale

    def y_of(y):
        return height - y * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">' % (die[2] * scale, height)]
    out.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="#f4f4f4" stroke="black"/>' % (die[2] * scale, height))
    for name, master, x, y in blocks:
        width, block_height = sizes.get(master, (0.0, 0.0))
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#c8d4e6" stroke="#5a6e8c"/>'
                   % (x * scale, y_of(y + block_height), width * scale, block_height * scale))
    for master, x, y in cells:
        width = sizes.get(master, (0.3, 0.27))[0]
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#d03020"/>'
                   % (x * scale, y_of(y + 0.27), max(width * scale, 1.5), max(0.27 * scale, 1.5)))
    for name, x, y in groups:
        out.append('<circle cx="%.1f" cy="%.1f" r="6" fill="none" stroke="#d03020"/>' % (x * scale, y_of(y)))
    out.append("</svg>")
    open(svg_path, "w").write("\n".join(out) + "\n")
    print("spare map: %d groups, %d cells, %s" % (len(groups), len(cells), svg_path))


if __name__ == "__main__":
    main(*sys.argv[1:4])
