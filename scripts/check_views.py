#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views held to the routed block
# ==============================================================================

import argparse
import re
import sys

# A sound model differs from flat timing only by the interpolation of its
# tables and by rounding, under 1 ps on this block. The faults that matter
# are far larger (a derate counted twice or not at all is about 20 ps, slow
# delays in the fast view over 100 ps), so 2 ps, a fifth of a percent of
# the period, separates them.
TOLERANCE_PS = 2.0

KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")

# DEF orientation as a map of a pin's local (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def lef_pins(path):
    """{pin: sorted [(layer, x0, y0, x1, y1)]} of the macro, in nm."""
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = []
                layer = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ViewError(f"{path}:{number}: unreadable pin shape: {line.strip()}")
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:])
                pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                raise ViewError(f"{path}:{number}: unreadable pin line: {line.strip()}")
    if not pins:
        raise ViewError(f"{path}: no pins")
    return {name: sorted(shapes) for name, shapes in pins.items()}


def def_pins(path):
    """{pin: sorted [(layer, x0, y0, x1, y1)]} of the PINS section, in nm."""
    units = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                text = [line]
            elif text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or not text or not text[-1].startswith("END PINS"):
        raise ViewError(f"{path}: no UNITS or no complete PINS section")
    count = int(text[0].split()[1])
    scale = 1000 / units
    pins = {}
    for statement in " ".join(text[1:-1]).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: unreadable pin statement: {statement.strip()[:80]}")
        name = words[1]
        shapes, placed, ports = [], None, []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "LAYER":
                layer = words[at + 1]
                at += 2
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                if words[at] != "(" or words[at + 4] != "(":
                    raise ViewError(f"{path}: pin {name}: unreadable LAYER")
                shapes.append((layer, int(words[at + 1]), int(words[at + 2]),
                               int(words[at + 5]), int(words[at + 6])))
                at += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                at += 6
            elif word == "PORT":
                if shapes:
                    ports.append((shapes, placed))
                shapes, placed = [], None
                at += 1
            else:
                at += 1
        ports.append((shapes, placed))
        result = []
        for shapes, placed in ports:
            if shapes and placed is None:
                raise ViewError(f"{path}: pin {name} has shapes but no place")
            for layer, x0, y0, x1, y1 in shapes:
                px, py, orient = placed
                turn = ORIENT[orient]
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                corners = [round((origin + value) * scale)
                           for origin, value in zip((px, py, px, py), (ax, ay, bx, by))]
                result.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                               max(corners[0], corners[2]), max(corners[1], corners[3])))
        pins[name] = sorted(result)
    if len(pins) != count:
        raise ViewError(f"{path}: PINS says {count} pins, {len(pins)} read")
    return pins


def compare_pins(lef, deff):
    faults = []
    for name in sorted(set(lef) | set(deff)):
        if name not in lef:
            faults.append(f"pin {name} is in the DEF but not in the LEF")
        elif name not in deff:
            faults.append(f"pin {name} is in the LEF but not in the DEF")
        elif lef[name] != deff[name]:
            moved = sorted(set(lef[name]) ^ set(deff[name]))[:2]
            faults.append(f"pin {name} differs: LEF {lef[name][:2]}, DEF {deff[name][:2]} "
                          f"(unmatched {moved})")
    return faults


# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

def read_table(path):
    """{(port, kind): ps or None} of a table written by view_timing.tcl."""
    figures = {}
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# end, "):
                ended = int(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or words[1] not in KINDS:
                raise ViewError(f"{path}:{number}: unreadable line: {line.strip()}")
            port, kind, value = words
            figures[(port, kind)] = None if value == "none" else float(value)
    if ended is None:
        raise ViewError(f"{path}: no end line, the table is cut short")
    if len({port for port, _ in figures}) != ended:
        raise ViewError(f"{path}: {ended} ports announced, {len({p for p, _ in figures})} read")
    return figures


def compare_timing(corner, block, model, tolerance):
    faults = []
    worst = {kind: (0.0, "") for kind in KINDS}
    timed = 0
    for key in sorted(set(block) | set(model)):
        port, kind = key
        if key not in model:
            faults.append(f"{corner}: {port} {kind}: the model has no such port")
            continue
        if key not in block:
            faults.append(f"{corner}: {port} {kind}: the block has no such port")
            continue
        flat, arc = block[key], model[key]
        if flat is None and arc is None:
            continue
        if flat is None or arc is None:
            faults.append(f"{corner}: {port} {kind}: flat {flat}, model {arc} (an arc is missing or extra)")
            continue
        timed += 1
        difference = arc - flat
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port)
        if abs(difference) > tolerance:
            faults.append(f"{corner}: {port} {kind}: model {arc:.2f} ps, flat {flat:.2f} ps, "
                          f"off by {difference:+.2f} ps")
    return faults, worst, timed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF and Liberty held to the routed block")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="deff", required=True)
    parser.add_argument("--timing", nargs=3, action="append", default=[],
                        metavar=("CORNER", "BLOCK", "MODEL"),
                        help="port tables of the flat block and of the model at one corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()

    faults = []
    try:
        lef, deff = lef_pins(args.lef), def_pins(args.deff)
        faults += compare_pins(lef, deff)
        print(f"pins: {len(lef)} in the LEF, {len(deff)} in the DEF, "
              f"{sum(len(shapes) for shapes in lef.values())} shapes")
        if not args.timing:
            raise ViewError("no timing tables given")
        for corner, block_path, model_path in args.timing:
            found, worst, timed = compare_timing(corner, read_table(block_path),
                                                 read_table(model_path), args.tolerance)
            faults += found
            print(f"{corner}: {timed} port figures, worst model minus flat (ps):")
            for kind in KINDS:
                difference, port = worst[kind]
                print(f"  {kind:21s} {difference:+7.2f}  {port}")
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        return 1

    for fault in faults[:40]:
        print(f"FAULT  {fault}")
    if faults:
        print(f"FAIL check_views: {len(faults)} faults, tolerance {args.tolerance} ps")
        return 1
    print(f"PASS check_views: pins equal, every port within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
