#!/usr/bin/env python3
# ==============================================================================
# hold_classes.py : hold cells of an ECO against its start, class by class
# ==============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(.+?)\s+(\d+)$")


def read_classes(path):
    classes = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split() != ["pin", "class", "cells"]:
        raise ValueError(f"{path}: no class table")
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}: unread line: {line}")
        classes[(match.group(1), match.group(2))] = int(match.group(3))
    for key in (("all", "total"), ("all", "standard cells")):
        if key not in classes:
            raise ValueError(f"{path}: no row '{' '.join(key)}'")
    return classes


def main():
    parser = argparse.ArgumentParser(description="Hold cells of an ECO against its start, class by class")
    parser.add_argument("start", help="hold cell report of the start layout")
    parser.add_argument("eco", help="hold cell report of the ECO layout")
    parser.add_argument("--added", required=True, help="cells that the ECO's repair added, one a line")
    parser.add_argument("--cap", type=float, default=3.0, help="hold cells in percent of the standard cells")
    arguments = parser.parse_args()

    try:
        start = read_classes(arguments.start)
        eco = read_classes(arguments.eco)
        with open(arguments.added) as stream:
            added = sum(1 for line in stream if line.strip())
    except (OSError, ValueError) as error:
        print(f"FAIL eco-hold-classes: {error}")
        return 1

    # The class report lists a class only where it holds cells
    faults = []
    print(f"{'pin':6}  {'class':20}  {'start':>6}  {'eco':>6}  {'change':>6}")
    for key in sorted(set(start) | set(eco)):
        before = start.get(key, 0)
        after = eco.get(key, 0)
        change = after - before
        print(f"{key[0]:6}  {key[1]:20}  {before:6d}  {after:6d}  {change:+6d}")
        if key[1] != "standard cells" and change > added:
            faults.append(f"{' '.join(key)} grew by {change}, more than the {added} cells of the ECO's repair")
    share = 100.0 * eco[("all", "total")] / eco[("all", "standard cells")]
    print(f"hold cells {eco[('all', 'total')]} of {eco[('all', 'standard cells')]} ({share:.2f}%), "
          f"{added} added by the ECO's repair")
    if share > arguments.cap:
        faults.append(f"hold cells are {share:.2f}% of the standard cells, over {arguments.cap}%")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL eco-hold-classes: {len(faults)} faults")
        return 1
    print("PASS eco-hold-classes: no class grew beyond the ECO's own repair cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
