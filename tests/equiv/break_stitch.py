#!/usr/bin/env python3
"""Writes a stitched netlist with one fault of the kind that stitching could
make, which the proof of the stitching step must not pass. The faults sit
at the head of chain 0.

  data    the second flop's D reads its SI net, the first flop's QN
  enable  the second flop's SE is tied high
  cut     a functional load of the first flop reads the chain's scan input

Usage: break_stitch.py data|enable|cut STITCHED.v OUT.v
"""
import sys

from break_clone import reconnect
from pair_clones import Netlist, fail

FAULTS = ("data", "enable", "cut")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:]
    netlist = Netlist(source)

    head = "scan_in_0_buffered"
    flops = {name: pins for name, (master, _, pins) in netlist.cells.items() if master.startswith("SDF")}
    first = [name for name, pins in flops.items() if ("SI", head) in pins]
    if len(first) != 1:
        fail(f"{len(first)} flops read {head}")
    first = first[0]
    first_out = netlist.pin(first, "QN")
    second = [name for name, pins in flops.items() if ("SI", first_out) in pins]
    if len(second) != 1:
        fail(f"{len(second)} flops read {first_out.strip()} at SI")
    second = second[0]

    if mode == "data":
        text = reconnect(netlist.text, netlist.cell(second)[1], "D", first_out)
        print(f"break_stitch: D of {second} now reads its SI net {first_out.strip()}")
    elif mode == "enable":
        text = reconnect(netlist.text, netlist.cell(second)[1], "SE", "1'b1")
        print(f"break_stitch: SE of {second} now tied high")
    else:
        loads = [(name, pin) for name, (_, _, pins) in netlist.cells.items()
                 for pin, net in pins if net == first_out and (name, pin) not in ((first, "QN"), (second, "SI"))]
        if not loads:
            fail(f"{first} has no functional load")
        cell, pin = loads[0]
        text = reconnect(netlist.text, netlist.cell(cell)[1], pin, head)
        print(f"break_stitch: {cell}/{pin}, a load of {first}, now reads {head}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
