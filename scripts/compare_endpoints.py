#!/usr/bin/env python3
"""Worst hold endpoints of one report beside the same endpoints in another."""
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read(path):
    endpoints = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line.strip())
            if match:
                name, cell, required, actual, slack = match.group(1, 2, 3, 4, 5)
                endpoints[name] = (cell, float(required), float(actual), float(slack))
    if not endpoints:
        sys.exit(f"FAIL compare_endpoints: no endpoint lines in {path}")
    return endpoints


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_endpoints.py ROUTED_REPORT ESTIMATED_REPORT")
    routed = read(sys.argv[1])
    estimated = read(sys.argv[2])
    print("endpoint | required, actual, slack (routed) | (estimated) | change of required, actual, slack")
    for name, (cell, required, actual, slack) in sorted(routed.items(), key=lambda item: item[1][3]):
        if name in estimated:
            _, old_required, old_actual, old_slack = estimated[name]
            print(f"{name} ({cell}) | {required:.2f} {actual:.2f} {slack:.2f} | "
                  f"{old_required:.2f} {old_actual:.2f} {old_slack:.2f} | "
                  f"{required - old_required:+.2f} {actual - old_actual:+.2f} {slack - old_slack:+.2f}")
        else:
            print(f"{name} ({cell}) | {required:.2f} {actual:.2f} {slack:.2f} | not among the estimated report's endpoints")


if __name__ == "__main__":
    main()
