#!/usr/bin/env python3
"""Routed data with one net left out, and estimated data with every M4 length doubled."""
import os
import sys

estimated, routed, folder = sys.argv[1:4]

with open(routed) as stream:
    lines = stream.readlines()
rows = [index for index, line in enumerate(lines) if not line.startswith("#")][1:]
dropped = lines.pop(rows[len(rows) // 2])
with open(os.path.join(folder, "routed_missing.csv"), "w") as stream:
    stream.writelines(lines)
print(f"left out of routed_missing.csv: {dropped.split(',')[0]}")

with open(estimated) as stream:
    lines = stream.readlines()
header = None
doubled = 0
for index, line in enumerate(lines):
    if line.startswith("#"):
        continue
    fields = line.rstrip("\n").split(",")
    if header is None:
        header = fields
        column = header.index("length_M4")
        continue
    if float(fields[column]) > 0.0:
        fields[column] = f"{2.0 * float(fields[column]):.4f}"
        doubled += 1
    lines[index] = ",".join(fields) + "\n"
with open(os.path.join(folder, "estimated_m4.csv"), "w") as stream:
    stream.writelines(lines)
print(f"M4 length doubled on {doubled} nets of estimated_m4.csv")
