#!/usr/bin/env python3
"""Reads a workload log and holds its turnaround to a bound."""
import re
import sys

log_path, bound = sys.argv[1], int(sys.argv[2])
text = open(log_path).read()
found = re.findall(r"^FIGURE turnaround_cycles (\d+)$", text, re.M)
if not found or not text.rstrip().endswith("BENCH PASS"):
    print(f"turnaround: no passing workload in {log_path}")
    sys.exit(1)
cycles = int(found[0])
verdict = "PASS" if cycles <= bound else "FAIL"
print(f"turnaround {verdict}: {cycles} cycles at LANES = 2, bound {bound}")
sys.exit(0 if cycles <= bound else 1)
