#!/usr/bin/env python3
# ==============================================================================
# trace_chains.py : scan chains of a netlist, traced from scan_in to scan_out
# ==============================================================================

import argparse
import sys
from collections import defaultdict

from gate_netlist import NetlistError, evaluate, parse_function, read_liberty, read_netlist

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------

def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell.flip_flop or cell.gating or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    output = cell.outputs()[0]
    if output not in cell.functions:
        return None
    tree = parse_function(cell.functions[output])
    pin = cell.inputs()[0]
    low, high = evaluate(tree, {pin: 0}), evaluate(tree, {pin: 1})
    if low == high:
        return None
    return low


def scan_flop_polarity(cell):
    """Output pin and its polarity after one shift, for a flop with SI and SE."""
    if not cell.flip_flop or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    state, inverse, attributes = cell.flip_flop
    next_state = parse_function(attributes["next_state"])
    outputs = []
    for pin in cell.outputs():
        tree = parse_function(cell.functions[pin])
        polarities = set()
        for data in (0, 1):
            for scan_bit in (0, 1):
                values = {name: 0 for name in cell.inputs()}
                values.update({"SE": 1, "SI": scan_bit, "D": data})
                stored = evaluate(next_state, values)
                output = evaluate(tree, {state: stored, inverse: 1 - stored})
                polarities.add(output ^ scan_bit)
        if len(polarities) != 1:
            raise NetlistError(f"{cell.name}: with SE high, {pin} does not follow SI")
        outputs.append((pin, polarities.pop()))
    if len(outputs) != 1:
        raise NetlistError(f"{cell.name}: scan flip-flop with {len(outputs)} outputs")
    return outputs[0]


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.buffers = {}
        self.flops = {}
        for name, cell in cells.items():
            polarity = buffer_polarity(cell)
            if polarity is not None:
                self.buffers[name] = (cell.inputs()[0], cell.outputs()[0], polarity)
            scan = scan_flop_polarity(cell)
            if scan is not None:
                self.flops[name] = scan

        self.aliases = defaultdict(list)
        for target, source in netlist.assigns:
            self.aliases[source].append(target)

        self.loads = defaultdict(list)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.connections.items():
                if isinstance(net, str) and cell is not None and cell.pins.get(pin) == "input":
                    self.loads[net].append((instance, pin))

    def next_stop(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and
        inverters, with the polarity of the way there."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and net.startswith(f"{SCAN_OUT}["):
                stops.append(("port", net, polarity))
            for target in self.aliases.get(net, []):
                pending.append((target, polarity))
            for instance, pin in self.loads.get(net, []):
                if instance.master in self.flops and pin == "SI":
                    stops.append(("flop", instance, polarity))
                elif instance.master in self.buffers:
                    source, target, inverts = self.buffers[instance.master]
                    output = instance.connections.get(target)
                    if pin == source and isinstance(output, str):
                        pending.append((output, polarity ^ inverts))
        return stops

    def trace(self, chain):
        start = f"{SCAN_IN}[{chain}]"
        if self.netlist.ports.get(start) != "input":
            raise NetlistError(f"no input port {start}")
        members = []
        inversion = 0
        on_chain = set()
        net = start
        while True:
            stops = self.next_stop(net)
            where = members[-1].name if members else start
            if len(stops) == 0:
                raise NetlistError(f"chain {chain} breaks after {where}: no scan input or scan output follows")
            if len(stops) > 1:
                names = [stop[1] if stop[0] == "port" else stop[1].name for stop in stops[:4]]
                raise NetlistError(f"chain {chain} forks after {where} into {', '.join(names)}")
            kind, target, polarity = stops[0]
            inversion ^= polarity
            if kind == "port":
                if target != f"{SCAN_OUT}[{chain}]":
                    raise NetlistError(f"chain {chain} ends at {target}, not at {SCAN_OUT}[{chain}]")
                return members, inversion
            if target.name in on_chain:
                raise NetlistError(f"chain {chain} loops back to {target.name}")
            on_chain.add(target.name)
            members.append(target)
            output, flop_inversion = self.flops[target.master]
            inversion ^= flop_inversion
            net = target.connections.get(output)
            if not isinstance(net, str):
                raise NetlistError(f"chain {chain} breaks at {target.name}: {output} is not connected")


# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, traced from its ports")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
    parser.add_argument("--top", default=None)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--report", required=True, help="text report of the chains")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
        masters = {instance.master for instance in netlist.instances.values()}
        tracer = Tracer(netlist, read_liberty(args.liberty, masters))
        if not tracer.flops:
            raise NetlistError("the netlist has no scan flip-flop")
        chains = [tracer.trace(chain) for chain in range(args.chains)]

        # Every scan flip-flop must be on a chain, or it is never shifted
        chained = {member.name for members, _ in chains for member in members}
        loose = [instance.name for instance in netlist.instances.values()
                 if instance.master in tracer.flops and instance.name not in chained]
        if loose:
            raise NetlistError(f"{len(loose)} scan flip-flops on no chain, first {', '.join(loose[:3])}")
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    lengths = ", ".join(str(len(members)) for members, _ in chains)
    inversions = ", ".join(str(inversion) for _, inversion in chains)
    with open(args.header, "w") as handle:
        handle.write(f"// Scan chains of {args.netlist}, traced by trace_chains.py\n")
        handle.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = '{{{inversions}}};\n")
    with open(args.report, "w") as handle:
        for chain, (members, inversion) in enumerate(chains):
            handle.write(f"chain {chain:2d}  {len(members):5d} flops  "
                         f"{'inverting' if inversion else 'in phase '}  "
                         f"first {members[0].name}  last {members[-1].name}\n")
    print(f"scan chains  {args.chains} traced, {len(chained)} flops, lengths {min(len(m) for m, _ in chains)}"
          f" to {max(len(m) for m, _ in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
