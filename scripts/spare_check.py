#!/usr/bin/env python3
# ==============================================================================
# spare_check.py : spare cell groups of a routed block
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Roles of one group and their masters, tie cell first
GROUP = {
    "tie": "TIELOx1_ASAP7_75t_L",
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "buf0": "BUFx2_ASAP7_75t_L",
    "buf1": "BUFx4f_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "aoi0": "AOI21x1_ASAP7_75t_L",
    "oai0": "OAI21x1_ASAP7_75t_L",
    "aoi1": "AOI22x1_ASAP7_75t_L",
    "oai1": "OAI22x1_ASAP7_75t_L",
    "xor0": "XOR2x1_ASAP7_75t_L",
    "mux0": "AO22x1_ASAP7_75t_L",
    "flop0": "SDFHx1_ASAP7_75t_L",
    "flop1": "SDFHx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """Size and pin directions of every macro."""
    sizes = {}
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
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise CheckError("no macro in the LEF files")
    return sizes, directions


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    core = None
    rows = set()
    components = {}
    nets = {}
    section = None
    statement = []
    component_count = net_count = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    right = x + int(words[7]) * int(words[11])
                    rows.add(y)
                    core = (x, y, right, y) if core is None else (
                        min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], y))
                elif words[0] == "COMPONENTS":
                    section, component_count = "components", int(words[1])
                elif words[0] == "NETS":
                    section, net_count = "nets", int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1].lower() == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    raise CheckError(f"{path}: unread component: {text.strip()[:120]}")
                name, master, x, y, orientation = match.groups()
                components[unescape(name)] = (master, int(x), int(y), orientation)
            else:
                head = text.split("+", 1)[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                if not match:
                    raise CheckError(f"{path}: unread net: {text.strip()[:120]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    if units is None or len(rows) < 2:
        raise CheckError(f"{path}: no UNITS or no rows ahead of the components")
    ordered = sorted(rows)
    core = core[:3] + (core[3] + min(b - a for a, b in zip(ordered, ordered[1:])),)
    if component_count != len(components) or net_count != len(nets):
        raise CheckError(f"{path}: {len(components)} of {component_count} components and "
                         f"{len(nets)} of {net_count} nets read")
    return units, core, components, nets


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, default=20.0,
                        help="largest distance from a register to its nearest group")
    parser.add_argument("--spread-um", type=float, default=6.0,
                        help="largest distance from a group's centre to its cells")
    parser.add_argument("--min-axi-flops", type=int, default=4)
    parser.add_argument("--axi-gate", default="u_divider_gate")
    arguments = parser.parse_args()

    faults = []
    try:
        sizes, directions = read_lefs(arguments.lef)
        units, core, components, nets = read_def(arguments.def_file)
    except (OSError, CheckError) as error:
        print(f"FAIL spare-check: {error}")
        return 1

    def centre(name):
        master, x, y, orientation = components[name]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Connections by pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Groups
    groups = defaultdict(dict)
    for name, (master, x, y, orientation) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    if not groups:
        print("FAIL spare-check: no spare group in the DEF")
        return 1

    group_centres = {}
    spread_worst = 0.0
    try:
        for index, members in sorted(groups.items()):
            label = f"spare_g{index:03d}"
            if set(members) != set(GROUP):
                faults.append(f"{label}: roles {sorted(members)} differ from {sorted(GROUP)}")
                continue
            points = []
            for role, name in members.items():
                master = components[name][0]
                if master != GROUP[role]:
                    faults.append(f"{name}: {master}, not {GROUP[role]}")
                points.append(centre(name))
            cx = sum(x for x, y in points) / len(points)
            cy = sum(y for x, y in points) / len(points)
            group_centres[index] = (cx, cy)
            spread = max(abs(x - cx) + abs(y - cy) for x, y in points)
            spread_worst = max(spread_worst, spread)
            if spread > arguments.spread_um:
                faults.append(f"{label}: cells up to {spread:.1f} um from the group's centre")

            # Inputs tied, outputs open
            tie_net = pin_net.get((members["tie"], "L"))
            if tie_net is None:
                faults.append(f"{label}: the tie cell drives no net")
            for role, name in members.items():
                master = components[name][0]
                if role == "tie":
                    continue
                for pin, direction in directions[master].items():
                    net = pin_net.get((name, pin))
                    if role.startswith("flop"):
                        wanted = {"D": "tie", "CLK": "clock", "SE": "any", "SI": "any", "QN": "any"}.get(pin)
                    else:
                        wanted = "tie" if direction == "INPUT" else "open"
                    if wanted is None:
                        continue
                    if wanted == "tie" and net != tie_net:
                        faults.append(f"{name}/{pin}: on {net}, not on the group's tie net")
                    elif wanted == "open" and net is not None:
                        faults.append(f"{name}/{pin}: drives {net}, not open")
                    elif wanted in ("clock", "any") and (net is None or net == tie_net):
                        faults.append(f"{name}/{pin}: on {net}")
    except CheckError as error:
        print(f"FAIL spare-check: {error}")
        return 1

    # Clock domain of each spare flop, traced from the divider gate's output
    # through buffers, inverters and clock gates
    axi_sinks = set()
    gate = [name for name, (master, *_) in components.items()
            if master.startswith("ICG") and arguments.axi_gate in name]
    if len(gate) != 1:
        print(f"FAIL spare-check: {len(gate)} divider gates named *{arguments.axi_gate}*")
        return 1
    pending = [pin_net.get((gate[0], "GCLK"))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            master = components.get(inst, ("",))[0]
            if directions[master].get(pin) != "INPUT":
                continue
            if FLOP_MASTER.match(master) and pin == "CLK":
                axi_sinks.add(inst)
            elif CLOCK_CELL.match(master):
                pending.extend(pin_net.get((inst, out)) for out, kind in directions[master].items()
                               if kind == "OUTPUT")
    spare_flops = [groups[index][role] for index in group_centres for role in ("flop0", "flop1")]
    axi_spares = sum(1 for name in spare_flops if name in axi_sinks)
    if axi_spares < arguments.min_axi_flops:
        faults.append(f"{axi_spares} spare flops on clk_axi, fewer than {arguments.min_axi_flops}")

    # Reach from every register of the design
    worst = (0.0, None, None)
    design_flops = 0
    for name, (master, x, y, orientation) in components.items():
        if not FLOP_MASTER.match(master) or SPARE_NAME.match(name):
            continue
        design_flops += 1
        fx, fy = centre(name)
        distance, nearest = min((abs(fx - cx) + abs(fy - cy), index)
                                for index, (cx, cy) in group_centres.items())
        if distance > worst[0]:
            worst = (distance, name, nearest)
    if worst[0] > arguments.reach_um:
        faults.append(f"{worst[1]} is {worst[0]:.1f} um from its nearest group "
                      f"spare_g{worst[2]:03d} (reach {arguments.reach_um} um)")

    # Utilization of the rows outside the macros
    core_area = (core[2] - core[0]) / units * (core[3] - core[1]) / units
    macro_area = cell_area = spare_area = 0.0
    cells = spare_cells = 0
    for name, (master, *_) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macro_area += width * height
        elif not NOT_LOGIC.match(master):
            cell_area += width * height
            cells += 1
            if SPARE_NAME.match(name):
                spare_area += width * height
                spare_cells += 1

    free = core_area - macro_area
    print(f"spare groups      {len(groups)}")
    print(f"spare cells       {spare_cells} of {cells} standard cells ({100.0 * spare_cells / cells:.2f}%)")
    print(f"spare flops       {len(spare_flops)} ({axi_spares} on clk_axi, {len(spare_flops) - axi_spares} on clk_core)")
    print(f"group spread      {spread_worst:.1f} um at most")
    print(f"worst reach       {worst[0]:.1f} um ({worst[1]} to spare_g{worst[2]:03d}) over {design_flops} registers")
    print(f"utilization       {100.0 * cell_area / free:.1f}% with spares, "
          f"{100.0 * (cell_area - spare_area) / free:.1f}% without")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL spare-check: {len(faults)} faults")
        return 1
    print(f"PASS spare-check: {len(groups)} groups, every register within {arguments.reach_um} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
