#!/usr/bin/env python3
"""What the parent sees change between two sets of hand-off views: the pins and
ports must be the same, and every other difference is measured. With
--outline, for a derivative, the outline and pin positions may change too,
but every pin must keep its layer, its edge and its order along the edge."""

import hashlib
import os
import re
import sys

failures = 0
outline = False


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    failures += not ok


def note(name, text):
    print(f"note  {name}: {text}")


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def lef_pins(path):
    pins, name, shapes = {}, None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, shapes = words[1], []
        elif name and words[:1] in (["LAYER"], ["RECT"], ["DIRECTION"]):
            shapes.append(" ".join(words))
        elif name and words[:2] == ["END", name]:
            pins[name] = tuple(shapes)
            name = None
    return pins


def lef_obstructions(path):
    shapes, inside = [], False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside:
            shapes.append(" ".join(words))
    return shapes


def liberty_arcs(path):
    """Values of every timing table, by pin, related pin, timing type and table."""
    text = open(path).read()
    ports, arcs = set(), {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        pin, body = match.group(1), match.group(2)
        ports.add(pin)
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", group, re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
                arcs[key + (table.group(1),)] = numbers
    return ports, arcs


def sdc_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"(set_(?:input|output)_delay)\s+(.*?)\s(-?[\d.]+)\s+(\[get_ports .*\])$", line.strip())
        if match:
            values[(match.group(1), match.group(2), match.group(4))] = float(match.group(3))
    return values


def lef_size(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"no SIZE in {path}")


def pin_place(shapes, size):
    """Edge, position along it and layer of a pin's first shape."""
    layer = next(shape.split()[1] for shape in shapes if shape.startswith("LAYER"))
    x1, y1, x2, y2 = (float(value) for value in next(
        shape for shape in shapes if shape.startswith("RECT")).split()[1:5])
    width, height = size
    edges = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(edges, key=edges.get)
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, along, layer, edges[edge]


def compare_pin_places(old_pins, new_pins, old_size, new_size):
    verdict("pin_names", bool(old_pins) and set(old_pins) == set(new_pins),
            f"{len(old_pins)} pins, {len(set(old_pins) ^ set(new_pins))} added or removed")
    # supply pins are the M9 straps, which follow the grid
    common = sorted(pin for pin in set(old_pins) & set(new_pins) if "LAYER M9 ;" not in old_pins[pin])
    old_place = {pin: pin_place(old_pins[pin], old_size) for pin in common}
    new_place = {pin: pin_place(new_pins[pin], new_size) for pin in common}
    changed = [pin for pin in common if (old_place[pin][0], old_place[pin][2]) != (new_place[pin][0], new_place[pin][2])]
    verdict("pin_edges", not changed, f"{len(changed)} pins on another edge or layer {changed[:5]}")
    inside = [pin for pin in common if new_place[pin][3] > 0.001]
    verdict("pins_at_boundary", not inside, f"{len(inside)} pins away from the die's edge {inside[:5]}")
    for edge in ("west", "north", "east", "south"):
        pins = [pin for pin in common if old_place[pin][0] == edge and new_place[pin][0] == edge]
        old_order = sorted(pins, key=lambda pin: old_place[pin][1])
        new_order = sorted(pins, key=lambda pin: new_place[pin][1])
        shifts = [new_place[pin][1] - old_place[pin][1] for pin in pins]
        verdict(f"pin_order:{edge}", old_order == new_order,
                f"{len(pins)} pins, order along the edge {'kept' if old_order == new_order else 'changed'}")
        if pins:
            note(f"pin_order:{edge}", f"positions move by {min(shifts):+.3f} to {max(shifts):+.3f} um; "
                 f"span {min(old_place[p][1] for p in pins):.3f}-{max(old_place[p][1] for p in pins):.3f} -> "
                 f"{min(new_place[p][1] for p in pins):.3f}-{max(new_place[p][1] for p in pins):.3f} um")


def main():
    global outline
    arguments = [argument for argument in sys.argv[1:] if argument != "--outline"]
    outline = len(arguments) < len(sys.argv) - 1
    old_dir, new_dir, top = arguments[:3]
    for name in sorted(os.listdir(old_dir)):
        old, new = os.path.join(old_dir, name), os.path.join(new_dir, name)
        if not os.path.isfile(old) or not re.match(rf"({top}[._]|func|shift)", name):
            continue
        if not os.path.exists(new):
            verdict(f"file:{name}", False, "missing from the new views")
            continue
        same = digest(old) == digest(new)
        note(f"file:{name}", "identical" if same else
             f"differs, {os.path.getsize(old):,} -> {os.path.getsize(new):,} bytes")

    old_lef, new_lef = os.path.join(old_dir, f"{top}.lef"), os.path.join(new_dir, f"{top}.lef")
    old_pins, new_pins = lef_pins(old_lef), lef_pins(new_lef)
    if outline:
        old_size, new_size = lef_size(old_lef), lef_size(new_lef)
        note("outline", f"{old_size[0]:.3f} x {old_size[1]:.3f} um -> {new_size[0]:.3f} x {new_size[1]:.3f} um, "
             f"area {old_size[0] * old_size[1]:,.0f} -> {new_size[0] * new_size[1]:,.0f} um2")
        compare_pin_places(old_pins, new_pins, old_size, new_size)
    else:
        old_size, new_size = lef_size(old_lef), lef_size(new_lef)
        verdict("outline", old_size == new_size,
                f"{old_size[0]:.3f} x {old_size[1]:.3f} um -> {new_size[0]:.3f} x {new_size[1]:.3f} um")
        moved = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        verdict("pins", bool(old_pins) and not moved,
                f"{len(old_pins)} pins, {len(moved)} added, removed or changed {moved[:5]}")
    shapes = [lef_obstructions(path) for path in (old_lef, new_lef)]
    note("obstructions", "identical" if shapes[0] == shapes[1] else
         f"differ, {len(shapes[0]):,} -> {len(shapes[1]):,} shapes")

    for corner in ("ss", "ff"):
        old_ports, old_arcs = liberty_arcs(os.path.join(old_dir, f"{top}_{corner}.lib"))
        new_ports, new_arcs = liberty_arcs(os.path.join(new_dir, f"{top}_{corner}.lib"))
        verdict(f"ports_{corner}", bool(old_ports) and old_ports == new_ports,
                f"{len(old_ports)} ports, {len(old_ports ^ new_ports)} differ")
        verdict(f"arcs_{corner}", bool(old_arcs) and set(old_arcs) == set(new_arcs),
                f"{len(old_arcs)} tables, {len(set(old_arcs) ^ set(new_arcs))} added or removed")
        # A table whose index the timing model chose anew is compared by its
        # extremes only.
        changes, reshaped = [], 0
        for key in set(old_arcs) & set(new_arcs):
            a, b = old_arcs[key], new_arcs[key]
            if len(a) != len(b):
                reshaped += 1
                a, b = [min(a), max(a)], [min(b), max(b)]
            changes.append((max(abs(x - y) for x, y in zip(a, b)), key))
        changes.sort(reverse=True)
        moved_tables = sum(1 for change, _ in changes if change > 0)
        note(f"arcs_{corner}", f"{moved_tables} of {len(changes)} tables moved, at most "
             f"{changes[0][0] if changes else 0:.2f} ps; {reshaped} with a new index")
        for change, key in changes[:4]:
            if change > 0:
                note(f"arcs_{corner}", f"{change:.2f} ps  {' '.join(key)}")

    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            name = f"{top}_{mode}_{corner}.sdc"
            old, new = sdc_values(os.path.join(old_dir, name)), sdc_values(os.path.join(new_dir, name))
            verdict(f"budgets:{name}", bool(old) and set(old) == set(new),
                    f"{len(old)} port delays, {len(set(old) ^ set(new))} added or removed")
            shift = max((abs(old[key] - new[key]) for key in set(old) & set(new)), default=0.0)
            note(f"budgets:{name}", f"largest change {shift:.2f} ps")

    def count(path, pattern):
        return len(re.findall(pattern, open(path).read(), re.M))

    cells = [count(os.path.join(folder, f"{top}.v"), r"^ (?!FILLER|DECAP|TAPCELL)\S+ \S+\s+\(") for folder in (old_dir, new_dir)]
    note("netlist", f"{cells[0]:,} -> {cells[1]:,} instances without fill and taps ({cells[1] - cells[0]:+,})")
    nets = [count(os.path.join(folder, f"{top}.spef"), r"^\*D_NET ") for folder in (old_dir, new_dir)]
    note("spef", f"{nets[0]:,} -> {nets[1]:,} nets ({nets[1] - nets[0]:+,})")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
