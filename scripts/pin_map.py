#!/usr/bin/env python3
# ==============================================================================
# pin_map.py : pin map of a block by edge, from its DEF
# ==============================================================================

import argparse
import fnmatch
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "north", "east", "south")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

# DEF orientation as the image of a local point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path):
    """Units, die box and the statements of the PINS section."""
    units = None
    die = None
    declared = None
    statements = []
    text = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = die_box(line, number)
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                elif words[:1] in (["NETS"], ["SPECIALNETS"]) or words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text))
                text = []
        else:
            raise DefError(f"{path}: the file ends before END PINS")
    if units is None or die is None or declared is None:
        missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", declared))
                   if value is None]
        raise DefError(f"{path}: no {', '.join(missing)} ahead of the nets")
    if text:
        raise DefError(f"{path}: a pin statement is not closed before END PINS")
    if len(statements) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, statements


def die_box(line, number):
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if len(points) != 2:
        raise DefError(f"line {number}: the die is not a rectangle: {line.strip()}")
    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def parse_pin(statement):
    """Name, direction, use and absolute shapes [(layer, box)] of one pin."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[:1] != ["-"] or tokens[-1] != ";":
        raise DefError(f"unreadable pin statement: {statement.strip()[:80]}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "NET":
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token in ("DIRECTION", "USE"):
            pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 1
        elif token == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box, index = read_points(tokens, index, 2, pin["name"])
            ports[-1]["shapes"].append((layer, box))
        elif token in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            point, index = read_points(tokens, index + 1, 1, pin["name"])
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
            ports[-1]["place"] = (point[0], orientation)
            index += 1
        else:
            raise DefError(f"pin {pin['name']}: cannot read '{token}'")

    if pin["direction"] is None:
        raise DefError(f"pin {pin['name']}: no DIRECTION")
    for port in ports:
        if port["place"] is None or not port["shapes"]:
            raise DefError(f"pin {pin['name']}: a port without placement or shape")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, ((x0, y0), (x1, y1)) in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not pin["shapes"]:
        raise DefError(f"pin {pin['name']}: no shape")
    return pin


def read_points(tokens, index, count, name):
    points = []
    for _ in range(count):
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise DefError(f"pin {name}: expected a point at '{' '.join(tokens[index:index + 4])}'")
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points, index


# ------------------------------------------------------------------------------
# Edges and groups
# ------------------------------------------------------------------------------

def edge_of(name, box, die):
    x0, y0, x1, y1 = box
    touched = [edge for edge, hit in (("west", x0 == die[0]), ("north", y1 == die[3]),
                                      ("east", x1 == die[2]), ("south", y0 == die[1])) if hit]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        raise DefError(f"pin {name} ({x0} {y0}) ({x1} {y1}) lies on {where} of the die")
    return touched[0]


def signal_pins(pins, die):
    """One record per signal pin: name, direction, edge, layer, centre along the edge, size."""
    records = []
    for pin in pins:
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edge = edge_of(pin["name"], box, die)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        width = box[2] - box[0] if edge in ("north", "south") else box[3] - box[1]
        depth = box[3] - box[1] if edge in ("north", "south") else box[2] - box[0]
        records.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                        "layer": layer, "along": along, "size": (width, depth)})
    return records


def bit_runs(indices):
    """Contiguous runs of bit indices, highest first."""
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


def group_pins(records, each):
    """Buses joined by edge, layer and direction. Ports matching EACH stay one bit a row."""
    buses = defaultdict(list)
    rows = []
    for record in records:
        match = BUS_BIT.match(record["name"])
        if match and not any(fnmatch.fnmatch(record["name"], pattern) for pattern in each):
            key = (match.group(1), record["direction"], record["edge"], record["layer"], record["size"])
            buses[key].append((int(match.group(2)), record))
        else:
            rows.append({"port": record["name"], "members": [record], **record})

    for (base, direction, edge, layer, size), bits in buses.items():
        by_index = dict(bits)
        for high, low in bit_runs(by_index):
            members = [by_index[index] for index in range(low, high + 1)]
            port = f"{base}[{high}:{low}]" if high != low else f"{base}[{high}]"
            rows.append({"port": port, "direction": direction, "edge": edge, "layer": layer,
                         "size": size, "members": members})
    for row in rows:
        row["first"] = min(member["along"] for member in row["members"])
        row["last"] = max(member["along"] for member in row["members"])
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["first"], row["port"]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = [box for _, box in pin["shapes"]]
        upright = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        widths = {(box[2] - box[0]) if upright else (box[3] - box[1]) for box in boxes}
        centres = sorted(((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2) for box in boxes)
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        rows.append({"name": pin["name"], "use": pin["use"], "layers": layers, "count": len(boxes),
                     "upright": upright, "widths": widths, "centres": centres, "steps": steps,
                     "low": min(box[1] if upright else box[0] for box in boxes),
                     "high": max(box[3] if upright else box[2] for box in boxes)})
    return rows


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(source, units, die, pins, each):
    def um(value):
        return f"{value / units:.3f}"

    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = signal_pins([pin for pin in pins if pin["use"] not in ("POWER", "GROUND")], die)
    rows = group_pins(signals, each)

    def paragraph(text):
        return textwrap.wrap(text, 79) + [""]

    lines = [f".. Generated by scripts/pin_map.py from {source}. Do not edit.", ""]

    # edges
    lines += paragraph("The signal pins on each edge are summarized below. A position is the pin's "
                       "centre along its edge, x on the north and south edges and y on the west and "
                       "east edges, in um from the die's lower left corner.")
    summary = []
    for edge in EDGES:
        on_edge = sorted((record for record in signals if record["edge"] == edge), key=lambda r: r["along"])
        if not on_edge:
            continue
        gaps = [b["along"] - a["along"] for a, b in zip(on_edge, on_edge[1:])]
        summary.append((edge, ", ".join(sorted({record["layer"] for record in on_edge})), len(on_edge),
                        um(on_edge[0]["along"]), um(on_edge[-1]["along"]), um(min(gaps)) if gaps else "-"))
    lines += table(["Edge", "Layer", "Pins", "From (um)", "To (um)", "Closest pitch (um)"], summary)
    lines.append("")

    # ports
    text = "The signal ports are listed below by edge, buses joined."
    bases = [BUS_BIT.sub(r"\1", row["port"]) for row in rows if len(row["members"]) > 1]
    if len(bases) != len(set(bases)):
        text += " A bus whose bits lie on more than one edge or layer has one row for each."
    sizes = {row["size"] for row in rows}
    size_column = len(sizes) != 1
    if not size_column:
        width, depth = min(sizes)
        text += f" Every signal pin is {um(width)} um wide along its edge and {um(depth)} um deep."
    lines += paragraph(text)
    header = ["Port", "Dir", "Edge", "Layer", "Pins", "From (um)", "To (um)"]
    body = []
    for row in rows:
        cells = [f"``{row['port']}``", row["direction"].lower(), row["edge"], row["layer"],
                 len(row["members"]), um(row["first"]), um(row["last"])]
        if size_column:
            cells.append(f"{um(row['size'][0])} x {um(row['size'][1])}")
        body.append(cells)
    if size_column:
        header.append("Size (um)")
    lines += table(header, body)
    lines.append("")

    # supplies
    if supplies:
        lines += paragraph("The supply pins are listed below. Each is a set of straps across the die.")
        body = []
        for row in supply_rows(supplies):
            if not row["steps"]:
                pitch = "-"
            elif len(row["steps"]) == 1:
                pitch = um(min(row["steps"]))
            else:
                pitch = "varies"
            width = um(min(row["widths"])) if len(row["widths"]) == 1 else "varies"
            axis = "x" if row["upright"] else "y"
            body.append((f"``{row['name']}``", row["use"].lower(), ", ".join(row["layers"]), row["count"],
                         "north-south" if row["upright"] else "east-west", width, pitch,
                         f"{axis} {um(row['centres'][0])} to {um(row['centres'][-1])}",
                         f"{um(row['low'])} to {um(row['high'])}"))
        lines += table(["Pin", "Use", "Layer", "Straps", "Run", "Width (um)", "Pitch (um)",
                        "Centres (um)", "Extent (um)"], body)
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block by edge, from its DEF")
    parser.add_argument("def_file", help="DEF of the placed or routed block")
    parser.add_argument("-o", "--output", help="reStructuredText file to write (default: standard output)")
    parser.add_argument("--check", metavar="FILE", help="fail if FILE differs from the map of the DEF")
    parser.add_argument("--each", action="append", default=[], metavar="PATTERN",
                        help="ports listed one bit a row (glob, repeatable)")
    parser.add_argument("--source", help="name of the DEF in the generated header (default: the path)")
    args = parser.parse_args()

    try:
        units, die, statements = read_def(args.def_file)
        pins = [parse_pin(statement) for statement in statements]
        text = render(args.source or args.def_file, units, die, pins, args.each)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if args.check:
        try:
            with open(args.check) as handle:
                current = handle.read()
        except OSError as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        if current != text:
            print(f"error: {args.check} differs from the pin map of {args.def_file}", file=sys.stderr)
            return 1
        print(f"{args.check}: matches {args.def_file}")
        return 0
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
