#!/usr/bin/env python3
"""Picture of a layout with each memory and the clock gate that drives its
clock pin named, over the placed cells, as SVG. Where the DEF holds routed
wires, the gated clock nets are drawn.

Usage: gate_picture.py DEF OUT.svg LEF...
"""

import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
WIDTH = 1600
GATE = "#d62728"
WIRE = "#ff7f0e"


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
    boxes = {}
    masters = {}
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if FILL.match(master):
            continue
        if master not in size:
            sys.exit(f"gate_picture: no LEF gives the size of {master}")
        width, tall = size[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        boxes[name] = (float(match.group(3)) / units, float(match.group(4)) / units, width, tall)
        masters[name] = master

    # memories and their gates, from the nets that join a GCLK pin to a clk pin
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    gated = []
    for entry in nets.split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", entry)
        gates = [inst.replace("\\", "") for inst, pin in pins if pin == "GCLK"]
        clocked = [inst.replace("\\", "") for inst, pin in pins if pin == "clk" and masters.get(inst.replace("\\", ""), "").startswith("fakeram")]
        if gates and clocked:
            wires = re.findall(r"(?:ROUTED|NEW) (M\d)[^(]*((?:\( [-\d* ]+\) ?)+)", entry)
            gated.append((gates[0], clocked, wires))
    if not gated:
        sys.exit(f"gate_picture: no memory clock pin driven by a clock gate in {def_file}")

    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def x_of(x):
        return (x - die[0]) * scale

    def y_of(y):
        return (die[3] - y) * scale

    def rect(box, colour, extra=""):
        left, bottom, width, tall = box
        return (f'<rect x="{x_of(left):.1f}" y="{y_of(bottom + tall):.1f}" '
                f'width="{max(width * scale, 1.5):.1f}" height="{max(tall * scale, 1.5):.1f}" fill="{colour}"{extra}/>')

    def label(x, y, words, colour="black", size=15):
        return f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans" font-size="{size}" fill="{colour}">{words}</text>'

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height + 40}">',
             f'<rect width="{WIDTH}" height="{height + 40}" fill="white"/>']
    memories = [name for name in boxes if masters[name].startswith("fakeram")]
    lines += [rect(box, "#d0d0d0") for name, box in boxes.items() if name not in memories]
    for name in memories:
        lines.append(rect(boxes[name], "#8c8c8c", ' stroke="black"'))
        left, bottom, width, tall = boxes[name]
        lines.append(label(x_of(left) + 4, y_of(bottom + tall / 2), name.replace(".u_macro", ""), "white", 16))
    for gate, clocked, wires in gated:
        for layer, points in wires:
            coords = []
            last = [0.0, 0.0]
            for point in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", points):
                last = [last[i] if value == "*" else float(value) / units for i, value in enumerate(point)]
                coords.append(f"{x_of(last[0]):.1f},{y_of(last[1]):.1f}")
            if len(coords) > 1:
                lines.append(f'<polyline points="{" ".join(coords)}" fill="none" stroke="{WIRE}" stroke-width="3"/>')
        left, bottom, width, tall = boxes[gate]
        centre_x, centre_y = x_of(left + width / 2), y_of(bottom + tall / 2)
        lines.append(f'<rect x="{centre_x - 6:.1f}" y="{centre_y - 6:.1f}" width="12" height="12" fill="{GATE}" stroke="black"/>')
        lines.append(label(centre_x + 9, centre_y - 8, gate.replace(".u_icg", ""), GATE, 14))
    lines.append(f'<rect x="10" y="{height + 12}" width="16" height="16" fill="{GATE}"/>')
    lines.append(label(32, height + 26, f"memory clock gates ({len(gated)}), each beside its memory's clock pin", "black", 16))
    if any(wires for _, _, wires in gated):
        lines.append(f'<rect x="620" y="{height + 18}" width="24" height="4" fill="{WIRE}"/>')
        lines.append(label(650, height + 26, "gated clock nets, routed", "black", 16))
    lines.append("</svg>")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
