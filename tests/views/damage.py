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
        close = values + 7 + len(body)
    # The raised values can be longer, so the next pin is found again
    end = text.find("\n    pin(", start + 1)
    if end >= 0 and close > end:
        sys.exit(f"damage: the {kind} arc of {pin} is not where expected")
    open(target, "w").write(text)
    print(f"damage: {kind} of {pin} raised by {step} ps in {target}")


def raise_capacitance(source, target, pin, scale):
    """Copy of a Liberty with every capacitance of one pin multiplied by scale."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"damage: no pin {pin} in {source}")
    stops = [at for at in (text.find("timing()", start), text.find("\n    pin(", start + 1)) if at >= 0]
    end = min(stops) if stops else len(text)
    head = text[start:end]
    raised, count = re.subn(
        r"^(\s*(?:rise_|fall_)?capacitance(?:_range)?\s*[:(]\s*)([^;)]*)",
        lambda match: match.group(1) + ", ".join(f"{float(value) * scale:.6f}"
                                                 for value in match.group(2).split(",")),
        head, flags=re.M)
    if not count:
        sys.exit(f"damage: pin {pin} has no capacitance in {source}")
    open(target, "w").write(text[:start] + raised + text[end:])
    print(f"damage: {count} capacitances of {pin} raised by {scale} in {target}")


def shrink_obstruction(source, target, layer, step):
    """Copy of a LEF with the largest obstruction of one layer shrunk by step um on every side."""
    lines = open(source).read().split("\n")
    inside = False
    current = None
    largest = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        elif inside and current == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            area = (x1 - x0) * (y1 - y0)
            if largest is None or area > largest[0]:
                largest = (area, number, (x0 + step, y0 + step, x1 - step, y1 - step))
    if largest is None:
        sys.exit(f"damage: no obstruction on {layer} in {source}")
    _, number, box = largest
    if box[0] >= box[2] or box[1] >= box[3]:
        sys.exit(f"damage: the largest obstruction on {layer} is narrower than {2 * step} um")
    lines[number] = "     RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;"
    open(target, "w").write("\n".join(lines))
    print(f"damage: largest {layer} obstruction shrunk by {step} um to {box} in {target}")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of hand-off views")
    parser.add_argument("--lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--lib", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--pin", help="pin to move, or whose arc or capacitance to raise")
    parser.add_argument("--layer", help="layer whose largest obstruction to shrink")
    parser.add_argument("--arc", default="setup_rising")
    parser.add_argument("--capacitance", action="store_true", help="raise the pin's capacitance, not an arc")
    parser.add_argument("--step", type=float, required=True,
                        help="um for a LEF, ps for an arc, a factor for a capacitance")
    args = parser.parse_args()
    if bool(args.lef) == bool(args.lib):
        sys.exit("damage: give exactly one of --lef and --lib")
    if bool(args.pin) == bool(args.layer) or (args.layer and not args.lef):
        sys.exit("damage: give --pin, or --layer with --lef")
    if args.layer:
        shrink_obstruction(*args.lef, args.layer, args.step)
    elif args.lef:
        move_pin(*args.lef, args.pin, args.step)
    elif args.capacitance:
        raise_capacitance(*args.lib, args.pin, args.step)
    else:
        shift_arc(*args.lib, args.pin, args.arc, args.step)


if __name__ == "__main__":
    main()
