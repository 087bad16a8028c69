#!/usr/bin/env python3
# ==============================================================================
# grow.py : a routed DEF with one new flop on a leaf net
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a routed DEF with one new flop on a clock leaf net")
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("output", help="DEF with the new flop")
    parser.add_argument("sink_nets", help="list file naming the grown net")
    parser.add_argument("--net", help="leaf net to grow (default: the first with a flop sink)")
    parser.add_argument("--name", default="eco_sink_flop0", help="name of the new flop")
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    components_end = text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[:components_end], re.M))
    if arguments.name in masters:
        sys.exit(f"grow: {arguments.name} is already a component")

    # Leaf net and one of its flops
    nets = text.index("\nNETS ")
    for match in re.finditer(r"^\s*- (clknet_leaf_\S+) [^;]*?;\s*$", text[nets:], re.M):
        if arguments.net and match.group(1).replace("\\", "") != arguments.net:
            continue
        head = match.group(0).split("+", 1)[0]
        flops = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                 if pin == "CLK" and FLOP.match(masters.get(inst, ""))]
        if flops and "+ ROUTED" in match.group(0):
            break
    else:
        sys.exit(f"grow: no routed leaf net {arguments.net or 'with a flop sink'}")
    net = match.group(1)
    net_start, net_end = nets + match.start(), nets + match.end()
    statement = match.group(0)

    # New flop, 20 sites right of the old one
    line = re.search(r"^(\s*- )%s( \S+ \+ PLACED \( )(\d+) (\d+)( \) \S+ ;\n)" % re.escape(flops[0]),
                     text[:components_end], re.M)
    if not line:
        sys.exit(f"grow: {flops[0]} is not placed")
    copy = f"{line.group(1)}{arguments.name}{line.group(2)}{int(line.group(3)) + 1080} {line.group(4)}{line.group(5)}"

    # Its clock pin and one M2 segment on the net
    segment = re.search(r"NEW M2 \( (\d+) (\d+) \) \( \d+ \* \)", statement)
    if not segment:
        sys.exit(f"grow: no M2 segment on {net}")
    x, y = int(segment.group(1)), int(segment.group(2))
    shape = f"NEW M2 ( {x - 1080} {y} ) ( {x} * )"
    if shape in statement:
        sys.exit(f"grow: {net} already holds {shape}")
    driver = re.match(r"\s*- \S+ \( \S+ \S+ \) ", statement)
    routed = re.search(r"\+ ROUTED [^\n]*\n", statement)
    grown = (statement[:driver.end()] + f"( {arguments.name} CLK ) " + statement[driver.end():routed.end()]
             + f"      {shape}\n" + statement[routed.end():])

    text = text[:net_start] + grown + text[net_end:]
    text = text[:line.end()] + copy + text[line.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    open(arguments.output, "w").write(text)
    open(arguments.sink_nets, "w").write(net.replace("\\", "") + "\n")
    print(f"grow: {arguments.name} ({masters[flops[0]]}) beside {flops[0]}, on {net} with {shape}")


if __name__ == "__main__":
    main()
