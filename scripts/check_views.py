#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views held to the routed block
# ==============================================================================

import argparse
import gzip
import re
import sys

# A sound model differs from flat timing only by the interpolation of its
# tables and by rounding, under 1 ps on this block. The faults that matter
# are far larger (a derate counted twice or not at all is about 20 ps, slow
# delays in the fast view over 100 ps), so 2 ps, a fifth of a percent of
# the period, separates them.
TOLERANCE_PS = 2.0

# A model input's capacitance is the sum of the cell pins on its net and the
# net's SPEF total, printed to 4 decimals, so model and block part by under
# 0.0001 fF with the SPEF's 6 digits, while a cell pin or a pin stub's wire
# left out is 0.009 fF or more.
TOLERANCE_FF = 0.001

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
# Capacitance
# ------------------------------------------------------------------------------

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
ATTRIBUTE = re.compile(r"^(\w+)\s*(?::\s*([^;]*?)|\((.*)\))\s*;?$")
FARADS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance",
                "rise_capacitance_range", "fall_capacitance_range")


def scan_liberty(lines, path, wanted, first=1):
    """Yield (groups, attribute, value) of the wanted attributes, groups being
    the (kind, name) pairs that enclose each."""
    groups = []
    for number, line in enumerate(lines, first):
        text = line.strip()
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", "", text).strip()
        if not text or text.endswith("\\"):
            continue
        if text.endswith("{"):
            match = GROUP.match(text)
            if not match:
                raise ViewError(f"{path}:{number}: unreadable group: {text[:80]}")
            groups.append((match.group(1), match.group(2).strip().strip('"')))
        elif text.startswith("}"):
            if not groups or text.strip("};"):
                raise ViewError(f"{path}:{number}: unreadable line: {text[:80]}")
            groups.pop()
        elif "{" in text:
            raise ViewError(f"{path}:{number}: unreadable line: {text[:80]}")
        else:
            match = ATTRIBUTE.match(text)
            if match and match.group(1) in wanted:
                value = match.group(2) if match.group(2) is not None else match.group(3)
                yield tuple(groups), match.group(1), value.strip().strip('"')


def farads(value, path):
    """fF in one unit of a capacitive_load_unit value such as '1,ff'."""
    words = value.replace(",", " ").split()
    if len(words) != 2 or words[1].lower() not in FARADS:
        raise ViewError(f"{path}: unreadable capacitive_load_unit ({value})")
    return float(words[0]) * FARADS[words[1].lower()]


def pin_capacitance(attributes, scale):
    """(rise min, rise max, fall min, fall max) in fF of one pin's attributes."""
    figures = []
    for edge in ("rise", "fall"):
        single = attributes.get(f"{edge}_capacitance", attributes.get("capacitance"))
        if single is None:
            return None
        spread = attributes.get(f"{edge}_capacitance_range")
        low, high = ([float(value) for value in spread.split(",")] if spread
                     else (float(single), float(single)))
        figures += [low * scale, high * scale]
    return tuple(figures)


def view_capacitances(path):
    """{input pin: {attribute: [fF]}} of the one cell of a view Liberty, each
    bus member taking what it lacks from its bus."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    scale = None
    cells = set()
    own, buses, members = {}, {}, {}
    for groups, name, value in scan_liberty(lines, path, CAPACITANCES + ("direction", "capacitive_load_unit")):
        if name == "capacitive_load_unit":
            scale = farads(value, path)
            continue
        if len(groups) < 3 or groups[1][0] != "cell":
            continue
        cells.add(groups[1][1])
        kind, pin = groups[-1]
        if kind == "pin":
            own.setdefault(pin, {})[name] = value
            if groups[-2][0] == "bus":
                members[pin] = groups[-2][1]
        elif kind == "bus":
            buses.setdefault(pin, {})[name] = value
    if scale is None or len(cells) != 1:
        raise ViewError(f"{path}: no capacitive_load_unit, or not exactly one cell ({len(cells)})")
    pins = {}
    for pin, attributes in own.items():
        merged = dict(buses.get(members.get(pin), {}), **attributes)
        if merged.get("direction") != "input":
            continue
        figures = {}
        for name in CAPACITANCES:
            if name in merged:
                figures[name] = [float(value) * scale for value in merged[name].split(",")]
        if not figures:
            raise ViewError(f"{path}: input pin {pin} has no capacitance")
        pins[pin] = figures
    if not pins:
        raise ViewError(f"{path}: no input pins")
    return pins


def cell_capacitances(files, wanted):
    """{(cell, pin): pin_capacitance} of the wanted cell pins, from the first
    library that holds each cell, as the block links them."""
    found = {}
    needed = {cell for cell, _ in wanted}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r"^\s*capacitive_load_unit\s*\(([^)]*)\)", text, re.M)
        if unit is None:
            raise ViewError(f"{path}: no capacitive_load_unit")
        scale = farads(unit.group(1), path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
        for index, (start, cell) in enumerate(starts):
            if cell not in needed:
                continue
            needed.discard(cell)
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = {}
            first = text.count("\n", 0, start) + 1
            for groups, name, value in scan_liberty(text[start:stop].split("\n"), path, CAPACITANCES, first):
                if len(groups) >= 2 and groups[-1][0] in ("pin", "bus"):
                    pins.setdefault(groups[-1][1], {})[name] = value
            for pin, attributes in pins.items():
                found[(cell, pin)] = pin_capacitance(attributes, scale)
        if not needed:
            break
    result = {}
    for cell, pin in wanted:
        bus = re.sub(r"\[\d+\]$", "", pin)
        figures = found.get((cell, pin)) or found.get((cell, bus))
        if figures is None:
            raise ViewError(f"no capacitance of {cell}/{pin} in the libraries of the loads table")
        result[(cell, pin)] = figures
    return result


def read_loads(path):
    """Libraries and {port: (net, [(pin, cell, cell pin)])} of a loads table
    written by view_timing.tcl."""
    libraries, ports = [], {}
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if line.startswith("# end, "):
                ended = int(words[2])
            elif line.startswith("#"):
                continue
            elif len(words) == 2 and words[0] == "library":
                libraries.append(words[1])
            elif len(words) == 4 and words[0] == "port" and words[2] == "net":
                ports[words[1]] = (words[3], [])
            elif len(words) == 5 and words[0] == "load" and words[1] in ports:
                ports[words[1]][1].append(tuple(words[2:]))
            else:
                raise ViewError(f"{path}:{number}: unreadable line: {line.strip()}")
    if ended is None:
        raise ViewError(f"{path}: no end line, the table is cut short")
    if ended != len(ports) or not libraries:
        raise ViewError(f"{path}: {ended} ports announced, {len(ports)} read, {len(libraries)} libraries")
    return libraries, ports


def spef_totals(path, nets):
    """{net: total capacitance in fF} of the D_NET of each of the named nets."""
    wanted = set(nets)
    scale = None
    names = {}
    totals = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = re.sub(r"\\(.)", r"\1", names.get(words[1], words[1]))
                if name in wanted:
                    if scale is None:
                        raise ViewError(f"{path}: D_NET before *C_UNIT")
                    totals[name] = float(words[2]) * scale
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = farads(f"{words[1]},{words[2]}", path)
            elif line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return totals


def compare_capacitance(corner, view, libraries, ports, totals, tolerance):
    faults = []
    cells = cell_capacitances(libraries, {(cell, pin) for _, loads in ports.values()
                                          for _, cell, pin in loads if cell != "port"})
    worst = (0.0, "", "")
    compared = 0
    for pin in sorted(set(view) | set(ports)):
        if pin not in ports:
            faults.append(f"{corner}: capacitance of {pin}: the block has no such input")
            continue
        if pin not in view:
            faults.append(f"{corner}: capacitance of {pin}: the view has no such input")
            continue
        net, loads = ports[pin]
        if any(cell == "port" for _, cell, _ in loads):
            faults.append(f"{corner}: capacitance of {pin}: its net also reaches a port, "
                          f"whose load the check cannot know")
            continue
        if net not in totals:
            faults.append(f"{corner}: capacitance of {pin}: net {net} has no D_NET in the SPEF")
            continue
        sums = [sum(cells[(cell, port)][at] for _, cell, port in loads) for at in range(4)]
        wire = totals[net]
        rise_low, rise_high, fall_low, fall_high = (value + wire for value in sums)
        expected = {
            "capacitance": [max(rise_high, fall_high)],
            "rise_capacitance": [rise_high],
            "fall_capacitance": [fall_high],
            "rise_capacitance_range": [rise_low, rise_high],
            "fall_capacitance_range": [fall_low, fall_high],
        }
        compared += 1
        pairs = []
        for name, values in view[pin].items():
            if len(values) != len(expected[name]):
                raise ViewError(f"{corner}: {name} of {pin} has {len(values)} values in the view")
            pairs += [(value - block, name, value, block) for value, block in zip(values, expected[name])]
        difference, name, value, block = max(pairs, key=lambda pair: abs(pair[0]))
        if abs(difference) > abs(worst[0]):
            worst = (difference, pin, name)
        off = sum(abs(pair[0]) > tolerance for pair in pairs)
        if off:
            faults.append(f"{corner}: capacitance of {pin}: {name} {value:.4f} fF in the view, "
                          f"{block:.4f} fF in the block ({len(loads)} cell pins and {wire:.4f} fF "
                          f"of wire), off by {difference:+.4f} fF, {off} of {len(pairs)} values off")
    return faults, worst, compared


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# DEF orientation as a map of a cell's or via's local (x, y). Rows and macros
# of this block use no turned orientation, so those stop the check rather
# than go undrawn or drawn wrong.
PLACE = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}
TURNED = ("E", "W", "FE", "FW")


def lef_obstructions(path):
    """{layer: [(x0, y0, x1, y1)]} of the macro's OBS section, in nm."""
    shapes = {}
    layer = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif not inside:
                continue
            elif words[0] == "END":
                inside = False
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                shapes.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None and len(words) == 5:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise ViewError(f"{path}:{number}: unreadable obstruction line: {line.strip()}")
    if not shapes:
        raise ViewError(f"{path}: no obstructions")
    return shapes


def read_geometry(path):
    """Layers, rules, vias and masters written by view_geometry.tcl, in nm."""
    layers, rules, vias, masters = {}, {}, {}, {}
    scale = None
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "units":
                    scale = 1000 / int(words[1])
                elif line.startswith("# end, "):
                    ended = int(words[2])
                elif words[0] == "layer":
                    layers[words[1]] = (int(words[2]), int(words[3]) * scale)
                elif words[0] == "rule":
                    rules.setdefault(words[1], {})[words[2]] = int(words[3]) * scale
                elif words[0] == "via":
                    box = tuple(int(value) * scale for value in words[3:7])
                    vias.setdefault(words[1], []).append((words[2], box))
                elif words[0] == "master":
                    if words[4:6] != ["0", "0"]:
                        raise ViewError(f"{path}:{number}: master {words[1]} has an origin, not drawn")
                    masters[words[1]] = (int(words[2]) * scale, int(words[3]) * scale, [])
                elif words[0] == "shape":
                    box = tuple(int(value) * scale for value in words[3:7])
                    masters[words[1]][2].append((words[2], box))
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError):
                raise ViewError(f"{path}:{number}: unreadable line: {line.strip()}")
    if ended is None or ended != len(masters) or not layers:
        raise ViewError(f"{path}: cut short, or masters announced and read differ")
    return layers, rules, vias, masters


class Cover:
    """Obstruction and pin rectangles of one layer with a grid index."""

    def __init__(self, rectangles, step):
        self.step = step
        self.bins = {}
        for rectangle in rectangles:
            x0, y0, x1, y1 = rectangle
            for i in range(int(x0 // step), int(x1 // step) + 1):
                for j in range(int(y0 // step), int(y1 // step) + 1):
                    self.bins.setdefault((i, j), []).append(rectangle)

    def holds(self, x0, y0, x1, y1):
        step = self.step
        for a, b, c, d in self.bins.get((int(x0 // step), int(y0 // step)), ()):
            if a <= x0 and b <= y0 and x1 <= c and y1 <= d:
                return True

        # Shape across several rectangles
        nearby = set()
        for i in range(int(x0 // step), int(x1 // step) + 1):
            for j in range(int(y0 // step), int(y1 // step) + 1):
                nearby.update(self.bins.get((i, j), ()))
        pieces = [(x0, y0, x1, y1)]
        for a, b, c, d in nearby:
            left = []
            for p, q, r, s in pieces:
                if a >= r or c <= p or b >= s or d <= q:
                    left.append((p, q, r, s))
                    continue
                low, high = max(q, b), min(s, d)
                left += [part for part in ((p, q, r, b), (p, d, r, s), (p, low, a, high), (c, low, r, high))
                         if part[2] > part[0] and part[3] > part[1]]
            pieces = left
            if not pieces:
                return True
        return False


class Tally:
    """Shapes of each layer by kind, and those that no cover holds."""

    KINDS = ("wires", "supply", "cells", "fill")

    def __init__(self, covers):
        self.covers = covers
        self.counts = {}
        self.outside = {}

    def add(self, kind, shapes):
        counts = self.counts
        for layer, x0, y0, x1, y1 in shapes:
            key = layer, kind
            counts[key] = counts.get(key, 0) + 1
            cover = self.covers.get(layer)
            if cover is None or not cover.holds(x0, y0, x1, y1):
                self.outside.setdefault(layer, []).append((kind, x0, y0, x1, y1))

    def add_held(self, kind, layer, box, count):
        """Counts the shapes within box and returns True if a cover holds
        box, so that they need no check of their own."""
        cover = self.covers.get(layer)
        if cover is None or not cover.holds(*box):
            return False
        key = layer, kind
        self.counts[key] = self.counts.get(key, 0) + count
        return True


def def_statements(stream, section):
    """Word lists of the statements of one DEF section, up to its END."""
    words = []
    for line in stream:
        if line.startswith(f"END {section}"):
            if words:
                raise ViewError(f"DEF {section}: statement without its ';'")
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words + [";"]
            words = []
    raise ViewError(f"DEF {section}: no END {section}")


def outline(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed(turn, x, y, box):
    (p, q), (r, s) = turn(box[0], box[1]), turn(box[2], box[3])
    return x + min(p, r), y + min(q, s), x + max(p, r), y + max(q, s)


def def_shapes(path, geometry, tally):
    """Feed every routed, supply, fill and cell shape of a DEF to the tally, in
    nm, and return the count of unplaced components."""
    layers, rules, vias, masters = geometry
    scale = None
    unplaced = 0
    shapes = []

    # Master shapes by layer, each layer with its outline
    groups = {}
    for name, (width, height, boxes) in masters.items():
        by_layer = {}
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append(box)
        groups[name] = (width, height, [(layer, outline(boxes), boxes) for layer, boxes in by_layer.items()])

    def place_via(name, x, y, orient):
        if name not in vias:
            raise ViewError(f"{path}: via {name} is not in the geometry")
        if orient == "N":
            for layer, (a, b, c, d) in vias[name]:
                shapes.append((layer, x + a, y + b, x + c, y + d))
        else:
            for layer, box in vias[name]:
                shapes.append((layer,) + placed(PLACE[orient], x, y, box))

    def wiring(words, at, special, rule):
        """Walk one routing statement from words[at] (its first layer) to the next
        '+' that is not part of it, or ';'."""
        layer = None
        last = None
        width = half = extension = 0
        while at < len(words):
            word = words[at]
            if word == "(":
                if words[at + 3] == ")":
                    x, y, end, at = words[at + 1], words[at + 2], None, at + 4
                elif words[at + 4] == ")":
                    x, y, end, at = words[at + 1], words[at + 2], float(words[at + 3]) * scale, at + 5
                else:
                    raise ViewError(f"{path}: unreadable point near: {' '.join(words[at:at + 6])}")
                x = last[0] if x == "*" else float(x) * scale
                y = last[1] if y == "*" else float(y) * scale
                if last is not None:
                    x0, y0, e0 = last
                    e0 = extension if e0 is None else e0
                    e1 = extension if end is None else end
                    if y0 == y:
                        if x0 <= x:
                            shapes.append((layer, x0 - e0, y - half, x + e1, y + half))
                        else:
                            shapes.append((layer, x - e1, y - half, x0 + e0, y + half))
                    elif x0 == x:
                        if y0 <= y:
                            shapes.append((layer, x - half, y0 - e0, x + half, y + e1))
                        else:
                            shapes.append((layer, x - half, y - e1, x + half, y0 + e0))
                    else:
                        raise ViewError(f"{path}: diagonal wire from {last[:2]} to {(x, y)}")
                last = (x, y, end)
            elif word == ";" or word == "+" and not (special and words[at + 1] in ("SHAPE", "MASK")):
                return at
            elif word == "+":
                at += 3
            elif layer is None or word == "NEW":
                at += word == "NEW"
                layer = words[at]
                if layer not in layers:
                    raise ViewError(f"{path}: unknown layer {layer}")
                if special:
                    width = float(words[at + 1]) * scale
                    at += 2
                else:
                    width = rules.get(rule, {}).get(layer, layers[layer][1])
                    at += 1
                half = width / 2
                extension = 0 if special else half
                last = None
            elif word == "RECT" and not special:
                if words[at + 1] != "(" or words[at + 6] != ")" or last is None:
                    raise ViewError(f"{path}: unreadable RECT in wiring")
                a, b, c, d = (float(value) * scale for value in words[at + 2:at + 6])
                shapes.append((layer, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
                at += 7
            elif word == "VIRTUAL" and words[at + 1] == "(" and words[at + 4] == ")":
                last = (float(words[at + 2]) * scale, float(words[at + 3]) * scale, None)
                at += 5
            elif word == "MASK":
                at += 2
            elif word == "TAPER":
                width = layers[layer][1]
                half = extension = width / 2
                at += 1
            elif word == "TAPERRULE":
                width = rules[words[at + 1]].get(layer, layers[layer][1])
                half = extension = width / 2
                at += 2
            elif word in vias:
                if last is None:
                    raise ViewError(f"{path}: via {word} without a point")
                at += 1
                orient = "N"
                if words[at] in TURNED:
                    raise ViewError(f"{path}: via {word} turned {words[at]}, not drawn")
                if words[at] in PLACE:
                    orient = words[at]
                    at += 1
                if words[at] == "DO":
                    if words[at + 2] != "BY" or words[at + 4] != "STEP":
                        raise ViewError(f"{path}: unreadable via array of {word}")
                    columns, rows = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = float(words[at + 5]) * scale, float(words[at + 6]) * scale
                    at += 7
                    for column in range(columns):
                        for row in range(rows):
                            place_via(word, last[0] + column * step_x, last[1] + row * step_y, orient)
                else:
                    place_via(word, last[0], last[1], orient)
                metals = [name for name, _ in vias[word] if name != layer]
                if not special and metals:
                    layer = metals[0]
                    width = rules.get(rule, {}).get(layer, layers[layer][1])
                    half = extension = width / 2
            else:
                raise ViewError(f"{path}: unreadable wiring near: {' '.join(words[max(0, at - 3):at + 4])}")
        raise ViewError(f"{path}: wiring runs past its statement")

    sections = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ", "FILLS ")):
                section = line.split()[0]
                if scale is None:
                    raise ViewError(f"{path}: {section} before UNITS")
                sections.add(section)
                for words in def_statements(stream, section):
                    if words[0] != "-":
                        raise ViewError(f"{path}: unreadable {section} statement: {' '.join(words[:6])}")

                    # Cells: a layer's shapes are checked one by one only
                    # when their outline is not held as a whole
                    if section == "COMPONENTS":
                        at = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                        if at is None:
                            unplaced += 1
                            continue
                        if words[2] not in groups:
                            raise ViewError(f"{path}: master {words[2]} is not in the geometry")
                        width, height, by_layer = groups[words[2]]
                        x, y, orient = float(words[at + 2]) * scale, float(words[at + 3]) * scale, words[at + 5]
                        if orient not in PLACE:
                            raise ViewError(f"{path}: component {words[1]} turned {orient}, not drawn")
                        turn = PLACE[orient]
                        (p, q), (r, s) = turn(0, 0), turn(width, height)
                        x -= min(p, r)
                        y -= min(q, s)
                        for layer, box, boxes in by_layer:
                            if not tally.add_held("cells", layer, placed(turn, x, y, box), len(boxes)):
                                tally.add("cells", [(layer,) + placed(turn, x, y, box) for box in boxes])

                    elif section == "FILLS":
                        if words[1] != "LAYER" or "RECT" not in words or "POLYGON" in words:
                            raise ViewError(f"{path}: unreadable fill: {' '.join(words[:8])}")
                        for at in [at for at, word in enumerate(words) if word == "RECT"]:
                            x0, y0, x1, y1 = (float(words[at + offset]) * scale for offset in (2, 3, 6, 7))
                            shapes.append((words[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        tally.add("fill", shapes)
                        shapes.clear()

                    else:
                        special = section == "SPECIALNETS"
                        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
                        at = 2
                        while at < len(words):
                            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                                at = wiring(words, at + 2, special, rule)
                            elif words[at] == "+" and words[at + 1] in ("RECT", "POLYGON", "VIA") and special:
                                if words[at + 1] == "VIA":
                                    raise ViewError(f"{path}: special net via statement, not drawn")
                                end = words.index("+", at + 2) if "+" in words[at + 2:] else len(words) - 1
                                numbers = [float(word) * scale for word in words[at + 3:end]
                                           if word not in ("(", ")", "MASK")]
                                xs, ys = numbers[0::2], numbers[1::2]
                                shapes.append((words[at + 2], min(xs), min(ys), max(xs), max(ys)))
                                at = end
                            elif words[at] == "+" and words[at + 1] == "SHIELD":
                                raise ViewError(f"{path}: shield wiring, not drawn")
                            else:
                                at += 1
                        tally.add("supply" if special else "wires", shapes)
                        shapes.clear()
    missing = {"COMPONENTS", "NETS", "SPECIALNETS"} - sections
    if missing:
        raise ViewError(f"{path}: no {', '.join(sorted(missing))} section")
    return unplaced


def compare_obstructions(lef_path, pins, def_path, geometry_path):
    faults = []
    geometry = read_geometry(geometry_path)
    layers = geometry[0]
    rectangles = {}
    for layer, shapes in lef_obstructions(lef_path).items():
        rectangles.setdefault(layer, []).extend(shapes)
    for shapes in pins.values():
        for layer, *box in shapes:
            rectangles.setdefault(layer, []).append(tuple(box))
    extent = max(max(box[2] - box[0], box[3] - box[1]) for shapes in rectangles.values() for box in shapes)
    covers = {layer: Cover(shapes, max(extent / 128, 100)) for layer, shapes in rectangles.items()}
    tally = Tally(covers)
    unplaced = def_shapes(def_path, geometry, tally)
    if unplaced:
        faults.append(f"obs: {unplaced} components of the DEF are not placed")
    table = []
    for layer in sorted({layer for layer, _ in tally.counts}, key=lambda name: layers.get(name, (99, 0))[0]):
        counts = {kind: tally.counts.get((layer, kind), 0) for kind in Tally.KINDS}
        outside = tally.outside.get(layer, [])
        table.append((layer, counts, len(outside)))
        if outside:
            first = ", ".join(f"{kind} ({x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f})"
                              for kind, x0, y0, x1, y1 in outside[:3])
            kinds = ", ".join(f"{kind} {sum(shape[0] == kind for shape in outside)}"
                              for kind in Tally.KINDS if any(shape[0] == kind for shape in outside))
            faults.append(f"obs {layer}: {len(outside)} of {sum(counts.values())} shapes outside the "
                          f"obstructions and pins ({kinds}), first {first} um")
    return faults, table


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF and Liberty held to the routed block")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="deff", required=True)
    parser.add_argument("--geometry", required=True,
                        help="layers, vias and master shapes written by view_geometry.tcl")
    parser.add_argument("--timing", nargs=3, action="append", default=[],
                        metavar=("CORNER", "BLOCK", "MODEL"),
                        help="port tables of the flat block and of the model at one corner")
    parser.add_argument("--capacitance", nargs=4, action="append", default=[],
                        metavar=("CORNER", "LIBERTY", "LOADS", "SPEF"),
                        help="view Liberty, port loads of the block and its SPEF at one corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--tolerance-ff", type=float, default=TOLERANCE_FF)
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

        if not args.capacitance:
            raise ViewError("no capacitance views given")
        for corner, liberty_path, loads_path, spef_path in args.capacitance:
            libraries, ports = read_loads(loads_path)
            totals = spef_totals(spef_path, [net for net, _ in ports.values()])
            found, worst, compared = compare_capacitance(corner, view_capacitances(liberty_path),
                                                         libraries, ports, totals, args.tolerance_ff)
            faults += found
            difference, pin, name = worst
            print(f"{corner}: {compared} input pins, worst view minus block {difference:+.5f} fF "
                  f"({name} of {pin})")

        found, table = compare_obstructions(args.lef, lef, args.deff, args.geometry)
        faults += found
        print("obstructions: shapes of the DEF by layer, and those outside the LEF's obstructions and pins")
        print(f"  {'layer':6s}" + "".join(f"{kind:>10s}" for kind in Tally.KINDS) + f"{'outside':>10s}")
        for layer, counts, outside in table:
            print(f"  {layer:6s}" + "".join(f"{counts[kind]:10d}" for kind in Tally.KINDS) + f"{outside:10d}")
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        return 1

    for fault in faults[:40]:
        print(f"FAULT  {fault}")
    if faults:
        print(f"FAIL check_views: {len(faults)} faults, tolerance {args.tolerance} ps, {args.tolerance_ff} fF")
        return 1
    print(f"PASS check_views: pins equal, every port within {args.tolerance} ps, every input "
          f"within {args.tolerance_ff} fF, every shape under an obstruction or pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
