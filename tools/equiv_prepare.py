#!/usr/bin/env python3
"""Copies a netlist for the equivalence check with the scan outputs made internal wires."""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module header in {source}")
names = [name.strip() for name in header.group(2).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(2)] + kept + text[header.end(2):]

for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")

open(target, "w").write(text)
