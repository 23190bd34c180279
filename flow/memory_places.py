#!/usr/bin/env python3
"""Each memory's place in a layout, for a level that must keep them there.

Usage: memory_places.py DEF MASTER ... > places.txt

Writes one line a memory, instance name and the lower-left corner of its
box in um, from the DEF's placed components of the masters given.
"""
import re
import sys


def main():
    path, masters = sys.argv[1], set(sys.argv[2:])
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in masters:
            places.append((name.replace("\\", ""), int(x) / units, int(y) / units))
    if not places:
        raise SystemExit(f"memory_places: no placed memory of {sorted(masters)} in {path}")
    print(f"# memory places, written by flow/memory_places.py from {path}")
    print("# instance x_um y_um (lower-left corner)")
    for name, x, y in sorted(places):
        print(f"{name} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
