#!/usr/bin/env python3
"""Feed points of the supply analysis on the M9 straps of the block.

The chip grid feeds the block from bumps on a 50 um pitch for each rail
(Albula-DMR integration notes, section Power grid), with one feed point a
bump. Each rail's bumps are taken on a square 50 um grid, with the VSS grid
offset from the VDD grid by half a pitch in both directions. Bump columns are
25 um apart and alternate between the rails, so the strap pairs are taken
every 25 um from the west, VDD bumps on the VDD strap of every second such
pair and VSS bumps on the VSS strap of the others. The rows, 25 um apart and
alternating between VDD and VSS, are centred on the straps' length.

With --on-crossings each point then moves along its strap to the nearest
crossing with an M8 strap of its rail. The supply solver reads a point
between two such crossings as far more resistive than the metal between
them (Albula-DMR specification, section Compact derivative).
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
LAYER = "M9"
BEGIN = "# feed points, written by signoff/feed_points.py from the M9 straps"
END = "# end of feed points"


def stripes(path, layer, vertical):
    # per supply net: the position of each strap and its extent along it
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"{path}: no SPECIALNETS section")
    found = {}
    for net in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for x1, y1, x2, y2 in re.findall(
                rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            across, along = ((x1, x2), (y1, y2)) if vertical else ((y1, y2), (x1, x2))
            if across[0] != across[1]:
                sys.exit(f"{path}: {name} has a {layer} strap that is not {'vertical' if vertical else 'horizontal'}")
            low, high = sorted(int(value) for value in along)
            found.setdefault(name, []).append((int(across[0]) / units, low / units, high / units))
    for name in ("VDD", "VSS"):
        if not found.get(name):
            sys.exit(f"{path}: no {layer} straps on {name}")
    return found


def on_crossings(points, rows):
    moved = {}
    for rail, entries in points.items():
        moved[rail] = []
        for x, y in entries:
            crossing = [row[0] for row in rows[rail] if row[1] <= x <= row[2]]
            if not crossing:
                sys.exit(f"{rail} point at x {x:.3f} um crosses no M8 strap of its rail")
            moved[rail].append((x, round(min(crossing, key=lambda row_y: abs(row_y - y)), 3)))
    return moved


def read_straps(path):
    return stripes(path, LAYER, True)



def feed_points(straps):
    vdd = sorted(straps["VDD"])
    vss = sorted(straps["VSS"])
    if len(vdd) != len(vss):
        sys.exit(f"{len(vdd)} VDD straps against {len(vss)} VSS straps")
    low = max(strap[1] for strap in vdd + vss)
    high = min(strap[2] for strap in vdd + vss)
    step = BUMP_PITCH / 2.0
    if len(vdd) > 1:
        stride = max(1, round(step / (vdd[1][0] - vdd[0][0])))
        vdd = vdd[::stride]
        vss = vss[::stride]
    rows = int((high - low) // step) + 1
    start = low + (high - low - (rows - 1) * step) / 2.0
    points = {"VDD": [], "VSS": []}
    for column, pair in enumerate(zip(vdd, vss)):
        for row in range(column % 2, rows, 2):
            rail = ("VDD", "VSS")[column % 2]
            x = pair[0][0] if rail == "VDD" else pair[1][0]
            points[rail].append((x, round(start + row * step, 3)))
    return points


def toml_block(points, source):
    lines = [BEGIN, f"# ({source}); do not edit by hand"]
    for rail in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?", default="build/flow/albula_dmr.placed.def")
    parser.add_argument("--toml", help="replace the feed-point block of this configuration")
    parser.add_argument("--check", action="store_true", help="fail if the block in --toml differs")
    parser.add_argument("--on-crossings", action="store_true", help="move each point to its rail's nearest M8 crossing")
    args = parser.parse_args()

    points = feed_points(read_straps(args.def_file))
    source = "one feed point a bump, 50 um bump pitch for each rail"
    if args.on_crossings:
        points = on_crossings(points, stripes(args.def_file, "M8", False))
        source += ", each at its rail's nearest M8 crossing"
    block = toml_block(points, source)
    for rail in ("VDD", "VSS"):
        print(f"{rail}: {len(points[rail])} feed points")
    if not args.toml:
        sys.stdout.write(block)
        return 0

    text = open(args.toml).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        print(f"feed points: FAIL, {args.toml} has no generated block")
        return 1
    current = pattern.search(text).group(0)
    if args.check:
        if current != block:
            print(f"feed points: FAIL, {args.toml} differs from the straps of {args.def_file}")
            return 1
        print(f"feed points: PASS, {args.toml} matches the straps of {args.def_file}")
        return 0
    open(args.toml, "w").write(text.replace(current, block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
