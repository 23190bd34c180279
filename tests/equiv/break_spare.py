#!/usr/bin/env python3
"""Writes a netlist after the spare stage with one spare joined to the
design, which the proof of that stage must not pass.

  output  a spare inverter's output drives the D input of a register of the
          design in place of its own driver
  flop    a spare flop's D input reads a register of the design in place of
          its tie

Usage: break_spare.py output|flop AFTER.v OUT.v
"""
import re
import sys

statement = re.compile(r"(?m)^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def fail(text):
    sys.exit(f"break_spare: {text}")


def cells(text):
    found = []
    for match in statement.finditer(text):
        master, name, pins = match.groups()
        if master not in ("module", "input", "output", "wire"):
            found.append((master, name.strip().lstrip("\\"), match.span(), dict(connection.findall(pins))))
    return found


def with_pin(text, span, pin, net):
    cell_text = text[span[0]:span[1]]
    if re.search(r"\.%s\(" % pin, cell_text):
        changed, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]*)\s*\)" % pin, f".{pin}({net})", cell_text)
    else:
        changed, count = re.subn(r"\);$", f",\n    .{pin}({net}));", cell_text)
    if count != 1:
        fail(f"pin {pin} of the cell at {span[0]} found {count} times")
    return text[:span[0]] + changed + text[span[1]:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("output", "flop"):
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:]
    text = open(source).read()
    netlist = cells(text)
    design_flops = [cell for cell in netlist if cell[0].startswith("SDF") and not cell[1].startswith("spare_")]
    if not design_flops:
        fail(f"no register of the design in {source}")
    victim = design_flops[0]

    if mode == "output":
        spare = next((cell for cell in netlist if cell[1].startswith("spare_") and cell[0].startswith("INV")), None)
        if spare is None:
            fail(f"no spare inverter in {source}")
        edits = [(spare[2], "Y", "spare_fault"), (victim[2], "D", "spare_fault")]
        for span, pin, net in sorted(edits, reverse=True):
            text = with_pin(text, span, pin, net)
        first = text.index("\n wire ") + 1
        text = text[:first] + " wire spare_fault;\n" + text[first:]
        print(f"break_spare: {spare[1]}/Y now drives {victim[1]}/D")
    else:
        spare = next((cell for cell in netlist if cell[1].startswith("spare_") and cell[0].startswith("SDF")), None)
        if spare is None:
            fail(f"no spare flop in {source}")
        net = victim[3].get("QN")
        if not net:
            fail(f"{victim[1]} has no QN net")
        text = with_pin(text, spare[2], "D", net if net.startswith("\\") else net.strip())
        print(f"break_spare: {spare[1]}/D now reads {victim[1]}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
