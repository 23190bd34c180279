#!/usr/bin/env python3
"""Routed wire in a window of two layouts, by layer, against the track length there."""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def directions(tech_lef):
    found, layer = {}, None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            found[layer] = words[1]
    return found


def wires(def_file, window, nets_wanted):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # tracks per um; a layer with a pattern of tracks has an entry for each
    steps = {}
    for axis, step, layer in re.findall(r"TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+)", text):
        steps[(layer, axis)] = steps.get((layer, axis), 0.0) + units / float(step)
    x0, y0, x1, y1 = window
    section = text[text.index("\nNETS "):text.index("END NETS")]
    by_layer, by_net = {}, {}
    for statement in section.split(";"):
        head = statement.split()
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1].replace("\\", "")
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for px, py in POINT.findall(part.split("RECT")[0]):
                x = points[-1][0] if px == "*" else float(px) / units
                y = points[-1][1] if py == "*" else float(py) / units
                points.append((x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ay == by and y0 <= ay <= y1:
                    length = max(0.0, min(max(ax, bx), x1) - max(min(ax, bx), x0))
                elif ax == bx and x0 <= ax <= x1:
                    length = max(0.0, min(max(ay, by), y1) - max(min(ay, by), y0))
                else:
                    continue
                by_layer[layer] = by_layer.get(layer, 0.0) + length
                if any(re.fullmatch(pattern, name) for pattern in nets_wanted):
                    by_net[name] = by_net.get(name, 0.0) + length
    return by_layer, by_net, steps


def main():
    tech_lef, release_def, eco_def = sys.argv[1:4]
    window = tuple(float(value) for value in sys.argv[4].split())
    patterns = sys.argv[5:]
    direction = directions(tech_lef)
    before, _, steps = wires(release_def, window, [])
    after, nets, _ = wires(eco_def, window, patterns)
    x0, y0, x1, y1 = window
    print(f"window {x0:g} {y0:g} {x1:g} {y1:g} um")
    print("layer  tracks_um  release_um  eco_um  release_pct  eco_pct")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        axis = "Y" if direction.get(layer) == "HORIZONTAL" else "X"
        if (layer, axis) not in steps:
            raise SystemExit(f"no tracks for {layer}")
        span = (y1 - y0) if axis == "Y" else (x1 - x0)
        length = (x1 - x0) if axis == "Y" else (y1 - y0)
        capacity = span * steps[(layer, axis)] * length
        old, new = before.get(layer, 0.0), after.get(layer, 0.0)
        print(f"{layer:5s}  {capacity:9.0f}  {old:10.0f}  {new:6.0f}  {100 * old / capacity:11.1f}  {100 * new / capacity:7.1f}")
    print(f"{len(nets)} ECO nets in the window, {sum(nets.values()):.0f} um")
    for name, length in sorted(nets.items()):
        print(f"  {name}  {length:.1f} um")


if __name__ == "__main__":
    main()
