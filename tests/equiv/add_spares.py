#!/usr/bin/env python3
"""Copies a flat netlist with the spare cells of a spare list added, each
pin on the net that the list gives it.

The spare stage adds the spares to the layout after the register copies.
The proof of that stage compares its netlist with one that gets the same
spares here, from the list rather than from the layout, so that a spare
that the stage joined to a functional net is a difference. Open outputs
stay open, and a scan input that the list leaves open is tied to 0, as
tie_scan_inputs.py ties those of the other flops.

Usage: add_spares.py SPARES.rpt IN.v OUT.v
"""
import re
import sys


def fail(text):
    sys.exit(f"add_spares: {text}")


def read_spares(path):
    cells = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "group":
            continue
        if len(fields) < 6 or not fields[0].startswith("spare_"):
            fail(f"unparsed line in {path}: {line.rstrip()}")
        instance, master = fields[0], fields[1]
        pins = []
        for pair in fields[5:]:
            if "=" not in pair:
                fail(f"unparsed pin {pair} in {path}")
            pins.append(tuple(pair.split("=", 1)))
        cells.append((instance, master, pins))
    if not cells:
        fail(f"no spare cell in {path}")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spares, source, target = sys.argv[1:]
    cells = read_spares(spares)
    text = open(source).read()
    if re.search(r"\bspare_\w+", text):
        fail(f"{source} already holds spare cells or nets")

    new_nets = set()
    lines = []
    for instance, master, pins in cells:
        connections = []
        for pin, net in pins:
            if net == "-":
                connections.append(f".{pin}(1'b0)" if pin == "SI" else f".{pin}()")
                continue
            if net.startswith("spare_"):
                new_nets.add(net)
            elif not re.search(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", text):
                fail(f"{instance}/{pin} is on {net}, which {source} does not hold")
            connections.append(f".{pin}({net})")
        lines.append(f" {master} {instance} ({', '.join(connections)});\n")

    end = text.rindex("endmodule")
    wires = "".join(f" wire {net};\n" for net in sorted(new_nets))
    open(target, "w").write(text[:end] + wires + "".join(lines) + text[end:])
    print(f"add_spares: {len(cells)} spare cells and {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
