#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : simulation models of a netlist's cells from Liberty
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

from gate_netlist import NetlistError, names_in, parse_function, read_liberty, read_netlist, to_verilog

MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def own_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(MODULE_NAME.findall(handle.read()))
    return names


def port_list(cell, pins):
    lines = [f"  {cell.pins[pin]:<6} {pin}" for pin in pins]
    return ",\n".join(lines)


def combinational_model(cell):
    pins = cell.outputs() + cell.inputs()
    body = []
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise NetlistError(f"{cell.name}: output {pin} has no function")
        tree = parse_function(cell.functions[pin])
        unknown = names_in(tree) - set(cell.inputs())
        if unknown:
            raise NetlistError(f"{cell.name}: {pin} depends on {sorted(unknown)}")
        body.append(f"  assign {pin} = {to_verilog(tree)};")
    return pins, body


def flip_flop_model(cell):
    state, inverse, attributes = cell.flip_flop
    for unsupported in ("clear", "preset"):
        if unsupported in attributes:
            raise NetlistError(f"{cell.name}: a flip-flop with {unsupported} has no model here")
    clock = parse_function(attributes.get("clocked_on", ""))
    if clock[0] == "name":
        edge = f"posedge {clock[1]}"
    elif clock[0] == "not" and clock[1][0] == "name":
        edge = f"negedge {clock[1][1]}"
    else:
        raise NetlistError(f"{cell.name}: clock '{attributes.get('clocked_on')}' has no model here")
    next_state = parse_function(attributes["next_state"])

    pins = cell.outputs() + cell.inputs()
    body = [
        f"  reg {state};",
        f"  wire {inverse} = ~{state};",
        "",
        f"  always @({edge}) {state} <= {to_verilog(next_state)};",
        "",
    ]
    for pin in cell.outputs():
        tree = parse_function(cell.functions[pin])
        unknown = names_in(tree) - set(cell.inputs()) - {state, inverse}
        if unknown:
            raise NetlistError(f"{cell.name}: {pin} depends on {sorted(unknown)}")
        body.append(f"  assign {pin} = {to_verilog(tree)};")
    return pins, body


# The kit's clock gates latch enable or test enable while the clock is low.
def clock_gate_model(cell):
    if cell.gating != "latch_posedge_precontrol":
        raise NetlistError(f"{cell.name}: clock gate of kind {cell.gating} has no model here")
    roles = cell.gate_pins
    needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
    if any(role not in roles for role in needed):
        raise NetlistError(f"{cell.name}: clock gate pins not all marked")
    clock, enable, test, gated = (roles[role] for role in needed)
    pins = cell.outputs() + cell.inputs()
    body = [
        "  reg enable_latch;",
        "",
        "  always @* begin",
        f"    if (!{clock}) begin",
        f"      enable_latch = {enable} | {test};",
        "    end",
        "  end",
        "",
        f"  assign {gated} = {clock} & enable_latch;",
    ]
    return pins, body


def cell_model(cell):
    if cell.gating:
        pins, body = clock_gate_model(cell)
    elif cell.flip_flop:
        pins, body = flip_flop_model(cell)
    elif cell.has_latch or cell.has_statetable:
        raise NetlistError(f"{cell.name}: latch or state table without a model here")
    else:
        pins, body = combinational_model(cell)
    return "\n".join([f"module {cell.name} (", port_list(cell, pins), ");", "", *body, "", "endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells that a netlist uses")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, .lib or .lib.gz")
    parser.add_argument("--own", nargs="*", default=[], help="model files whose modules are not generated")
    parser.add_argument("--top", default=None)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
        used = Counter(instance.master for instance in netlist.instances.values())
        wanted = set(used) - own_modules(args.own)
        cells = read_liberty(args.liberty, wanted)

        # Tap, fill and decap cells have no Liberty view, and an instance of
        # theirs connects nothing
        unconnected = {name for name in wanted - set(cells)
                       if all(not instance.connections for instance in netlist.instances.values()
                              if instance.master == name)}
        missing = sorted(wanted - set(cells) - unconnected)
        if missing:
            raise NetlistError(f"no Liberty cell and no model for: {', '.join(missing)}")
        models = [cell_model(cells[name]) for name in sorted(wanted - unconnected)]
        models += [f"module {name};\nendmodule\n" for name in sorted(unconnected)]
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"// Cell models for {args.netlist}, written by cell_models.py\n\n")
        handle.write("\n".join(models))
    print(f"cell models  {len(models)} written, {len(used) - len(wanted)} from own files, "
          f"{sum(used.values())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
