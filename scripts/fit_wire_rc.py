#!/usr/bin/env python3
"""Per-layer signal wire resistance and capacitance fitted to extraction."""
import argparse
import itertools
import os
import re
import sys

import numpy as np

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_BINS = [(0.0, 10.0), (0.0, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, 25.0), (25.0, 50.0), (50.0, 100.0), (100.0, 200.0), (200.0, float("inf"))]

# A layer with less fitting data than this keeps the kit's value.
MIN_NETS = 200
MIN_LENGTH_SHARE = 0.005

# The estimate is rebuilt from the lengths to check them, to within SPEF rounding.
REBUILD_TOLERANCE_FF = 0.01
REBUILD_TOLERANCE_OHM = 0.5

failures = []


def fail(name, text):
    print(f"FAIL {name} {text}")
    failures.append(name)


def read_kit(path):
    layers = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in ["M1"] + FIT_LAYERS if layer not in layers]
    if missing:
        fail("wire_rc_kit", f"{path} sets no layer RC for {' '.join(missing)}")
    return layers


def read_nets(path, value_names):
    """Rows of one wire_rc_data.tcl CSV, keyed by net name, with its header notes."""
    notes = {}
    rows = {}
    header = None
    if not os.path.isfile(path):
        fail("wire_rc_data", f"{path} does not exist")
        return notes, rows, header
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                for key, value in re.findall(r"(\w+)=(\S+)", line):
                    notes[key] = value
                continue
            fields = line.split(",")
            if header is None:
                header = fields
                absent = [name for name in ["net", "pins"] + value_names if name not in header]
                if absent:
                    fail("wire_rc_data", f"{path} line {number}: no column {' '.join(absent)}")
                    return notes, {}, None
                continue
            if len(fields) != len(header):
                fail("wire_rc_data", f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
                continue
            try:
                row = {name: float(value) for name, value in zip(header[1:], fields[1:])}
            except ValueError:
                fail("wire_rc_data", f"{path} line {number}: not a number in '{line}'")
                continue
            if fields[0] in rows:
                fail("wire_rc_data", f"{path} line {number}: net {fields[0]} twice")
            rows[fields[0]] = row
    if not rows:
        fail("wire_rc_data", f"{path} holds no nets")
    return notes, rows, header


def nonnegative_least_squares(matrix, target):
    """Exact NNLS for a few columns: the best unconstrained solution over every subset of free columns."""
    columns = matrix.shape[1]
    best = (np.inf, np.zeros(columns))
    for size in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), size):
            solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
            if np.any(solution < 0.0):
                continue
            values = np.zeros(columns)
            values[list(free)] = solution
            residual = float(np.sum((matrix @ values - target) ** 2))
            if residual < best[0]:
                best = (residual, values)
    return best[1]


def fit_layers(lengths, target, kit_values, quantity):
    """Per-layer values for FIT_LAYERS; thin or zero-fitted layers keep the kit's value and are fitted again without."""
    count = lengths.shape[0]
    total = lengths.sum()
    nets = (lengths > 0.0).sum(axis=0)
    share = lengths.sum(axis=0) / total if total > 0.0 else np.zeros(len(FIT_LAYERS))
    kept = {}
    for index, layer in enumerate(FIT_LAYERS):
        if nets[index] < MIN_NETS or share[index] < MIN_LENGTH_SHARE:
            kept[layer] = f"too little data ({nets[index]} nets, {100 * share[index]:.2f}% of the length)"
    values = np.array(kit_values, dtype=float)
    while True:
        free = [index for index, layer in enumerate(FIT_LAYERS) if layer not in kept]
        if not free or count == 0:
            break
        fixed = [index for index in range(len(FIT_LAYERS)) if index not in free]
        remainder = target - lengths[:, fixed] @ values[fixed]
        solution = nonnegative_least_squares(lengths[:, free], remainder)
        zeros = [free[position] for position, value in enumerate(solution) if value <= 0.0]
        if zeros:
            for index in zeros:
                kept[FIT_LAYERS[index]] = "fitted to zero"
            continue
        values[free] = solution
        break
    for layer, reason in kept.items():
        print(f"NOTE {quantity} of {layer} keeps the kit's value: {reason}")
    return values, kept, nets, lengths.sum(axis=0)


def error_rows(total_length, estimate, extracted):
    error = estimate - extracted
    relative = np.where(extracted > 0.0, error / np.where(extracted > 0.0, extracted, 1.0), np.nan)
    rows = []
    for low, high in [(0.0, float("inf"))] + LENGTH_BINS:
        mask = (total_length >= low) & (total_length < high)
        if not mask.any():
            rows.append((low, high, 0, np.nan, np.nan, np.nan, np.nan))
            continue
        rows.append((low, high, int(mask.sum()), float(extracted[mask].mean()), float(error[mask].mean()),
                     float(error[mask].std()), float(np.nanmean(relative[mask]) * 100.0)))
    return rows


def bin_name(low, high):
    if low == 0.0 and high == float("inf"):
        return "all nets"
    if low == 0.0:
        return f"under {high:g} um"
    if high == float("inf"):
        return f">= {low:g} um"
    return f"{low:g} to {high:g} um"


def error_table(title, unit, total_length, extracted, before, after):
    lines = [title, "",
             f"{'global-route length':<20} {'nets':>7} {'extracted':>10} "
             f"{'mean before':>12} {'sd before':>10} {'% before':>9} "
             f"{'mean after':>11} {'sd after':>9} {'% after':>8}",
             f"{'':<20} {'':>7} {'mean ' + unit:>10} {unit:>12} {unit:>10} {'':>9} {unit:>11} {unit:>9} {'':>8}"]
    for old, new in zip(error_rows(total_length, before, extracted), error_rows(total_length, after, extracted)):
        low, high, count, mean_extracted, mean_before, sd_before, relative_before = old
        if count == 0:
            lines.append(f"{bin_name(low, high):<20} {count:>7}")
            continue
        mean_after, sd_after, relative_after = new[4], new[5], new[6]
        lines.append(f"{bin_name(low, high):<20} {count:>7} {mean_extracted:>10.3f} "
                     f"{mean_before:>+12.3f} {sd_before:>10.3f} {relative_before:>+8.1f}% "
                     f"{mean_after:>+11.3f} {sd_after:>9.3f} {relative_after:>+7.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True, help="wire_rc_data.tcl CSV of the global-route database")
    parser.add_argument("--routed", required=True, help="wire_rc_data.tcl CSV of the routed database and its SPEF")
    parser.add_argument("--kit", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--tcl", required=True, help="set_layer_rc file to write")
    parser.add_argument("--report", required=True, help="fit report to write")
    args = parser.parse_args()

    kit = read_kit(args.kit)
    length_names = [f"length_{layer}" for layer in ["M1"] + FIT_LAYERS]
    estimated_notes, estimated, _ = read_nets(args.estimated, ["res_ohm", "cap_ff"] + length_names)
    routed_notes, routed, _ = read_nets(args.routed, ["res_ohm", "cap_ff", "routed"] + length_names)
    if failures:
        return 1

    # join by name
    only_estimated = sorted(set(estimated) - set(routed))
    only_routed = sorted(set(routed) - set(estimated))
    if only_estimated or only_routed:
        examples = (only_estimated + only_routed)[:3]
        fail("wire_rc_join", f"{len(only_estimated)} estimated nets are not in {args.routed} and "
             f"{len(only_routed)} routed nets not in {args.estimated}, such as {' '.join(examples)}")
        return 1
    names = sorted(estimated)
    print(f"PASS wire_rc_join {len(names)} signal nets in both databases")

    # Nets of one pin (unused macro outputs) have no route to estimate and drive nothing.
    single = [name for name in names if estimated[name]["pins"] < 2]
    names = [name for name in names if estimated[name]["pins"] >= 2]
    unrouted = [name for name in names if routed[name]["routed"] == 0.0]
    if unrouted:
        fail("wire_rc_routed", f"{len(unrouted)} nets have no routed wire, such as {unrouted[0]}")
        return 1

    def column(rows, key):
        return np.array([rows[name][key] for name in names])

    pins = column(estimated, "pins")
    grt_lengths = np.column_stack([column(estimated, f"length_{layer}") for layer in FIT_LAYERS])
    grt_m1 = column(estimated, "length_M1")
    route_lengths = np.column_stack([column(routed, f"length_{layer}") for layer in FIT_LAYERS])
    grt_total = grt_lengths.sum(axis=1) + grt_m1
    route_total = route_lengths.sum(axis=1) + column(routed, "length_M1")
    grt_cap = column(estimated, "cap_ff")
    grt_res = column(estimated, "res_ohm")
    rcx_cap = column(routed, "cap_ff")
    rcx_res = column(routed, "res_ohm")

    old_res = np.array([kit[layer][0] * 1000.0 for layer in FIT_LAYERS])
    old_cap = np.array([kit[layer][1] for layer in FIT_LAYERS])

    # estimate rebuilt from the lengths
    # What the layer values do not reach (M1 pin stubs, vias) is carried over unchanged.
    cap_rest = grt_cap - grt_lengths @ old_cap
    worst_cap = np.abs(cap_rest - grt_m1 * kit["M1"][1]).max()
    if worst_cap > REBUILD_TOLERANCE_FF:
        fail("wire_rc_lengths", f"estimated C differs from the layer lengths by up to {worst_cap:.4f} fF")
        return 1
    print(f"PASS wire_rc_lengths estimated C follows the global-route lengths within {worst_cap:.4f} fF")
    two_pin = pins == 2
    res_rest = grt_res - grt_lengths @ old_res
    worst_res = (res_rest[two_pin] - grt_m1[two_pin] * kit["M1"][0] * 1000.0).min()
    if worst_res < -REBUILD_TOLERANCE_OHM:
        fail("wire_rc_lengths", f"estimated R of a two-pin net is {-worst_res:.2f} ohm below its layer lengths")
        return 1

    # capacitance over all signal nets
    new_cap, cap_kept, cap_nets, cap_lengths = fit_layers(grt_lengths, rcx_cap - cap_rest, old_cap, "capacitance")

    # resistance over two-pin nets, vias at the kit's values
    new_res, res_kept, res_nets, res_lengths = fit_layers(grt_lengths[two_pin], rcx_res[two_pin] - res_rest[two_pin],
                                                          old_res, "resistance")

    after_cap = cap_rest + grt_lengths @ new_cap
    after_res = res_rest + grt_lengths @ new_res

    # generated layer file
    source = (f"the global routes of {estimated_notes.get('database', '?')} and the extraction of "
              f"{routed_notes.get('database', '?')} ({routed_notes.get('spef', '?')}), {len(names)} signal nets")
    with open(args.tcl, "w") as stream:
        stream.write(f"# generated by scripts/fit_wire_rc.py from {source}\n")
        for index, layer in enumerate(FIT_LAYERS):
            stream.write(f"set_layer_rc -layer {layer} -resistance {new_res[index] / 1000.0:.5E} "
                         f"-capacitance {new_cap[index]:.5E}\n")

    # report
    lines = [f"Wire RC fit from {source}", "",
             f"{len(names)} signal nets, {int(two_pin.sum())} of them two-pin nets, and {len(single)} nets "
             f"of one pin left out. Global-route length "
             f"{grt_total.sum():.0f} um, routed length {route_total.sum():.0f} um "
             f"({100.0 * (grt_total.sum() / route_total.sum() - 1.0):+.1f}% on global route).", "",
             f"{'layer':<6} {'C kit':>9} {'C fit':>9} {'change':>7} {'nets':>7} {'length um':>10} "
             f"{'R kit':>9} {'R fit':>9} {'change':>7} {'nets':>6} {'length um':>10} {'routed um':>10}",
             f"{'':<6} {'fF/um':>9} {'fF/um':>9} {'':>7} {'':>7} {'':>10} "
             f"{'kohm/um':>9} {'kohm/um':>9} {'':>7} {'2-pin':>6} {'2-pin':>10} {'all':>10}"]
    for index, layer in enumerate(FIT_LAYERS):
        cap_mark = "*" if layer in cap_kept else " "
        res_mark = "*" if layer in res_kept else " "
        lines.append(f"{layer:<6} {old_cap[index]:>9.5f} {new_cap[index]:>8.5f}{cap_mark} "
                     f"{100.0 * (new_cap[index] / old_cap[index] - 1.0):>+6.1f}% {cap_nets[index]:>7} "
                     f"{cap_lengths[index]:>10.0f} {old_res[index] / 1000.0:>9.5f} {new_res[index] / 1000.0:>8.5f}{res_mark} "
                     f"{100.0 * (new_res[index] / old_res[index] - 1.0):>+6.1f}% {res_nets[index]:>6} "
                     f"{res_lengths[index]:>10.0f} {route_lengths[:, index].sum():>10.0f}")
    for quantity, kept in (("capacitance", cap_kept), ("resistance", res_kept)):
        for layer, reason in kept.items():
            lines.append(f"* {quantity} of {layer} keeps the kit's value: {reason}")
    lines.append("")
    lines += error_table("Total wire C per net, estimate minus extraction (before: kit values, after: fit)", "fF",
                         grt_total, rcx_cap, grt_cap, after_cap)
    lines.append("")
    lines += error_table("Total wire R per two-pin net, estimate minus extraction", "ohm",
                         grt_total[two_pin], rcx_res[two_pin], grt_res[two_pin], after_res[two_pin])
    lines.append("")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines))

    short = grt_total < 10.0
    print(f"PASS wire_rc_fit {args.tcl} written; wire C error of nets under 10 um "
          f"{(grt_cap - rcx_cap)[short].mean():+.3f} fF before, {(after_cap - rcx_cap)[short].mean():+.3f} fF after")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
