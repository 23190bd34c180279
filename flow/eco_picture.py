#!/usr/bin/env python3
"""Picture of the ECO's new cells over the placed cells of a window of the layout, as SVG."""

import re
import sys

GROUPS = (
    ("copies and their D gates", re.compile(r"^(context_counts\[|eco_count_d_)"), "#d62728"),
    ("selection", re.compile(r"^eco_count_(address|select|pair|selected)_"), "#ff7f0e"),
    ("register side", re.compile(r"^eco_(read|write|rdata|rresp|bresp)_"), "#1f77b4"),
    ("gate, enable, reset", re.compile(r"^(u_count_|eco_count_(solve|enable))"), "#9467bd"),
)
REPAIR = ("repair buffers", "#2ca02c")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    def_file, cells_file, area, out_file = sys.argv[1:5]
    lef_files = sys.argv[5:]
    x0, y0, x1, y1 = (float(value) for value in area.split())
    size = sizes(lef_files)
    added = {line.split()[0] for line in open(cells_file) if line.strip() and not line.startswith("#")}

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    scale = 1600 / (x1 - x0)
    shapes = {name: [] for name, _, _ in GROUPS}
    shapes[REPAIR[0]] = []
    release = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y = match.group(1).replace("\\", ""), match.group(2), float(match.group(3)), float(match.group(4))
        if FILL.match(master) or master not in size:
            continue
        width, height = size[master]
        left, bottom = x / units, y / units
        if left + width < x0 or left > x1 or bottom + height < y0 or bottom > y1:
            continue
        box = (left, bottom, width, height)
        if name in added:
            group = next((label for label, regexp, _ in GROUPS if regexp.match(name)), REPAIR[0])
            shapes[group].append(box)
        else:
            release.append(box)

    def rect(box, colour):
        left, bottom, width, height = box
        return (f'<rect x="{(left - x0) * scale:.1f}" y="{(y1 - bottom - height) * scale:.1f}" '
                f'width="{max(width * scale, 1):.1f}" height="{max(height * scale, 1):.1f}" fill="{colour}"/>')

    width, height = 1600, int((y1 - y0) * scale)
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 40}">',
             f'<rect width="{width}" height="{height + 40}" fill="white"/>']
    lines += [rect(box, "#c8c8c8") for box in release]
    for label, _, colour in GROUPS + (REPAIR[0:1] + (None, REPAIR[1]),):
        lines += [rect(box, colour) for box in shapes[label]]
    legend_x = 10
    for label, _, colour in GROUPS + (REPAIR[0:1] + (None, REPAIR[1]),):
        lines.append(f'<rect x="{legend_x}" y="{height + 12}" width="16" height="16" fill="{colour}"/>')
        lines.append(f'<text x="{legend_x + 22}" y="{height + 26}" font-family="DejaVu Sans" font-size="16">'
                     f'{label} ({len(shapes[label])})</text>')
        legend_x += 300
    lines.append("</svg>")
    open(out_file, "w").write("\n".join(lines) + "\n")
    print(f"{sum(len(boxes) for boxes in shapes.values())} new cells and {len(release)} release cells drawn")


if __name__ == "__main__":
    main()
