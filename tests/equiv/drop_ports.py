#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires.

Usage: drop_ports.py IN.v OUT.v PORT [PORT ...]
"""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    listed = re.compile(r"^\s*" + re.escape(port) + r",?\n", re.M)
    declared = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r";", re.M)
    text, listed_count = listed.subn("", text, count=1)
    text, declared_count = declared.subn(r"\1wire\2 " + port + ";", text, count=1)
    if listed_count != 1 or declared_count != 1:
        sys.exit(f"drop_ports: output {port} not found in {source}")
# a port list that now ends in a comma
text = re.sub(r",(\s*\);)", r"\1", text, count=1)
open(target, "w").write(text)
