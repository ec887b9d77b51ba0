#!/usr/bin/env python3
"""A copy of the comparison's reports, its routed FF hold report without the estimate's worst clk_core endpoint."""
import os
import re
import shutil
import sys

source, folder = sys.argv[1:3]
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree(source, folder)

clock = None
worst = None
with open(os.path.join(folder, "kit_func_fast_hold.txt")) as report:
    for line in report:
        group = re.match(r"^min_delay/hold group (\S+)", line)
        if group:
            clock = group.group(1)
        elif clock == "clk_core" and re.match(r"^\S+ \(\S+\)\s+-?[\d.]+", line):
            worst = line.split()[0]
            break
if worst is None:
    sys.exit("no clk_core endpoint in kit_func_fast_hold.txt")

routed = os.path.join(folder, "routed_func_fast_hold.txt")
with open(routed) as report:
    lines = [line for line in report if line.split()[:1] != [worst]]
with open(routed, "w") as report:
    report.writelines(lines)
print(f"{worst} left out of {routed}")
