#!/usr/bin/env python3
"""Congestion map from global-route guides: demand over track supply by window.

Usage: congestion_map.py GUIDES DEF TECH_LEF ADJUSTMENT MAP_PPM REPORT [MACRO_LEF...]
"""
import re
import sys
from collections import defaultdict

WINDOW = 4  # gcells a side

guide_path, def_path, tech_path, adjustment, map_path, report_path = sys.argv[1:7]
macro_lefs = sys.argv[7:]
adjustment = float(adjustment)

# track pitch and direction of each routing layer
pitch = {}
direction = {}
layer = None
for line in open(tech_path):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["DIRECTION"] and layer:
        direction[layer] = words[1]
    elif words[:1] == ["PITCH"] and layer:
        pitch[layer] = float(words[1])
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# obstructed layers of each macro master
blocked = {}
master = None
in_obs = False
for path in macro_lefs:
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            blocked[master] = set()
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            blocked[master].add(words[1])

# die, dbu and macro boxes from the DEF
units = 1000
macros = []
sizes = {}
for path in macro_lefs:
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
for name, kind, x, y, orient in re.findall(
        r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if kind in sizes:
        width, height = sizes[kind]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macros.append((name, kind, int(x), int(y), int(x) + round(width * units), int(y) + round(height * units), orient))

# guides: nets covering each gcell of each layer
cover = defaultdict(set)
gcell = None
net = None
for line in open(guide_path):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net = words[0]
        continue
    if len(words) != 5:
        continue
    x1, y1, x2, y2 = (int(v) for v in words[:4])
    name = words[4]
    if name not in layers:
        continue
    size = min(x2 - x1, y2 - y1)
    gcell = size if gcell is None else min(gcell, size)
    cover[(net, name)].add((x1, y1, x2, y2))
if gcell is None:
    sys.exit("no guides on M2 to M7 in " + guide_path)

columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
demand = {name: [[0] * columns for _ in range(rows)] for name in layers}
for (net, name), boxes in cover.items():
    cells = set()
    for x1, y1, x2, y2 in boxes:
        for column in range(x1 // gcell, (x2 - 1) // gcell + 1):
            for row in range(y1 // gcell, (y2 - 1) // gcell + 1):
                cells.add((row, column))
    for row, column in cells:
        demand[name][row][column] += 1


def supply(name, row, column):
    x = column * gcell + gcell / 2
    y = row * gcell + gcell / 2
    for _, kind, mx1, my1, mx2, my2, _ in macros:
        if mx1 <= x < mx2 and my1 <= y < my2 and name in blocked.get(kind, ()):
            return 0.0
    return gcell / units / pitch[name] * (1 - adjustment)


# use of a window: demand over supply of its horizontal and of its vertical
# layers, the worse of the two
windows = []
picture = []
for wrow in range(0, rows, WINDOW):
    line = []
    for wcolumn in range(0, columns, WINDOW):
        worst = 0.0
        for kind in ("HORIZONTAL", "VERTICAL"):
            used = 0
            available = 0.0
            for name in layers:
                if direction[name] != kind:
                    continue
                for row in range(wrow, min(wrow + WINDOW, rows)):
                    for column in range(wcolumn, min(wcolumn + WINDOW, columns)):
                        used += demand[name][row][column]
                        available += supply(name, row, column)
            if available > 0:
                worst = max(worst, used / available)
        line.append(worst)
        windows.append((worst, wcolumn * gcell / units, wrow * gcell / units))
    picture.append(line)

# where a window lies: at a macro's pin edge (pins face east on MY, west on
# R0), named by the macro's instance so that each slice of a memory has its
# own, beneath the LLR store's macros taken together, or among the logic
llr_boxes = [m[2:6] for m in macros if m[0].startswith("u_llr.")]
llr_box = (min(b[0] for b in llr_boxes), min(b[1] for b in llr_boxes),
           max(b[2] for b in llr_boxes), max(b[3] for b in llr_boxes))


def place_of(x, y):
    x = x * units + WINDOW * gcell / 2
    y = y * units + WINDOW * gcell / 2
    for name, kind, mx1, my1, mx2, my2, orient in macros:
        reach = 6 * units
        if my1 <= y < my2 and ((orient in ("MY", "FN") and mx2 <= x < mx2 + reach) or (orient in ("R0", "N") and mx1 - reach <= x < mx1)):
            return "pin edge of " + name
    if llr_box[0] <= x < llr_box[2] and y < llr_box[1]:
        return "beneath u_llr"
    return "logic"


windows.sort(reverse=True)
size = WINDOW * gcell / units
with open(report_path, "w") as report:
    report.write("generated by flow/congestion_map.py from %s\n" % guide_path)
    report.write("window %.2f um a side, use = guide demand over track supply after the %.2f adjustment\n" % (size, adjustment))
    report.write("windows at 80%% and over: %d of %d\n" % (sum(1 for w in windows if w[0] >= 0.8), len(windows)))
    report.write("windows at 100%% and over: %d\n" % sum(1 for w in windows if w[0] >= 1.0))
    report.write("tightest windows\n  use     x_um    y_um  where\n")
    for use, x, y in windows[:20]:
        report.write("%5.1f%% %7.2f %7.2f  %s\n" % (100 * use, x, y, place_of(x, y)))
    worst = {}
    for use, x, y in windows:
        worst.setdefault(place_of(x, y), (use, x, y))
    report.write("tightest window by place\n")
    for where, (use, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
        report.write("%5.1f%% %7.2f %7.2f  %s\n" % (100 * use, x, y, where))

# picture: black 0%, white 100% and over, macros outlined at half grey
height = len(picture)
width = len(picture[0])
scale = 4
pixels = [[min(255, int(255 * value)) for value in line] for line in picture]
for _, _, mx1, my1, mx2, my2, _ in macros:
    for row in range(height):
        for column in range(width):
            x1 = column * WINDOW * gcell
            y1 = row * WINDOW * gcell
            inside = mx1 <= x1 < mx2 and my1 <= y1 < my2
            edge = inside and (x1 - mx1 < WINDOW * gcell or mx2 - x1 <= WINDOW * gcell
                               or y1 - my1 < WINDOW * gcell or my2 - y1 <= WINDOW * gcell)
            if edge:
                pixels[row][column] = 128
with open(map_path, "w") as out:
    out.write("P2\n%d %d\n255\n" % (width * scale, height * scale))
    for row in reversed(range(height)):
        line = " ".join(str(pixels[row][column]) for column in range(width) for _ in range(scale))
        for _ in range(scale):
            out.write(line + "\n")
