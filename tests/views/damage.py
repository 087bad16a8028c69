#!/usr/bin/env python3
# ==============================================================================
# damage.py : damaged copies of the hand-off LEF and Liberty
# ==============================================================================

import argparse
import re
import sys


def move_pin(source, target, pin, step):
    """Copy of a LEF with every shape of one pin moved east by step um."""
    lines = open(source).read().split("\n")
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        elif inside and line.strip().startswith("RECT"):
            values = [float(value) for value in line.replace(";", " ").split()[1:5]]
            values[0] += step
            values[2] += step
            lines[number] = "        RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"
            moved += 1
    if not moved:
        sys.exit(f"damage: no shape of pin {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"damage: {pin} moved {step} um east in {target} ({moved} shapes)")


def shift_arc(source, target, pin, kind, step):
    """Copy of a Liberty with every value of one pin's arc of one kind raised by step."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"damage: no pin {pin} in {source}")
    arc = text.find(f"timing_type : {kind};", start)
    end = text.find("\n    pin(", start + 1)
    if arc < 0 or (0 <= end < arc):
        sys.exit(f"damage: pin {pin} has no {kind} arc in {source}")
    close = arc
    for table in ("rise_constraint", "fall_constraint"):
        head = text.find(table, arc)
        values = text.find("values(", head)
        stop = text.find(");", values)
        body = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                      lambda match: f"{float(match.group()) + step:.2f}",
                      text[values + 7:stop])
        text = text[:values + 7] + body + text[stop:]
        close = stop
    if end >= 0 and close > end:
        sys.exit(f"damage: the {kind} arc of {pin} is not where expected")
    open(target, "w").write(text)
    print(f"damage: {kind} of {pin} raised by {step} ps in {target}")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of hand-off views")
    parser.add_argument("--lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--lib", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", default="setup_rising")
    parser.add_argument("--step", type=float, required=True, help="um for a LEF, ps for a Liberty")
    args = parser.parse_args()
    if bool(args.lef) == bool(args.lib):
        sys.exit("damage: give exactly one of --lef and --lib")
    if args.lef:
        move_pin(*args.lef, args.pin, args.step)
    else:
        shift_arc(*args.lib, args.pin, args.arc, args.step)


if __name__ == "__main__":
    main()
