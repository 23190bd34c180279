#!/usr/bin/env python3
"""Insertion delay and skew of both clocks at SS and FF against their limits.

Usage: check_clocks.py FOLDER INSERTION_PS SKEW_PS [MEMORY_CLOCK_PINS]
"""

import os
import re
import sys

CLOCKS = ("clk_core", "clk_reg")
CORNERS = ("slow", "fast")


def main():
    folder, insertion_limit, skew_limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    macros = int(sys.argv[4]) if len(sys.argv) > 4 else 6
    failures = 0

    def verdict(name, ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        failures += not ok

    for corner in CORNERS:
        figures = {}
        path = os.path.join(folder, f"clocks_{corner}.figures")
        if not os.path.exists(path):
            verdict(f"figures:{corner}", False, f"{path} missing")
            continue
        for line in open(path):
            words = line.split()
            if len(words) != 2:
                verdict(f"figures:{corner}", False, f"unparsed line {line.strip()!r}")
                continue
            figures[words[0]] = float(words[1])

        # The report must count every sink: every memory clock pin among
        # them.
        memories = 0
        path = os.path.join(folder, f"clocks_{corner}.rpt")
        rows = {}
        if os.path.exists(path):
            for line in open(path):
                match = re.match(r"(clk_\w+)\s+(\d+)\s+(\d+)\s", line)
                if match:
                    rows[match.group(1)] = int(match.group(2))
                    memories += int(match.group(3))
        verdict(f"sinks:{corner}", set(rows) == set(CLOCKS) and all(rows.values()) and memories == macros,
                f"sinks {rows}, {memories} of {macros} memory clock pins")

        for clock in CLOCKS:
            for kind, limit in (("insertion_max_ps", insertion_limit), ("skew_ps", skew_limit)):
                name = f"{kind}_{clock}_{corner}"
                if name not in figures:
                    verdict(name, False, "figure missing")
                    continue
                value = figures[name]
                verdict(name, 0 < value <= limit if kind.startswith("insertion") else 0 <= value <= limit,
                        f"{value:.1f} ps, limit {limit:g} ps")

        # Both trees aim at the same insertion.
        if all(f"insertion_max_ps_{clock}_{corner}" in figures for clock in CLOCKS):
            gap = abs(figures[f"insertion_max_ps_clk_core_{corner}"] - figures[f"insertion_max_ps_clk_reg_{corner}"])
            print(f"note  insertion_gap_{corner}: {gap:.1f} ps between the latest sinks of the two clocks")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
