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

# Kinds of spare cell, as a fix asks for them, and the roles that hold them
KINDS = {
    "inv": ("inv0", "inv1"),
    "buf": ("buf0",),
    "bufx4": ("buf1",),
    "nand": ("nand0",),
    "nor": ("nor0",),
    "aoi21": ("aoi0",),
    "oai21": ("oai0",),
    "aoi22": ("aoi1",),
    "oai22": ("oai1",),
    "xor": ("xor0",),
    "mux": ("mux0",),
    "flop": ("flop0", "flop1"),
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

def kind_counts(words):
    counts = {}
    for word in words:
        kind, _, count = word.partition(":")
        if kind not in KINDS or not count.isdigit():
            raise argparse.ArgumentTypeError(f"{word}: not KIND:COUNT with a kind of {sorted(KINDS)}")
        counts[kind] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, default=20.0,
                        help="largest distance from a register to every cell of its nearest group")
    parser.add_argument("--spread-um", type=float, default=6.0,
                        help="largest distance from a group's centre to its cells")
    parser.add_argument("--min-axi-flops", type=int, default=4)
    parser.add_argument("--no-reach", action="store_true",
                        help="leave out the reach, for a placement whose cells are not yet legal")
    parser.add_argument("--axi-gate", default="u_divider_gate")
    parser.add_argument("--axi-kinds", nargs="*", default=[], metavar="KIND:COUNT",
                        help="least number of each kind in the clk_axi groups within reach of the clk_axi registers")
    arguments = parser.parse_args()
    try:
        axi_kinds = kind_counts(arguments.axi_kinds)
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))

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

    # Drivers and loads by net
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst, ("",))[0]
            if inst == "PIN" or directions[master].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    # The clock of a register, traced from its clock pin back to clk_core
    # through buffers, inverters and clock gates: clk_axi where the way
    # passes the divider gate, None where it ends elsewhere. The other clock
    # gates on the way are returned with it.
    def clock_of(name):
        net = pin_net.get((name, "CLK"))
        clock = "clk_core"
        gates = []
        for _ in range(64):
            if net is None or net not in driver:
                return None, gates
            inst, pin = driver[net]
            if inst == "PIN":
                return (clock if pin == "clk_core" else None), gates
            master = components[inst][0]
            if master.startswith("ICG"):
                if arguments.axi_gate in inst and clock == "clk_core":
                    clock = "clk_axi"
                else:
                    gates.append(inst)
                net = pin_net.get((inst, "CLK"))
            elif CLOCK_CELL.match(master):
                net = pin_net.get((inst, "A"))
            else:
                return None, gates
        return None, gates

    # A scan link, followed through buffers, inverters and hold cells to the
    # flop or port at its other end
    def scan_end(net, forward):
        for _ in range(64):
            if net is None:
                return None
            if forward:
                ends = [(inst, pin) for inst, pin in nets.get(net, [])
                        if (inst, pin) != driver.get(net)]
                for inst, pin in ends:
                    master = components.get(inst, ("",))[0]
                    if (inst == "PIN" and pin.startswith("scan_out")) or (FLOP_MASTER.match(master) and pin == "SI"):
                        return inst
                through = [(inst, pin) for inst, pin in ends if CLOCK_CELL.match(components.get(inst, ("",))[0])]
                if not through:
                    return None
                net = pin_net.get((through[0][0], "Y"))
            else:
                if net not in driver:
                    return None
                inst, pin = driver[net]
                master = components.get(inst, ("",))[0]
                if (inst == "PIN" and pin.startswith("scan_in")) or (FLOP_MASTER.match(master) and pin == "QN"):
                    return inst
                if not CLOCK_CELL.match(master):
                    return None
                net = pin_net.get((inst, "A"))
        return None

    spare_flops = {}
    for index, members in groups.items():
        if index not in group_centres:
            continue
        for role in ("flop0", "flop1"):
            name = members[role]
            clock, gates = clock_of(name)
            if clock is None:
                faults.append(f"{name}: its clock does not reach clk_core through buffers and the divider gate alone")
                continue
            if gates:
                faults.append(f"{name}: on a gated clock, behind {gates[0]}, not on an ungated net of {clock}")
                continue
            spare_flops[name] = (index, clock)
            if scan_end(pin_net.get((name, "SI")), False) is None:
                faults.append(f"{name}: SI is not on a scan chain")
            if scan_end(pin_net.get((name, "QN")), True) is None:
                faults.append(f"{name}: QN is not on a scan chain")
    axi_spares = sum(1 for index, clock in spare_flops.values() if clock == "clk_axi")
    if axi_spares < arguments.min_axi_flops:
        faults.append(f"{axi_spares} spare flops on clk_axi, fewer than {arguments.min_axi_flops}")

    # Tie nets hold their own group's pins only
    for index, members in groups.items():
        tie_net = pin_net.get((members.get("tie"), "L"))
        for inst, pin in nets.get(tie_net, []):
            match = SPARE_NAME.match(inst)
            if not match or int(match.group(1)) != index:
                faults.append(f"spare_g{index:03d}_tie_net: drives {inst}/{pin}")

    # The farthest cell of a group from a point, as the largest of the four
    # sums and differences of the coordinates
    extremes = {}
    for index in group_centres:
        points = [centre(name) for name in groups[index].values()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes[index] = (min(sums), max(sums), min(differences), max(differences))

    def farthest(x, y, index):
        low_sum, high_sum, low_difference, high_difference = extremes[index]
        return max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)

    # Reach from every register of the design to every cell of its nearest
    # group with a spare flop on the register's own clock. The nearest group
    # is the one whose farthest cell is nearest.
    clock_groups = {"clk_core": set(), "clk_axi": set()}
    for index, clock in spare_flops.values():
        clock_groups[clock].add(index)
    worst = {"clk_core": (0.0, None, None), "clk_axi": (0.0, None, None)}
    axi_points = []
    design_flops = 0
    for name, (master, x, y, orientation) in components.items():
        if not FLOP_MASTER.match(master) or SPARE_NAME.match(name):
            continue
        design_flops += 1
        clock = clock_of(name)[0] or "clk_core"
        if not clock_groups[clock]:
            faults.append(f"no spare flop on {clock}")
            break
        fx, fy = centre(name)
        if clock == "clk_axi":
            axi_points.append((fx, fy))
        distance, nearest = min((farthest(fx, fy, index), index) for index in clock_groups[clock])
        if distance > worst[clock][0]:
            worst[clock] = (distance, name, nearest)
    far_cells = {}
    for clock, (distance, name, nearest) in worst.items():
        if name is None:
            continue
        fx, fy = centre(name)
        far_cells[clock] = max(groups[nearest].values(),
                               key=lambda cell: abs(centre(cell)[0] - fx) + abs(centre(cell)[1] - fy))
        if distance > arguments.reach_um and not arguments.no_reach:
            faults.append(f"{name} ({clock}) is {distance:.1f} um from {far_cells[clock]}, the farthest cell "
                          f"of its nearest group with a {clock} flop (reach {arguments.reach_um} um)")

    # Kinds held by the clk_axi groups that lie wholly within reach of a
    # clk_axi register
    corner_groups = sorted(index for index in clock_groups["clk_axi"]
                           if arguments.no_reach
                           or any(farthest(x, y, index) <= arguments.reach_um for x, y in axi_points))
    held = dict.fromkeys(KINDS, 0)
    for index in corner_groups:
        for kind, roles in KINDS.items():
            for role in roles:
                if kind != "flop" or spare_flops.get(groups[index][role], (None, None))[1] == "clk_axi":
                    held[kind] += 1
    for kind, needed in axi_kinds.items():
        if held[kind] < needed:
            faults.append(f"AXI corner: {held[kind]} {kind} in the clk_axi groups within reach, "
                          f"fewer than {needed}")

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
    for clock, (distance, name, nearest) in worst.items():
        if name:
            print(f"worst reach       {distance:.1f} um on {clock} ({name} to {far_cells[clock]})")
    print(f"AXI corner        {len(corner_groups)} clk_axi groups, "
          + ", ".join(f"{kind} {held[kind]}" + (f" of {axi_kinds[kind]}" if kind in axi_kinds else "")
                      for kind in KINDS))
    if arguments.no_reach:
        print("note: the reach is not judged here, since the cells are not yet legal")
    print(f"registers         {design_flops}")
    print(f"utilization       {100.0 * cell_area / free:.1f}% with spares, "
          f"{100.0 * (cell_area - spare_area) / free:.1f}% without")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL spare-check: {len(faults)} faults")
        return 1
    if arguments.no_reach:
        print(f"PASS spare-check: {len(groups)} groups whole, tied, clocked and chained; reach not judged")
    else:
        print(f"PASS spare-check: {len(groups)} groups, every register within {arguments.reach_um} um "
              f"of each cell of a group with a spare flop on its clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
