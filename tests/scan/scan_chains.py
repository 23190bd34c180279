#!/usr/bin/env python3
"""Chain lengths of the stitched netlist, as plusargs for the scan testbench."""

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path, help="chain listing of the layout: chain, clock, flop")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    flops = collections.defaultdict(list)
    for number, line in enumerate(args.chains.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"{args.chains}:{number}: cannot read '{line}'")
        flops[int(fields[0])].append(fields[2])

    if sorted(flops) != list(range(CHAINS)):
        sys.exit(f"{args.chains}: chains {sorted(flops)}, expected 0 to {CHAINS - 1}")
    listed = [name for chain in flops.values() for name in chain]
    if len(set(listed)) != len(listed):
        sys.exit(f"{args.chains}: a flop is listed twice")

    # Every scan flop of the netlist must be in exactly one chain.
    placed = {name.replace("\\", "") for name in SCAN_FLOP.findall(args.netlist.read_text())}
    if placed != set(listed):
        sys.exit(f"{len(placed - set(listed))} scan flops of the netlist are in no chain, "
                 f"{len(set(listed) - placed)} listed flops are not in the netlist")

    args.out.write_text("".join(f"+chain_length{chain}={len(flops[chain])}\n" for chain in range(CHAINS)))
    for chain in range(CHAINS):
        print(f"chain {chain}: {len(flops[chain])} flops")


if __name__ == "__main__":
    main()
