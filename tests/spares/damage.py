#!/usr/bin/env python3
# ==============================================================================
# damage.py : damaged copies of a routed DEF for the spare check
# ==============================================================================

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^spare_g(\d+)_flop0$")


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


def first_spare_flop(text):
    match = re.search(r"^\s*- (spare_g\d+_flop0) ", text, re.M)
    if not match:
        sys.exit("damage: no spare flop")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Damaged copy of a routed DEF for the spare check")
    parser.add_argument("mode", choices=["groups", "clock", "tie", "chain"])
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
    else:
        # A spare flop's output taken off its chain, onto its own tie net
        flop = first_spare_flop(text)
        text = move_pin(text, flop, "QN", flop.replace("_flop0", "_tie_net"))

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
