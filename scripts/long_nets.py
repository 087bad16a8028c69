#!/usr/bin/env python3
# ==============================================================================
# long_nets.py
# Longest routed signal nets of a DEF
# ==============================================================================
"""Sums the routed wire of every signal net of a DEF (segments between the
points of each ROUTED and NEW path, vias counted as nothing) and lists the
longest. Fails when the DEF has no routed net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("long_nets: no UNITS line, not a DEF")
    units = int(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("long_nets: no NETS section")
    lengths = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        total = 0
        for path in re.findall(r"(?:ROUTED|NEW) \S+ (.*?)(?=\n\s*(?:NEW|\+|;)|;)", entry, re.S):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        if total:
            lengths[name] = total / units
    if not lengths:
        sys.exit("long_nets: no routed net")
    for name, length in sorted(lengths.items(), key=lambda item: -item[1])[:arguments.count]:
        print(f"{length:9.1f} um  {name}")


if __name__ == "__main__":
    main()
