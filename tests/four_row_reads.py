#!/usr/bin/env python3
"""Check that every four-row read of the vertical pass reads at most one
word of each physical control macro of the low-leakage derivative."""

import argparse
import sys

CONTROL_MACROS = 6
WORDS = 256
MAX_HEIGHT = 3200
LINES_PER_KNOT_ROW = 64

# physical macro and half of control macro m
MAPPINGS = {
    "wide": lambda m: (m // 2, m % 2),
    "mod3": lambda m: (m % 3, m // 3),
    "pairs14": lambda m: ({0: 0, 1: 1, 2: 2, 3: 2, 4: 1, 5: 0}[m], 1 if m >= 3 else 0),
}


def knot_rows(rows):
    # a pass for line y reads rows y div 64 to y div 64 + 3
    last_line_row = (MAX_HEIGHT - 1) // LINES_PER_KNOT_ROW
    return range(0, min(rows - 4, last_line_row) + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapping", choices=sorted(MAPPINGS), default="wide",
                        help="control macro to physical macro and half")
    parser.add_argument("--rows", type=int, default=53)
    parser.add_argument("--columns", type=int, default=26)
    parser.add_argument("--table", action="store_true",
                        help="print the physical words read for each knot row mod 6")
    args = parser.parse_args()
    physical = MAPPINGS[args.mapping]

    reads = 0
    shared = 0
    failures = []
    for r in knot_rows(args.rows):
        for c in range(args.columns):
            reads += 1
            words = {}
            for j in range(4):
                row = r + j
                macro = row % CONTROL_MACROS
                word = (row // CONTROL_MACROS) * args.columns + c
                if word >= WORDS:
                    failures.append(f"row {row} column {c} maps to word {word}, beyond the macro")
                    continue
                unit, half = physical(macro)
                words.setdefault(unit, set()).add((word, half, row))
            for unit, entries in sorted(words.items()):
                addresses = {word for word, _, _ in entries}
                halves = [half for _, half, _ in entries]
                if len(entries) > 1:
                    shared += 1
                if len(addresses) > 1 or len(halves) != len(set(halves)):
                    detail = ", ".join(f"row {row} word {word} half {half}"
                                       for word, half, row in sorted(entries, key=lambda e: e[2]))
                    failures.append(f"knot row {r} column {c}: u_cp{unit} needs {detail}")

    if args.table:
        for r in range(CONTROL_MACROS):
            base = (r // CONTROL_MACROS) * args.columns
            use = {}
            for j in range(4):
                row = r + j
                unit, half = physical(row % CONTROL_MACROS)
                offset = (row // CONTROL_MACROS) * args.columns - base
                use.setdefault(unit, []).append(f"b + {offset} half {half}" if offset else f"b half {half}")
            cells = [", ".join(use.get(unit, ["idle"])) for unit in range(3)]
            print(f"r mod 6 = {r}: " + " | ".join(f"u_cp{unit} {cell}" for unit, cell in enumerate(cells)))

    rows = knot_rows(args.rows)
    summary = (f"{reads} reads of knot rows {rows.start} to {rows.stop - 1} by {args.columns} columns, "
               f"{shared} with two rows in one physical macro, mapping {args.mapping}")
    if failures:
        for line in failures[:10]:
            print(f"FAIL {line}")
        print(f"FAIL four-row reads: {len(failures)} conflicts in {summary}")
        return 1
    print(f"four-row reads: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
