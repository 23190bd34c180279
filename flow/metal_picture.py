#!/usr/bin/env python3
"""Picture of a metal-only ECO in a window of the routed layout, as SVG: the
spares it took, the free spares and the wires of the nets that it touched.

Usage: metal_picture.py DEF USED NETS "X0 Y0 X1 Y1" OUT.svg LEF...
"""

import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_")
LAYERS = {"M1": "#9e9e9e", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd", "M6": "#8c564b",
          "M7": "#e377c2"}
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


def wires(text, names, units):
    """Segments of the named nets, as (layer, x0, y0, x1, y1) in um."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    found = []
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        for layer, start, end in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*([-\d* ]+?)\s*\)\s*\(\s*([-\d* ]+?)\s*\)", entry):
            x0, y0 = (float(value) for value in start.split())
            x1, y1 = (float(a) if a != "*" else float(b) for a, b in zip(end.split(), (x0, y0)))
            found.append((layer, x0 / units, y0 / units, x1 / units, y1 / units))
    return found


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    def_file, used_file, nets_file, area, out_file = sys.argv[1:6]
    size = sizes(sys.argv[6:])
    x0, y0, x1, y1 = (float(value) for value in area.split())
    used = {line.split()[0]: line.split()[3] for line in open(used_file) if line.strip() and not line.startswith("#")}
    touched = {line.strip() for line in open(nets_file) if line.strip()}

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale)
    cells, free, taken = [], [], []
    present = set()
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if name in used:
            present.add(name)
        if FILL.match(master):
            continue
        if master not in size:
            sys.exit(f"metal_picture: no LEF gives the size of {master}")
        width, tall = size[master]
        left, bottom = float(match.group(3)) / units, float(match.group(4)) / units
        if left + width < x0 or left > x1 or bottom + tall < y0 or bottom > y1:
            continue
        box = (left, bottom, width, tall)
        if name in used:
            taken.append(box)
        elif SPARE.match(name):
            free.append(box)
        else:
            cells.append(box)
    missing = set(used) - present
    if missing:
        sys.exit(f"metal_picture: used spares not in the DEF: {sorted(missing)}")
    outside = [name for name in used if name in present] and len(taken) < len(used)
    if outside:
        sys.exit(f"metal_picture: {len(used) - len(taken)} used spares lie outside the window")
    segments = wires(text, touched, units)

    def rect(box, colour, opacity=1.0):
        left, bottom, width, tall = box
        return (f'<rect x="{(left - x0) * scale:.1f}" y="{(y1 - bottom - tall) * scale:.1f}" width="{max(width * scale, 1):.1f}" '
                f'height="{max(tall * scale, 1):.1f}" fill="{colour}" fill-opacity="{opacity}"/>')

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height + 40}">',
             f'<rect width="{WIDTH}" height="{height + 40}" fill="white"/>']
    lines += [rect(box, "#d9d9d9") for box in cells]
    lines += [rect(box, "#9ecae1") for box in free]
    for layer, a, b, c, d in segments:
        lines.append(f'<line x1="{(a - x0) * scale:.1f}" y1="{(y1 - b) * scale:.1f}" x2="{(c - x0) * scale:.1f}" '
                     f'y2="{(y1 - d) * scale:.1f}" stroke="{LAYERS.get(layer, "black")}" stroke-width="2" stroke-opacity="0.8"/>')
    lines += [rect(box, "#d62728") for box in taken]
    legend = [("cells", "#d9d9d9"), ("free spares", "#9ecae1"), (f"spares taken ({len(taken)})", "#d62728")]
    legend += [(f"{layer} wires", colour) for layer, colour in LAYERS.items() if any(s[0] == layer for s in segments)]
    legend_x = 10
    for label, colour in legend:
        lines.append(f'<rect x="{legend_x}" y="{height + 12}" width="16" height="16" fill="{colour}"/>')
        lines.append(f'<text x="{legend_x + 22}" y="{height + 26}" font-family="DejaVu Sans" font-size="16">{label}</text>')
        legend_x += 200
    lines.append("</svg>")
    open(out_file, "w").write("\n".join(lines) + "\n")
    print(f"{len(taken)} spares taken, {len(free)} free spares, {len(cells)} cells and {len(segments)} wire segments "
          f"of {len(touched)} nets drawn")


if __name__ == "__main__":
    main()
