#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, against its limit."""

import re
import sys

# physical cells without logic: fill, decap and taps
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACROS = re.compile(r"^fakeram\w*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    netlist, limit = sys.argv[1], float(sys.argv[2])
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    unparsed = []
    text = open(netlist).read()
    for statement in text.replace("endmodule", ";").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\(", statement)
        if not match:
            unparsed.append(statement[:60])
            continue
        master = match.group(1)
        if PHYSICAL.match(master):
            physical += 1
        elif STANDARD.match(master):
            counts[STANDARD.match(master).group(1)] += 1
        elif MACROS.match(master):
            macros += 1
        else:
            unparsed.append(statement[:60])

    failures = 0
    if unparsed:
        print(f"FAIL  parse: {len(unparsed)} statements not read as cells, such as {unparsed[:3]}")
        failures += 1
    cells = sum(counts.values())
    if not cells:
        print(f"FAIL  slvt: no standard cells in {netlist}")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"note  cells: {cells} standard cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), "
          f"{physical} fill, decap and tap cells and {macros} macros left out")
    ok = share <= limit
    print(f"{'PASS' if ok else 'FAIL'}  slvt_share: {share:.1f}% of cells, limit {limit:g}%")
    failures += not ok
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
