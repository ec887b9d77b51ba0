#!/usr/bin/env python3
"""Copy an abstract LEF with the first shape of in_tdata[0] moved 0.144 um east."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    lines = lef.read().splitlines()
in_pin = False
moved = False
for index, line in enumerate(lines):
    if re.match(r"^\s*PIN in_tdata\[0\]\s*$", line):
        in_pin = True
    elif in_pin and not moved:
        match = re.match(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$", line)
        if match:
            x1, y1, x2, y2 = (float(match.group(n)) for n in range(2, 6))
            lines[index] = f"{match.group(1)}{x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f}{match.group(6)}"
            moved = True
if not moved:
    sys.exit(f"no RECT of in_tdata[0] in {source}")
with open(target, "w") as lef:
    lef.write("\n".join(lines) + "\n")
