#!/usr/bin/env python3
"""Picture of the spare groups over the placed cells and macros of the whole block, as SVG.

Usage: spare_picture.py DEF OUT.svg LEF...
"""

import re
import sys

KINDS = (
    ("logic groups", re.compile(r"^spare_lg\d+_(?!flop)"), "#1f77b4"),
    ("logic groups' flops", re.compile(r"^spare_lg\d+_flop"), "#17becf"),
    ("register groups", re.compile(r"^spare_(rf|sc)\d+_(?!flop)"), "#d62728"),
    ("register groups' flops", re.compile(r"^spare_(rf|sc)\d+_flop"), "#ff9896"),
)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
WIDTH = 1600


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
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, out_file = sys.argv[1:3]
    size = sizes(sys.argv[3:])
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)

    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    design, macros = [], []
    spares = {label: [] for label, _, _ in KINDS}
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if FILL.match(master):
            continue
        if master not in size:
            sys.exit(f"spare_picture: no LEF gives the size of {master}")
        width, tall = size[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (float(match.group(3)) / units, float(match.group(4)) / units, width, tall)
        kind = next((label for label, regexp, _ in KINDS if regexp.match(name)), None)
        if kind:
            spares[kind].append(box)
        elif width > 5 and tall > 5:
            macros.append(box)
        else:
            design.append(box)
    if not any(spares.values()):
        sys.exit(f"spare_picture: no spare cell in {def_file}")

    def rect(box, colour, extra=""):
        left, bottom, width, tall = box
        return (f'<rect x="{(left - die[0]) * scale:.1f}" y="{(die[3] - bottom - tall) * scale:.1f}" '
                f'width="{max(width * scale, 1.5):.1f}" height="{max(tall * scale, 1.5):.1f}" fill="{colour}"{extra}/>')

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height + 40}">',
             f'<rect width="{WIDTH}" height="{height + 40}" fill="white"/>']
    lines += [rect(box, "#d0d0d0") for box in design]
    lines += [rect(box, "#8c8c8c", ' stroke="black"') for box in macros]
    for label, _, colour in KINDS:
        lines += [rect(box, colour) for box in spares[label]]
    legend = 10
    for label, _, colour in KINDS:
        lines.append(f'<rect x="{legend}" y="{height + 12}" width="16" height="16" fill="{colour}"/>')
        lines.append(f'<text x="{legend + 22}" y="{height + 26}" font-family="DejaVu Sans" font-size="16">'
                     f'{label} ({len(spares[label])} cells)</text>')
        legend += 390
    lines.append("</svg>")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
