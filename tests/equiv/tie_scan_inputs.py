#!/usr/bin/env python3
"""Copies a flat netlist with the scan input of every scan flop that has
none tied to 0.

The flops are swapped for scan flops after the floorplan, and their scan
inputs stay open until the chains are stitched after global placement. The
proof holds scan_en at 0, so the tie changes no function that it compares.

Usage: tie_scan_inputs.py IN.v OUT.v
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"(\n\s*SDF\w+\s+\S+\s*\()([^;]*?)(\);)", re.S)
tied = 0
flops = 0


def tie(match):
    global tied, flops
    flops += 1
    pins = match.group(2)
    if re.search(r"\.SI\s*\(", pins):
        return match.group(0)
    tied += 1
    return match.group(1) + pins + ",\n    .SI(1'b0)" + match.group(3)


text = instance.sub(tie, text)
if flops == 0:
    sys.exit(f"tie_scan_inputs: no scan flop in {source}")
open(target, "w").write(text)
print(f"tie_scan_inputs: {flops} scan flops, {tied} open scan inputs tied to 0")
