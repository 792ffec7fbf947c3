#!/usr/bin/env python3
"""Deliberate bad inputs for the own checks on the routed DEF, written in place.

moved_register: the first scripted register of the slot map is moved 2 um east.
slvt: every third RVT or LVT logic cell becomes SLVT, which takes the share past 25%
  from the 5% of release 1.2.1 (every tenth did from release 1.2's 17.6%).
pin_east: pix_in_data[0] is moved from the west edge to the east edge.
"""
import argparse
import re
import sys


def move_register(text, slots):
    name = open(slots).read().splitlines()[1].split("\t")[0]
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?(?:FIXED|PLACED) \( )(\d+) (\d+)( \))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"register {name} not found")
    moved = f"{match.group(1)}{int(match.group(2)) + 2000} {match.group(3)}{match.group(4)}"
    return text[:match.start()] + moved + text[match.end():]


def slvt(text):
    count = 0

    def swap(match):
        nonlocal count
        if re.search(r" (TAPCELL|FILLER|DECAP)\w*$", match.group(1)):
            return match.group(0)
        count += 1
        if count % 3:
            return match.group(0)
        return match.group(1) + "_ASAP7_75t_SL "

    return re.sub(r"^(\s+- \S+ \S+?)_ASAP7_75t_(?:R|L) ", swap, text, flags=re.M)


def pin_east(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    pattern = re.compile(r"(- pix_in_data\[0\] .*?(?:FIXED|PLACED) \( )(\d+)( \d+ \) )N", re.S)
    match = pattern.search(text)
    if not die or not match:
        sys.exit("pin pix_in_data[0] or the die area not found")
    moved = f"{match.group(1)}{int(die.group(1)) - int(match.group(2))}{match.group(3)}FN"
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["moved_register", "slvt", "pin_east"])
    parser.add_argument("def_file")
    parser.add_argument("--slots", default="build/flow/slots.tsv")
    args = parser.parse_args()

    text = open(args.def_file).read()
    if args.damage == "moved_register":
        damaged = move_register(text, args.slots)
    elif args.damage == "slvt":
        damaged = slvt(text)
    else:
        damaged = pin_east(text)
    if damaged == text:
        sys.exit("nothing was changed")
    open(args.def_file, "w").write(damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
