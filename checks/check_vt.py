#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout import LayoutError, Report, read_def, read_text

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam")


def netlist_masters(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    modules, module = {}, None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            module = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[module] = []
        elif keyword in DECLARATIONS:
            continue
        else:
            match = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)(\s*\[[^\]]*\])?\s*\(", statement, re.S)
            if module is None or not match:
                raise LayoutError(f"{path}: cannot parse '{statement[:60]}'")
            modules[module].append(match.group(1))
    if not modules:
        raise LayoutError(f"{path}: no module")

    # flatten from the one module nobody instantiates
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise LayoutError(f"{path}: {len(tops)} top modules")
    counts = Counter()

    def visit(name, factor):
        for cell, number in Counter(modules[name]).items():
            if cell in modules:
                visit(cell, factor * number)
            else:
                counts[cell] += factor * number

    visit(tops[0], 1)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--goal-pct", type=float, help="a release's own SLVT goal, below the limit")
    args = parser.parse_args()

    report = Report("Vt check")
    try:
        spares = None
        if args.design.endswith(".def"):
            components = read_def(args.design)["components"]
            counts = Counter(component["master"] for component in components.values())
            spares = sum(1 for name in components if name.startswith("spare_"))
        else:
            counts = netlist_masters(args.design)
        shares = Counter()
        unknown = []
        for master, number in counts.items():
            if MACROS.match(master) or PHYSICAL.match(master):
                continue
            match = re.search(r"_ASAP7_\w+?_(SL|L|R)$", master)
            if match:
                shares[FLAVOURS[match.group(1)]] += number
            else:
                unknown.append(master)
        total = sum(shares.values())
        if unknown or total == 0:
            raise LayoutError(f"{len(unknown)} cell types without a Vt suffix ({', '.join(sorted(unknown)[:4])})"
                              if unknown else "no standard cells")
        if spares is not None:
            print(f"INFO spare cells counted with the others: {spares}")
        for flavour in ("RVT", "LVT"):
            print(f"INFO {flavour}: {shares[flavour]} cells, {100.0 * shares[flavour] / total:.2f}%")
        slvt = 100.0 * shares["SLVT"] / total
        report.item(slvt <= SLVT_LIMIT_PCT, f"SLVT at most {SLVT_LIMIT_PCT:.0f}%",
                    f"{shares['SLVT']} of {total} standard cells, {slvt:.2f}%")
        if args.goal_pct is not None:
            report.item(slvt <= args.goal_pct, f"SLVT at most {args.goal_pct:g}%, the release goal", f"{slvt:.2f}%")
    except Exception as error:
        report.item(False, "inputs", f"{type(error).__name__}: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
