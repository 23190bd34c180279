#!/usr/bin/env python3
"""What the parent sees change between two sets of hand-off views: the pins and
ports must be the same, and every other difference is measured."""

import hashlib
import os
import re
import sys

failures = 0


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


def main():
    old_dir, new_dir, top = sys.argv[1:4]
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

    old_pins, new_pins = lef_pins(os.path.join(old_dir, f"{top}.lef")), lef_pins(os.path.join(new_dir, f"{top}.lef"))
    moved = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
    verdict("pins", bool(old_pins) and not moved,
            f"{len(old_pins)} pins, {len(moved)} added, removed or changed {moved[:5]}")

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
