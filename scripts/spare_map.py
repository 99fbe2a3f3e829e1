"""Draws the spare-cell map of a level as SVG: the die, its macros and partitions, and each spare
group's cells, from the level's a0 DEF and spare report. Given the reports of later changes, it
draws the spares that they used apart from the free ones."""
import argparse
import os
import re
from xml.sax.saxutils import escape

FREE = "#d03020"
USED = "#2050c0"
TITLE_BAND = 32
LEGEND_BAND = 34
FONT = 'font-family="DejaVu Sans"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("report_path")
    parser.add_argument("svg_path")
    parser.add_argument("lef_paths", nargs="*")
    parser.add_argument("--used", action="append", default=[], help="a change's change_nets.rpt, whose spares are drawn as used")
    parser.add_argument("--level", help="level in the title, by default the DEF's grandparent folder")
    parser.add_argument("--revision", help="revision in the title, by default the folders of the --used reports")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    blocks = []
    for name, master, x, y in re.findall(r"- (\S+) (lane|framing|fakeregfile_\w+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        blocks.append((name, master, int(x) / unit, int(y) / unit))
    sizes = {}
    for path in arguments.lef_paths:
        lef = open(path).read()
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S):
            sizes[master] = (float(width), float(height))
    cells = []
    groups = []
    members = {}
    for line in open(arguments.report_path):
        group = re.match(r"group (\S+) at ([\d.]+) ([\d.]+)", line)
        cell = re.match(r"\s+cell (\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)", line)
        if group:
            groups.append((group.group(1), float(group.group(2)), float(group.group(3))))
            members[group.group(1)] = []
        elif cell:
            cells.append((cell.group(1), cell.group(2), float(cell.group(3)), float(cell.group(4))))
            members[groups[-1][0]].append(cell.group(1))

    # SPARES USED
    used = {}
    for path in arguments.used:
        for line in open(path):
            words = line.split()
            if words[:1] != ["spare"]:
                continue
            if words[1] in used:
                raise SystemExit("%s is used by both %s and %s" % (words[1], used[words[1]], path))
            used[words[1]] = path
    unknown = sorted(set(used) - set(name for name, master, x, y in cells))
    if unknown:
        raise SystemExit("%s not in %s" % (" ".join(unknown), arguments.report_path))

    scale = 1200.0 / die[2]
    height = die[3] * scale
    top = TITLE_BAND if arguments.used else 0

    def y_of(y):
        return top + height - y * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">'
           % (die[2] * scale, height + (TITLE_BAND + LEGEND_BAND if arguments.used else 0))]
    if arguments.used:
        folder = os.path.dirname(os.path.abspath(arguments.def_path))
        level = arguments.level or os.path.basename(os.path.dirname(folder))
        revision = arguments.revision or " and ".join(os.path.basename(os.path.dirname(os.path.abspath(path)))
                                                      for path in arguments.used)
        out.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="white"/>'
                   % (die[2] * scale, height + TITLE_BAND + LEGEND_BAND))
        out.append('<text x="10" y="22" %s font-size="16" font-weight="bold">%s</text>'
                   % (FONT, escape("%s after %s: spare cells free and used" % (level, revision))))
    out.append('<rect x="0" y="%d" width="%.1f" height="%.1f" fill="#f4f4f4" stroke="black"/>' % (top, die[2] * scale, height))
    for name, master, x, y in blocks:
        width, block_height = sizes.get(master, (0.0, 0.0))
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#c8d4e6" stroke="#5a6e8c"/>'
                   % (x * scale, y_of(y + block_height), width * scale, block_height * scale))
    for name, master, x, y in cells:
        width = sizes.get(master, (0.3, 0.27))[0]
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                   % (x * scale, y_of(y + 0.27), max(width * scale, 1.5), max(0.27 * scale, 1.5), USED if name in used else FREE))
    for name, x, y in groups:
        out.append('<circle cx="%.1f" cy="%.1f" r="6" fill="none" stroke="#d03020"/>' % (x * scale, y_of(y)))

    # GROUP LABELS
    # Used cells are a few pixels on the top's scale, so each group with used cells is also named with its count.
    if arguments.used:
        for name, x, y in groups:
            count = sum(cell in used for cell in members[name])
            if not count:
                continue
            label_top = y_of(y) + 9
            if label_top + 30 > top + height:
                label_top = y_of(y) - 39
            out.append('<rect x="%.1f" y="%.1f" width="70" height="30" fill="white" fill-opacity="0.85"/>'
                       % (x * scale - 35, label_top))
            out.append('<text x="%.1f" y="%.1f" %s font-size="11" text-anchor="middle">%s</text>'
                       % (x * scale, label_top + 12, FONT, escape(name)))
            out.append('<text x="%.1f" y="%.1f" %s font-size="11" text-anchor="middle">%d/%d used</text>'
                       % (x * scale, label_top + 26, FONT, count, len(members[name])))

    # LEGEND
    if arguments.used:
        y = top + height + 10
        out.append('<rect x="10" y="%.1f" width="14" height="14" fill="%s"/>' % (y, FREE))
        out.append('<text x="30" y="%.1f" %s font-size="13">free spare cell (%d)</text>' % (y + 12, FONT, len(cells) - len(used)))
        out.append('<rect x="200" y="%.1f" width="14" height="14" fill="%s"/>' % (y, USED))
        out.append('<text x="220" y="%.1f" %s font-size="13">used spare cell (%d)</text>' % (y + 12, FONT, len(used)))
        kinds = sorted(set("macro" if master.startswith("fakeregfile") else "partition" for name, master, x, y in blocks))
        if kinds:
            out.append('<rect x="400" y="%.1f" width="28" height="14" fill="#c8d4e6"/>' % y)
            out.append('<text x="434" y="%.1f" %s font-size="13">%s</text>' % (y + 12, FONT, " or ".join(kinds)))
    out.append("</svg>")
    open(arguments.svg_path, "w").write("\n".join(out) + "\n")
    if arguments.used:
        print("spare map: %d groups, %d cells, %d used, %s" % (len(groups), len(cells), len(used), arguments.svg_path))
    else:
        print("spare map: %d groups, %d cells, %s" % (len(groups), len(cells), arguments.svg_path))


if __name__ == "__main__":
    main()
