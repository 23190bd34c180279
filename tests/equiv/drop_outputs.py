#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into wires, so
that an equivalence proof no longer compares them.

Usage: drop_outputs.py IN.v OUT.v PORT...
"""
import re
import sys

if len(sys.argv) < 4:
    sys.exit(__doc__)
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

header = re.search(r"\bmodule\s+\w+\s*\(([^;]*?)\);", text)
if not header:
    sys.exit(f"drop_outputs: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if names.count(port) != 1:
        sys.exit(f"drop_outputs: port {port} is listed {names.count(port)} times in the header of {source}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"(?m)^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"drop_outputs: output {port} is declared {count} times in {source}")

open(target, "w").write(text)
print(f"drop_outputs: {', '.join(ports)} taken off {source}")
