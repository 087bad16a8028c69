#!/usr/bin/env python3
# ==============================================================================
# clock_wires.py : clock nets of two routed DEFs, shape by shape
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)")


class CheckError(Exception):
    pass


def read_directions(paths):
    """Pin directions of every LEF macro."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise CheckError("no macro pins in the LEF files")
    return directions


def read_def(path):
    """Masters of the components, and the pins and routed shapes of each net."""
    components = {}
    nets = {}
    section = None
    statement = []
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not match:
                raise CheckError(f"{path}: unread statement: {text[:120]}")
            name = match.group(1).replace("\\", "")
            if section == "COMPONENTS":
                components[name] = match.group(2)
                continue
            head, _, _ = text.partition("+")
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*?)(?:\+\s+(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|"
                               r"PROPERTY|SHIELDNET|TAPER|STYLE)\b[^;]*)?;\s*$", text)
            shapes = sorted(part.strip() for part in re.split(r"\bNEW\b", routed.group(1))) if routed else []
            nets[name] = (pins, shapes)
    for section, count in counts.items():
        found = len(components) if section == "COMPONENTS" else len(nets)
        if found != count:
            raise CheckError(f"{path}: {found} of {count} {section.lower()} read")
    if "NETS" not in counts:
        raise CheckError(f"{path}: no NETS section")
    return components, nets


def clock_nets(root, components, nets, directions):
    """Nets of the clock network from a port: through buffers, inverters and clock gates."""
    pin_net = {}
    for net, (pins, shapes) in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    port_nets = [net for net, (pins, shapes) in nets.items() if ("PIN", root) in pins]
    if len(port_nets) != 1:
        raise CheckError(f"port {root} is on {len(port_nets)} nets")
    found = set()
    pending = list(port_nets)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in nets[net][0]:
            master = components.get(inst, "")
            if not CLOCK_CELL.match(master) or directions[master].get(pin) != "INPUT":
                continue
            if master.startswith("ICG") and pin != "CLK":
                continue
            for out, kind in directions[master].items():
                if kind == "OUTPUT" and (inst, out) in pin_net:
                    pending.append(pin_net[(inst, out)])
    return found


def read_sink_nets(path):
    """Names of the leaf nets that gain sinks, one a line."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 1:
                raise CheckError(f"{path}:{number}: not one net name: {line.strip()}")
            names.append(words[0].replace("\\", ""))
    if not names:
        raise CheckError(f"{path}: no net listed")
    duplicates = sorted(name for name, count in Counter(names).items() if count > 1)
    if duplicates:
        raise CheckError(f"{path}: listed twice: {' '.join(duplicates)}")
    return names


def grown_net(net, start, grown, reference_components, changed_components, directions):
    """Faults of a net that may only gain pins of new instances and shapes."""
    pins, shapes = start
    new_pins, new_shapes = grown
    faults = []

    lost_pins = Counter(pins) - Counter(new_pins)
    lost_shapes = Counter(shapes) - Counter(new_shapes)
    gained_pins = sorted((Counter(new_pins) - Counter(pins)).elements())
    gained_shapes = sorted((Counter(new_shapes) - Counter(shapes)).elements())
    if lost_pins:
        faults.append(f"{net}: lost {sum(lost_pins.values())} of {len(pins)} start pins")
    if not shapes:
        faults.append(f"{net}: not routed in the reference DEF")
    if lost_shapes:
        faults.append(f"{net}: lost {sum(lost_shapes.values())} of {len(shapes)} start shapes")

    for inst, pin in gained_pins:
        master = changed_components.get(inst)
        if inst in reference_components:
            faults.append(f"{net}: new pin {inst} {pin} on an instance of the reference DEF")
        elif master is None:
            faults.append(f"{net}: new pin {inst} {pin} on no component of the changed DEF")
        elif directions[master].get(pin) != "INPUT":
            faults.append(f"{net}: new pin {inst} {pin} is not an input of {master}")
    if not gained_pins:
        faults.append(f"{net}: gained no pin")
    if not gained_shapes:
        faults.append(f"{net}: gained no shape")

    print(f"grown net         {net}, new pins {len(gained_pins)}, new shapes {len(gained_shapes)}")
    for inst, pin in gained_pins:
        print(f"  pin    {inst} {pin}")
    for shape in gained_shapes:
        print(f"  shape  {shape}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Clock nets of two routed DEFs, shape by shape")
    parser.add_argument("reference", help="DEF whose clock wires stand")
    parser.add_argument("changed", help="DEF that must hold the same clock wires")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="clk_core", help="clock port")
    parser.add_argument("--sink-nets", metavar="FILE",
                        help="leaf nets that gain the clock pins of new flip-flops, one name a line")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        reference_components, reference = read_def(arguments.reference)
        changed_components, changed = read_def(arguments.changed)
        clocks = clock_nets(arguments.clock, reference_components, reference, directions)
        traced = clock_nets(arguments.clock, changed_components, changed, directions)
        sink_nets = read_sink_nets(arguments.sink_nets) if arguments.sink_nets else []
    except (OSError, CheckError) as error:
        print(f"FAIL clock-wires: {error}")
        return 1

    shape_count = sum(len(reference[net][1]) for net in clocks)
    print(f"clock nets        {len(clocks)} from {arguments.clock}, {shape_count} routed shapes")

    # Listed nets
    faults = []
    for net in sink_nets:
        if net not in clocks or net not in traced:
            faults.append(f"{net}: listed, but not a clock net of both DEFs")
            continue
        faults += grown_net(net, reference[net], changed[net], reference_components, changed_components,
                            directions)

    # Every other clock net
    for net in sorted((clocks | traced) - set(sink_nets)):
        if net not in clocks or net not in traced:
            faults.append(f"{net}: in the clock network of one DEF only")
            continue
        pins, shapes = reference[net]
        new_pins, new_shapes = changed[net]
        if sorted(pins) != sorted(new_pins):
            faults.append(f"{net}: pins differ")
        if not shapes:
            faults.append(f"{net}: not routed in {arguments.reference}")
        elif shapes != new_shapes:
            moved = len(set(shapes) ^ set(new_shapes))
            faults.append(f"{net}: {moved} shapes differ")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL clock-wires: {len(faults)} faults in {len(clocks)} clock nets")
        return 1
    if sink_nets:
        print(f"PASS clock-wires: {len(clocks)} clock nets, {len(sink_nets)} grown by new sinks alone, "
              "every other shape equal")
    else:
        print(f"PASS clock-wires: {len(clocks)} clock nets, every shape equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
