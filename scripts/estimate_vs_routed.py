#!/usr/bin/env python3
"""Slack change from global-route estimates to extraction at the estimates' worst endpoints."""
import argparse
import os
import re
import sys

import numpy as np

CLOCKS = ["clk_core", "clk_cfg"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CHECKS = ["hold", "setup"]
COUNT = 20

GROUP = re.compile(r"^(min_delay/hold|max_delay/setup) group (\S+)")
FRAME = re.compile(r"^$|^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^\[WARNING STA-1010\] No common period")
LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")

failures = []


def fail(text):
    print(f"FAIL estimate_vs_routed {text}")
    failures.append(text)


def read_report(path):
    """[(clock, endpoint, slack)] in the report's order."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
        return []
    endpoints = []
    clock = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            group = GROUP.match(line)
            if group:
                clock = group.group(2)
                continue
            match = LINE.match(line)
            if match:
                if clock is None:
                    fail(f"{path} line {number}: endpoint before any path group")
                    continue
                endpoints.append((clock, match.group(1), float(match.group(5))))
            elif not FRAME.match(line):
                fail(f"{path} line {number}: unread line '{line}'")
    return endpoints


def read_arrivals(path):
    arrivals = {}
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
        return arrivals
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: unread line '{line.strip()}'")
                continue
            arrivals[(fields[0], fields[1])] = float(fields[2])
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of scripts/estimate_vs_routed.tcl reports")
    parser.add_argument("--list", help="write the estimates' worst endpoints to this file and stop")
    parser.add_argument("--summary", help="summary file to write")
    args = parser.parse_args()
    labels = {"kit": "(a) kit wire values", "fit": "(b) fitted wire values"}

    worst = {}
    for label in labels:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    endpoints = read_report(os.path.join(args.folder, f"{label}_{mode}_{corner}_{check}.txt"))
                    for clock in CLOCKS:
                        chosen = [(name, slack) for group, name, slack in endpoints if group == clock][:COUNT]
                        if len(chosen) < COUNT:
                            fail(f"{label} {mode} {corner} {check}: {len(chosen)} endpoints of {clock}, not {COUNT}")
                        worst[(label, mode, corner, check, clock)] = chosen

    if args.list:
        names = sorted({name for chosen in worst.values() for name, _ in chosen})
        with open(args.list, "w") as stream:
            stream.write("\n".join(names) + "\n")
        print(f"{len(names)} endpoints listed in {args.list}")
        return 1 if failures else 0

    routed = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                for clock, name, slack in read_report(
                        os.path.join(args.folder, f"routed_{mode}_{corner}_{check}_listed.txt")):
                    routed[(mode, corner, check, name)] = (clock, slack)

    lines = []
    rows = 0
    for label, title in labels.items():
        lines += [f"Slack change, routed minus estimated, at the worst {COUNT} endpoints of {title} (ps)", "",
                  f"{'mode':<6} {'corner':<8} {'check':<6} {'clock':<9} {'mean':>7} {'sd':>6} {'min':>7} {'max':>7} "
                  f"{'worst estimated':>16} {'worst routed':>13}"]
        changes_all = []
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    for clock in CLOCKS:
                        changes = []
                        routed_slacks = []
                        for name, slack in worst[(label, mode, corner, check, clock)]:
                            key = (mode, corner, check, name)
                            if key not in routed:
                                fail(f"{label} {mode} {corner} {check}: {name} is not in the routed report")
                                continue
                            routed_clock, routed_slack = routed[key]
                            if routed_clock != clock:
                                fail(f"{label} {mode} {corner} {check}: {name} is timed on {routed_clock} once routed, "
                                     f"on {clock} on estimates")
                                continue
                            changes.append(routed_slack - slack)
                            routed_slacks.append(routed_slack)
                        if not changes:
                            continue
                        estimated_slacks = [slack for _, slack in worst[(label, mode, corner, check, clock)]]
                        changes = np.array(changes)
                        changes_all += list(changes)
                        rows += 1
                        lines.append(f"{mode:<6} {corner:<8} {check:<6} {clock:<9} {changes.mean():>+7.2f} "
                                     f"{changes.std():>6.2f} {changes.min():>+7.2f} {changes.max():>+7.2f} "
                                     f"{min(estimated_slacks):>16.2f} {min(routed_slacks):>13.2f}")
        if changes_all:
            changes_all = np.array(changes_all)
            lines += ["", f"All groups: mean {changes_all.mean():+.2f} ps, sd {changes_all.std():.2f} ps, "
                      f"min {changes_all.min():+.2f} ps, max {changes_all.max():+.2f} ps over {len(changes_all)} endpoints"]
        lines.append("")

    # mean clock arrivals
    lines += ["Mean clock arrival at the registers (ps)", "",
              f"{'mode':<6} {'clock':<9} {'corner':<8} {'(a) kit':>8} {'(b) fit':>8} {'(b)-(a)':>8} {'routed':>8}"]
    for mode in MODES:
        arrivals = {label: read_arrivals(os.path.join(args.folder, f"{label}_{mode}_arrivals.txt"))
                    for label in ["kit", "fit", "routed"]}
        for clock in CLOCKS:
            for corner in CORNERS:
                values = [arrivals[label].get((clock, corner)) for label in ["kit", "fit", "routed"]]
                if None in values:
                    fail(f"{mode}: no mean arrival of {clock} at {corner}")
                    continue
                kit, fit, extracted = values
                lines.append(f"{mode:<6} {clock:<9} {corner:<8} {kit:>8.2f} {fit:>8.2f} {fit - kit:>+8.2f} "
                             f"{extracted:>8.2f}")
    lines.append("")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write(text)
    expected = len(labels) * len(MODES) * len(CORNERS) * len(CHECKS) * len(CLOCKS)
    if failures:
        print(f"FAIL estimate_vs_routed {len(failures)} faults, {rows} of {expected} groups compared")
        return 1
    print(f"PASS estimate_vs_routed {rows} of {expected} groups of {COUNT} endpoints compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
