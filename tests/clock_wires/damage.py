#!/usr/bin/env python3
# ==============================================================================
# damage.py : damaged copies of an ECO's DEF for the clock wire check
# ==============================================================================

import argparse
import re
import sys


def net_statement(text, name):
    """Start and end offsets of a net's statement in the NETS section."""
    nets = text.index("\nNETS ")
    pattern = re.compile(r"^\s*- %s .*?;\s*$" % re.escape(name), re.M | re.S)
    match = pattern.search(text, nets)
    if not match:
        sys.exit(f"damage: no net {name}")
    return match.start(), match.end()


def def_name(text, name):
    """The net's name as the DEF writes it, backslashes included."""
    nets = text.index("\nNETS ")
    for match in re.finditer(r"^\s*- (\S+) ", text[nets:], re.M):
        if match.group(1).replace("\\", "") == name:
            return match.group(1)
    sys.exit(f"damage: no net {name}")


def main():
    parser = argparse.ArgumentParser(description="Damaged copy of an ECO's DEF for the clock wire check")
    parser.add_argument("mode", choices=["moved", "lost"])
    parser.add_argument("reference", help="base DEF")
    parser.add_argument("source", help="ECO DEF")
    parser.add_argument("sink_nets", help="leaf nets that gain sinks, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()
    listed = [line.strip().replace("\\", "") for line in open(arguments.sink_nets) if line.strip()]
    if not listed:
        sys.exit(f"damage: no net in {arguments.sink_nets}")
    text = open(arguments.source).read()

    if arguments.mode == "moved":
        # The first segment of the first unlisted leaf net moved by one site
        nets = text.index("\nNETS ")
        for match in re.finditer(r"^\s*- (clknet_leaf_\S+) [^;]*?\+ ROUTED \S+ \( (\d+) ", text[nets:], re.M):
            if match.group(1).replace("\\", "") not in listed:
                break
        else:
            sys.exit("damage: no routed leaf net off the list")
        start, end = nets + match.start(2), nets + match.end(2)
        text = text[:start] + str(int(match.group(2)) + 54) + text[end:]
        print(f"damage: first segment of {match.group(1)} moved by 54")
    else:
        # One start shape of the first listed net taken out, found by its
        # NEW line in the base DEF
        name = def_name(text, listed[0])
        reference = open(arguments.reference).read()
        start, end = net_statement(reference, name)
        shapes = {line.strip() for line in reference[start:end].splitlines() if line.strip().startswith("NEW ")}
        start, end = net_statement(text, name)
        lines = text[start:end].splitlines(keepends=True)
        index = next((number for number, line in enumerate(lines) if line.strip() in shapes), None)
        if index is None:
            sys.exit(f"damage: no start shape of {name} in {arguments.source}")
        print(f"damage: {lines[index].strip()} taken off {name}")
        text = text[:start] + "".join(lines[:index] + lines[index + 1:]) + text[end:]

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
