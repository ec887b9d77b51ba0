#!/usr/bin/env python3
"""Slack change from global-route estimates to extraction at the worst endpoints of each clock."""
import argparse
import os
import re
import sys

import numpy as np

CLOCKS = ["clk_core", "clk_cfg"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CHECKS = ["hold", "setup"]
ESTIMATES = {"kit": "(a) kit wire values", "fit": "(b) fitted wire values"}
COUNT = 20

GROUP = re.compile(r"^(min_delay/hold|max_delay/setup) group (.+)$")
FRAME = re.compile(r"^$|^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^\[WARNING STA-1010\] ")
LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")

failures = []


def fail(text):
    print(f"FAIL estimate_vs_routed {text}")
    failures.append(text)


def read_report(path):
    """{clock: [(endpoint, slack)]} in the report's order, worst first."""
    groups = {}
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
        return groups
    clock = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            group = GROUP.match(line)
            match = LINE.match(line)
            if group:
                clock = group.group(2)
                groups.setdefault(clock, [])
            elif match and clock is not None:
                groups[clock].append((match.group(1), float(match.group(5))))
            elif not FRAME.match(line):
                fail(f"{path} line {number}: unread line '{line}'")
    return groups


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


def changes(selected, estimated, routed, where):
    """Routed minus estimated slack at the selected endpoints."""
    values = []
    for name in selected:
        if name not in estimated or name not in routed:
            side = "estimated" if name not in estimated else "routed"
            fail(f"{where}: {name} is not in the {side} report")
            continue
        values.append(routed[name] - estimated[name])
    return np.array(values)


def statistics(values):
    if len(values) == 0:
        return f"{'':>7} {'':>6} {'':>7} {'':>7}"
    return f"{values.mean():>+7.2f} {values.std():>6.2f} {values.min():>+7.2f} {values.max():>+7.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of scripts/estimate_vs_routed.tcl reports")
    parser.add_argument("--summary", help="summary file to write")
    args = parser.parse_args()

    reports = {}
    for label in list(ESTIMATES) + ["routed"]:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    groups = read_report(os.path.join(args.folder, f"{label}_{mode}_{corner}_{check}.txt"))
                    for clock in CLOCKS:
                        endpoints = groups.get(clock, [])
                        if len(endpoints) < COUNT:
                            fail(f"{label} {mode} {corner} {check}: {len(endpoints)} endpoints of {clock}, "
                                 f"not {COUNT} or more")
                        reports[(label, mode, corner, check, clock)] = endpoints

    lines = []
    groups_compared = 0
    header = (f"{'mode':<6} {'corner':<8} {'check':<6} {'clock':<9} {'mean':>7} {'sd':>6} {'min':>7} {'max':>7} "
              f"{'worst est.':>11} {'worst routed':>13}")

    # worst endpoints of each estimate
    for label, title in ESTIMATES.items():
        lines += [f"Slack change, routed minus estimated, at the worst {COUNT} endpoints of each clock on "
                  f"{title} (ps)", "", header]
        every = []
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    for clock in CLOCKS:
                        estimate = reports[(label, mode, corner, check, clock)]
                        routed = dict(reports[("routed", mode, corner, check, clock)])
                        selected = [name for name, _ in estimate[:COUNT]]
                        values = changes(selected, dict(estimate), routed, f"{label} {mode} {corner} {check}")
                        if len(values) == 0:
                            continue
                        groups_compared += 1
                        every += list(values)
                        worst_routed = min(routed[name] for name in selected if name in routed)
                        lines.append(f"{mode:<6} {corner:<8} {check:<6} {clock:<9} {statistics(values)} "
                                     f"{estimate[0][1]:>11.2f} {worst_routed:>13.2f}")
        lines += ["", f"All groups: {statistics(np.array(every))} (mean, sd, min, max) over {len(every)} endpoints",
                  ""]

    # worst routed endpoints, as run 014 chose them
    lines += [f"Slack change, routed minus estimated, at the worst {COUNT} routed endpoints of each clock (ps)", "",
              f"{'':<32} {'(a) kit wire values':^30} {'(b) fitted wire values':^30}",
              f"{'mode':<6} {'corner':<8} {'check':<6} {'clock':<9} {'mean':>7} {'sd':>6} {'min':>7} {'max':>7} "
              f"{'mean':>7} {'sd':>6} {'min':>7} {'max':>7} {'worst routed':>13}"]
    every = {label: [] for label in ESTIMATES}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                for clock in CLOCKS:
                    routed = reports[("routed", mode, corner, check, clock)]
                    selected = [name for name, _ in routed[:COUNT]]
                    row = f"{mode:<6} {corner:<8} {check:<6} {clock:<9}"
                    for label in ESTIMATES:
                        values = changes(selected, dict(reports[(label, mode, corner, check, clock)]), dict(routed),
                                         f"routed worst, {label} {mode} {corner} {check}")
                        every[label] += list(values)
                        row += f" {statistics(values)}"
                    if routed:
                        groups_compared += 1
                        lines.append(f"{row} {routed[0][1]:>13.2f}")
    lines += [""] + [f"All groups, {ESTIMATES[label]}: {statistics(np.array(values))} over {len(values)} endpoints"
                     for label, values in every.items()] + [""]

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
    expected = (len(ESTIMATES) + 1) * len(MODES) * len(CORNERS) * len(CHECKS) * len(CLOCKS)
    if failures:
        print(f"FAIL estimate_vs_routed {len(failures)} faults, {groups_compared} of {expected} groups compared")
        return 1
    print(f"PASS estimate_vs_routed {groups_compared} of {expected} groups of {COUNT} endpoints compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
