#!/usr/bin/env python3
"""Writes a netlist after the copies with one copy broken, which the proof
of the copy step must not pass.

  load      the first load of the first copy is moved onto another original
  data      the D input of the first copy is taken from another original
  polarity  a load behind the first copy's inverter reads the copy's QN

Usage: break_clone.py load|data|polarity CLONES.rpt AFTER.v OUT.v
"""
import re
import sys

from pair_clones import Netlist, fail, read_clones


def reconnect(text, span, pin, net):
    cell_text = text[span[0]:span[1]]
    changed, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]*)\s*\)" % pin, lambda _: f".{pin}({net.rstrip()} )",
                             cell_text)
    if count != 1:
        fail(f"pin {pin} found {count} times")
    return text[:span[0]] + changed + text[span[1]:]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("load", "data", "polarity"):
        sys.exit(__doc__)
    mode, clones, source, target = sys.argv[1:]
    pairs = read_clones(clones)
    after = Netlist(source)
    original, copy = pairs[0]
    other = next(name for name, _ in pairs if name != original)

    if mode == "load":
        # The first copy whose output is still read once a load is moved
        # off it, since the pairing needs a reader of every copy.
        for original, copy in pairs:
            loads = [line.split()[6] for line in open(clones)
                     if len(line.split()) > 6 and line.split()[2] == copy]
            if not loads:
                fail(f"no load listed for {copy}")
            cell, pin = loads[0].rsplit("/", 1)
            copy_nets = {after.pin(copy, "QN")}
            if copy + "_inv" in after.cells:
                copy_nets.add(after.pin(copy + "_inv", "Y"))
            if after.pin(cell, pin) not in copy_nets:
                fail(f"{cell}/{pin} does not read {copy}")
            readers = [(name, reader_pin) for name, (_, _, pins) in after.cells.items()
                       for reader_pin, net in pins if net == after.pin(copy, "QN") and name != copy]
            if [reader for reader in readers if reader != (cell, pin)]:
                break
        else:
            fail("no copy keeps a reader once a load is moved off it")
        other = next(name for name, _ in pairs if name != original)
        text = reconnect(after.text, after.cell(cell)[1], pin, after.pin(other, "QN"))
        print(f"break_clone: {cell}/{pin}, a load of {copy}, now reads {other}")
    elif mode == "polarity":
        inverted = [(original, copy) for original, copy in pairs if copy + "_inv" in after.cells]
        if not inverted:
            fail("no copy has an inverter")
        original, copy = inverted[0]
        high = after.pin(copy + "_inv", "Y")
        readers = [(name, pin) for name, (_, _, pins) in after.cells.items()
                   for pin, net in pins if net == high and name != copy + "_inv"]
        if not readers:
            fail(f"the inverter of {copy} drives nothing")
        cell, pin = readers[0]
        text = reconnect(after.text, after.cell(cell)[1], pin, after.pin(copy, "QN"))
        print(f"break_clone: {cell}/{pin} now reads QN of {copy}, not its inverter")
    else:
        net = after.pin(other, "D")
        text = reconnect(after.text, after.cell(copy)[1], "D", net)
        print(f"break_clone: D of {copy} now taken from the D of {other}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
