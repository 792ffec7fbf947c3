#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from layout import LayoutError, read_text, unescape

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise LayoutError(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances[fields[0]] = (fields[1], *(float(value) for value in fields[2:5]))
        except ValueError:
            raise LayoutError(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not instances:
        raise LayoutError(f"{path}: no instances")
    return instances


def read_groups(path):
    groups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            if len(fields) != 3:
                raise LayoutError(f"{path}:{number}: cannot parse '{line}'")
            groups.setdefault(fields[2], set()).add(fields[1])
    if not groups:
        raise LayoutError(f"{path}: no GROUP lines")
    return groups


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # the entries are followed by the loops that apply them
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            raise LayoutError(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not activity:
        raise LayoutError(f"{path}: no activity")
    return activity


def pin(activity, name):
    if name not in activity:
        raise LayoutError(f"no activity for {name}")
    return activity[name]


def group_of(name, cell, groups):
    # the order of the power report's groups
    if MACROS.match(cell):
        return "macro"
    for group in ("clock", "sequential"):
        if group in groups.get(name, ()):
            return group
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of a sign-off run")
    args = parser.parse_args()

    try:
        instances = read_instances(os.path.join(args.build, "power", "instances.tsv"))
        groups = read_groups(os.path.join(args.build, "power", "clocks.log"))
        activity = read_activity(os.path.join(args.build, "activity", "activity.tcl"))

        # groups
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, *power) in instances.items():
            total = sums[group_of(name, cell, groups)]
            total[0] += 1
            for index, value in enumerate(power):
                total[index + 1] += value
        sums["total"] = [sum(values) for values in zip(*sums.values())]
        print(f"{'group':14} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  mW")
        for group in ("macro", "clock", "sequential", "combinational", "total"):
            count, *power = sums[group]
            print(f"{group:14} {count:7d} " + " ".join(f"{value * 1e3:9.4f}" for value in power + [sum(power)]))
        physical = [name for name, (cell, *_) in instances.items() if PHYSICAL.match(cell)]
        print(f"of which fill, decap and tap cells: {len(physical)}, "
              f"{sum(sum(instances[name][1:]) for name in physical) * 1e3:.4f} mW")

        # leakage by threshold voltage
        leakage = defaultdict(lambda: [0, 0.0])
        for name, (cell, _, _, leak) in instances.items():
            if MACROS.match(cell):
                flavour = "macro"
            elif PHYSICAL.match(cell):
                continue
            else:
                match = re.search(r"_ASAP7_\w+?_(SL|L|R)$", cell)
                if not match:
                    raise LayoutError(f"{name}: cell {cell} has no Vt suffix")
                flavour = FLAVOURS[match.group(1)]
            leakage[flavour][0] += 1
            leakage[flavour][1] += leak
        cells = sum(leakage[flavour][0] for flavour in FLAVOURS.values())
        print(f"\n{'leakage':14} {'cells':>7} {'share':>7} {'mW':>9}")
        for flavour in ("SLVT", "LVT", "RVT", "macro"):
            count, leak = leakage[flavour]
            share = f"{100.0 * count / cells:6.2f}%" if flavour != "macro" else ""
            print(f"{flavour:14} {count:7d} {share:>7} {leak * 1e3:9.4f}")

        # workload, from the pins
        clock_hz = pin(activity, "clk")[0] / 2
        line_starts = pin(activity, "pix_in_line_start")[0] / 2
        frame_starts = pin(activity, "pix_in_frame_start")[0] / 2
        valid = pin(activity, "pix_in_valid")[1]
        if not line_starts:
            raise LayoutError("no line start in the window")
        # at 1.25 GHz the workload's window holds no frame start
        frames = f"{line_starts / frame_starts:.2f} lines a frame" if frame_starts else "no frame start"
        print(f"\nclk {clock_hz / 1e9:.4f} GHz, {valid * clock_hz / line_starts:.1f} pixels a line, "
              f"{frames}, valid {valid:.6f}")

        # macro pins
        print(f"\n{'macro':52} {'ce_in high':>10} {'we_in high':>10} {'clk edges':>9} {'internal mW':>11}")
        for name, (cell, internal, _, _) in sorted(instances.items()):
            if MACROS.match(cell):
                enable = pin(activity, f"{name}.ce_in")[1]
                write = pin(activity, f"{name}.we_in")[1]
                edges = pin(activity, f"{name}.clk")[0] / clock_hz
                print(f"{name:52} {enable:10.6f} {write:10.6f} {edges:9.4f} {internal * 1e3:11.4f}")
    except LayoutError as error:
        print(f"power report: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
