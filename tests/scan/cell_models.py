#!/usr/bin/env python3
"""Cell models for simulating a netlist of npa."""

import argparse
import pathlib
import re
import sys

VARIANT = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_modules(kit_dir):
    modules = {}
    files = sorted(kit_dir.glob("asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"no cell models in {kit_dir}")
    for path in files:
        for name, ports, body in MODULE.findall(path.read_text()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            if any(port not in directions for port in order):
                sys.exit(f"{path.name}: module {name} has a port without a direction")
            modules[name] = (order, directions)
    return modules


def wrapper(name, base, order, directions):
    lines = [f"module {name} ({', '.join(order)});"]
    lines += [f"  {directions[port]} {port};" for port in order]
    connections = ", ".join(f".{port}({port})" for port in order)
    lines.append(f"  {base} rvt_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("kit", type=pathlib.Path, help="folder of the kit's cell models")
    parser.add_argument("out", type=pathlib.Path, help="Verilog file of the wrappers")
    args = parser.parse_args()

    modules = kit_modules(args.kit)
    used = sorted(set(INSTANCE.findall(args.netlist.read_text())))
    if not used:
        sys.exit(f"{args.netlist}: no cells of the kit")

    # The kit models only its RVT cells, so every LVT and SLVT name becomes a
    # wrapper around the RVT model of the same function. Decaps, fillers and
    # taps have no model and no pins.
    wrappers = []
    missing = []
    for name in used:
        stem, variant = VARIANT.match(name).groups()
        base = f"{stem}_ASAP7_75t_R"
        if PHYSICAL.match(name):
            if name not in modules:
                wrappers.append(f"module {name};\nendmodule")
        elif base not in modules:
            missing.append(name)
        elif variant != "R":
            wrappers.append(wrapper(name, base, *modules[base]))
    if missing:
        sys.exit("no model for " + ", ".join(missing))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(wrappers) + "\n")
    print(f"{args.netlist}: {len(used)} cell names, {len(wrappers)} wrappers")


if __name__ == "__main__":
    main()
