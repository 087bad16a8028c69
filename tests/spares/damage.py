#!/usr/bin/env python3
# ==============================================================================
# damage.py : damaged copies of a routed DEF for the spare check
# ==============================================================================

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^spare_g(\d+)_flop0$")

# Clock input and output of the cells that a clock passes, by name prefix
CLOCK_PINS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def net_statements(text):
    """Start and end offsets of every statement of the NETS section."""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("damage: no NETS section")
    statements = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start.end():end.start()], re.M | re.S):
        statements[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return statements


def move_pin(text, inst, pin, target):
    """Takes ( inst pin ) off its net and puts it on the target net."""
    pattern = re.compile(r"\( %s %s \)" % (re.escape(inst), re.escape(pin)))
    statements = net_statements(text)
    owner = next((name for name, (a, b) in statements.items() if pattern.search(text, a, b)), None)
    if owner is None or target not in statements:
        sys.exit(f"damage: no net holds {inst} {pin}, or no net {target}")
    a, b = statements[owner]
    found = pattern.search(text, a, b)
    text = text[:found.start()] + text[found.end():]
    a, b = net_statements(text)[target]
    head = re.match(r"\s*- \S+ ", text[a:b])
    return text[:a + head.end()] + f"( {inst} {pin} ) " + text[a + head.end():]


def masters(text):
    """Master of every component, by the name as the DEF writes it."""
    return dict(re.findall(r"^\s*- (\S+) (\S+) ", text[:text.index("\nEND COMPONENTS")], re.M))


def pin_nets(text):
    """Net of every ( inst pin ) of the NETS section."""
    nets = {}
    for name, (a, b) in net_statements(text).items():
        head = text[a:b].split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[(inst, pin)] = name
    return nets


def on_clk_axi(flop, cells, nets, pins, gate):
    """Whether a flop's clock comes through the divider gate."""
    net = nets.get((flop, "CLK"))
    for _ in range(64):
        source = None
        for inst, pin in pins.get(net, []):
            prefix = re.match(r"^(BUF|INV|HB|ICG)", cells.get(inst, ""))
            if prefix and CLOCK_PINS[prefix.group(1)][1] == pin:
                source = (inst, prefix.group(1))
        if source is None:
            return False
        if source[1] == "ICG":
            return gate in source[0]
        net = nets.get((source[0], CLOCK_PINS[source[1]][0]))
    return False


def axi_groups(text):
    """Indices of the groups whose flops are on clk_axi."""
    cells = masters(text)
    nets = pin_nets(text)
    pins = {}
    for (inst, pin), net in nets.items():
        pins.setdefault(net, []).append((inst, pin))
    groups = [match.group(1) for match in (SPARE_FLOP.match(name) for name in cells) if match
              and on_clk_axi(match.group(0), cells, nets, pins, "u_divider_gate")]
    if not groups:
        sys.exit("damage: no spare flop on clk_axi")
    return sorted(groups), cells, nets


def first_spare_flop(text):
    match = re.search(r"^\s*- (spare_g\d+_flop0) ", text, re.M)
    if not match:
        sys.exit("damage: no spare flop")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Damaged copy of a routed DEF for the spare check")
    parser.add_argument("mode", choices=["groups", "clock", "tie", "chain", "gated", "axi-far", "axi-kinds"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = open(arguments.source).read()

    if arguments.mode == "groups":
        # Every other group renamed away, so registers lie out of reach
        text = re.sub(r"spare_g(\d*[02468])_", r"removed_g\1_", text)
    elif arguments.mode == "clock":
        # A spare flop clocked from its own tie cell
        flop = first_spare_flop(text)
        text = move_pin(text, flop, "CLK", flop.replace("_flop0", "_tie_net"))
    elif arguments.mode == "tie":
        # A design register's scan enable hung on a spare tie net
        register = re.search(r"^\s*- (u_axi_regs\.\S+) SDFH", text, re.M)
        tie = re.search(r"^\s*- (spare_g\d+_tie_net) ", text, re.M)
        text = move_pin(text, register.group(1), "SE", tie.group(1))
    elif arguments.mode == "chain":
        # A spare flop's output taken off its chain, onto its own tie net
        flop = first_spare_flop(text)
        text = move_pin(text, flop, "QN", flop.replace("_flop0", "_tie_net"))
    elif arguments.mode == "gated":
        # A spare flop clocked from a design clock gate's output
        flop = first_spare_flop(text)
        gates = [name for name, master in masters(text).items()
                 if master.startswith("ICG") and "u_divider_gate" not in name]
        if not gates:
            sys.exit("damage: no clock gate but the divider gate")
        text = move_pin(text, flop, "CLK", pin_nets(text)[(gates[0], "GCLK")])
    elif arguments.mode == "axi-far":
        # Every clk_axi group moved half the die's height, away from the
        # AXI registers
        groups, cells, nets = axi_groups(text)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        y0, y1 = int(die.group(2)), int(die.group(4))
        shift = (y1 - y0) // 2
        pattern = re.compile(r"^(\s*- spare_g(%s)_\S+ \S+ \+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
                             % "|".join(groups), re.M)

        def moved(match):
            y = int(match.group(3))
            return match.group(1) + str(y - shift if y - shift >= y0 else y + shift)
        text, count = pattern.subn(moved, text)
        if count != 15 * len(groups):
            sys.exit(f"damage: moved {count} cells of {len(groups)} clk_axi groups")
    else:
        # The flops of the last clk_axi group put on the clk_core tree, so
        # that the AXI corner loses that group's cells
        groups, cells, nets = axi_groups(text)
        core_flop = next((name for name in cells if SPARE_FLOP.match(name)
                          and SPARE_FLOP.match(name).group(1) not in groups), None)
        if core_flop is None:
            sys.exit("damage: no spare flop on clk_core")
        for role in ("flop0", "flop1"):
            text = move_pin(text, f"spare_g{groups[-1]}_{role}", "CLK", nets[(core_flop, "CLK")])

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
