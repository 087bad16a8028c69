#!/usr/bin/env python3
# ==============================================================================
# fault_netlist.py : netlist copy with one scan fault
# ==============================================================================

import argparse
import re
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist
from trace_chains import Tracer

# swap     the scan inputs of two flops on different chains trade drivers
# tie-si   one flop's scan input is tied low, which cuts its chain
# tie-se   one flop's scan enable is tied low, so it loads D during shift
FAULTS = ("swap", "tie-si", "tie-se")


def rewire(text, instance, pin, net):
    """Text with one pin of one instance connected to net."""
    head = re.search(re.escape(instance) + r"\s*\(", text)
    if head is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    connection = re.compile(r"\." + pin + r"\s*\((\s*(?:\\\S+\s|[^()]*?)\s*)\)")
    if len(connection.findall(statement)) != 1:
        raise NetlistError(f"{instance} has no single .{pin} connection")
    statement = connection.sub(lambda match: f".{pin}({net})", statement)
    return text[:head.end()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with one scan fault")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--chain", type=int, default=5, help="chain of the faulty flop")
    parser.add_argument("--top", default=None)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
        masters = {instance.master for instance in netlist.instances.values()}
        tracer = Tracer(netlist, read_liberty(args.liberty, masters))
        members, _ = tracer.trace(args.chain)
        victim = members[len(members) // 2]
        with open(args.netlist) as handle:
            text = handle.read()

        if args.fault == "swap":
            others, _ = tracer.trace(args.chain + 1)
            partner = others[len(others) // 2]
            text = rewire(text, victim.name, "SI", partner.connections["SI"] + " ")
            text = rewire(text, partner.name, "SI", victim.connections["SI"] + " ")
            change = f"SI of {victim.name} and {partner.name} swapped"
        elif args.fault == "tie-si":
            text = rewire(text, victim.name, "SI", "1'b0")
            change = f"SI of {victim.name} tied low"
        else:
            text = rewire(text, victim.name, "SE", "1'b0")
            change = f"SE of {victim.name} tied low"
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"fault        {args.fault}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
