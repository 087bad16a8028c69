#!/usr/bin/env python3
# ==============================================================================
# merge_gate_clones.py
# Clock gate clones folded back into their gates
# ==============================================================================

"""Folds every clock gate clone of a netlist back into the gate it copies.

A clone is named NAME_splitN after its gate NAME. It must be the same cell
with the same nets on every input, where a net reached through buffers
counts as the net that drives the first of them (the test mode tree, built
by place, feeds a gate and its clones from different leaves). Its loads
move to the gate's output, and the clone and its output net are removed.
Anything else stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(ICG\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CLONE = re.compile(r"^(.*)_split(\d+)$")
BUFFER = re.compile(r"^[ \t]*(BUF\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n",
                    re.S | re.M)


def fail(message):
    print(f"FAIL merge_gate_clones: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--output-pin", default="GCLK")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Nets are traced by name, which holds only within one module
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"the netlist holds {len(modules)} modules; only a flat netlist is read")

    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if args.output_pin not in pins:
            fail(f"{name} has no {args.output_pin} pin in the netlist")
        gates[name] = (cell, pins, match.span())

    # Buffer outputs traced back to the net that feeds the first buffer
    buffered = {}
    for match in BUFFER.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "A" in pins and "Y" in pins:
            buffered[pins["Y"]] = pins["A"]

    def source(net):
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        return net

    # Each clone against its gate
    renames = {}
    spans = []
    for name, (cell, pins, span) in gates.items():
        found = CLONE.match(name)
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            fail(f"clone {name} has no gate {original}")
        original_cell, original_pins, _ = gates[original]
        if cell != original_cell:
            fail(f"clone {name} is {cell}, its gate {original_cell}")
        inputs = set(pins) | set(original_pins)
        inputs.discard(args.output_pin)
        for pin in sorted(inputs):
            if source(pins.get(pin)) != source(original_pins.get(pin)):
                fail(f"clone {name} has {pin} on {pins.get(pin)}, its gate on {original_pins.get(pin)}")
        clone_net = pins[args.output_pin]
        if clone_net in renames or clone_net == original_pins[args.output_pin]:
            fail(f"clone {name} drives {clone_net}, which another gate drives too")
        renames[clone_net] = original_pins[args.output_pin]
        spans.append(span)

    if not renames:
        fail("no clock gate clone in the netlist")

    # Clones out, then their nets
    pieces = []
    last = 0
    for start, end in sorted(spans):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    declared = re.compile(r"^[ \t]*wire[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*;[ \t]*\n", re.M)
    removed = 0

    def drop_declaration(match):
        nonlocal removed
        if match.group(1).strip() in renames:
            removed += 1
            return ""
        return match.group(0)

    text = declared.sub(drop_declaration, text)

    moved = 0

    def move_load(match):
        nonlocal moved
        net = match.group(2).strip()
        if net in renames:
            moved += 1
            target = renames[net]
            if target.startswith("\\"):
                target += " "
            return f".{match.group(1)}({target})"
        return match.group(0)

    text = PIN.sub(move_load, text)

    names = set(re.findall(r"\\\S+|[A-Za-z_][\w$]*", text))
    left = [net for net in renames if net in names]
    if left:
        fail(f"net {left[0]} of a clone is still named after the merge")

    open(args.output, "w").write(text)
    print(f"merge_gate_clones: {len(renames)} clones folded into "
          f"{len({renames[n] for n in renames})} gates, {moved} loads moved, "
          f"{removed} net declarations removed")


if __name__ == "__main__":
    main()
