#!/usr/bin/env python3
# ==============================================================================
# patch_netlist.py : changed registers' cones spliced into a netlist
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+|[A-Za-z0-9_]\S*) +\((.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")


class PatchError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = [(pin, expr.strip()) for pin, expr in PIN.findall(body)]
        instances[name] = (cell, pins, match.span())
        for pin, expr in pins:
            if pin in OUTPUT_PINS and expr:
                drivers[expr] = (name, pin)
    if not instances:
        raise PatchError(f"{path}: no instance read")
    return text, instances, drivers


def register_name(instance):
    """The RTL name of a register instance, without the cell kind suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\").rstrip())


def main():
    parser = argparse.ArgumentParser(description="Splices the cones of changed registers into a netlist")
    parser.add_argument("base", help="netlist of the design before the change")
    parser.add_argument("changed", help="netlist of the changed RTL")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="RTL names of the registers whose next state the change gives")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        base_text, base, base_drivers = read_netlist(arguments.base)
        _, changed, changed_drivers = read_netlist(arguments.changed)
    except (OSError, PatchError) as error:
        sys.exit(f"patch_netlist: {error}")

    ports = set(re.findall(r"^  input (?:\[\d+:\d+\] )?(\w+);", base_text, re.M))
    base_registers = {register_name(name): name for name, (cell, _, _) in base.items() if REGISTER.match(cell)}
    changed_registers = {register_name(name): name for name, (cell, _, _) in changed.items() if REGISTER.match(cell)}

    # Cones of the registers' D inputs in the changed netlist, back to
    # registers, ports and macros
    cone = []
    seen = set()
    new_registers = []
    for register in arguments.registers:
        if register not in changed_registers:
            sys.exit(f"patch_netlist: no register {register} in {arguments.changed}")
        instance = changed_registers[register]
        if register not in base_registers:
            new_registers.append(register)
        pending = [dict(changed[instance][1])["D"]]
        while pending:
            net = pending.pop()
            if net in seen or net not in changed_drivers:
                continue
            seen.add(net)
            driver, _ = changed_drivers[net]
            cell, pins, _ = changed[driver]
            if REGISTER.match(cell) or cell.startswith(("fakeram", "ICG")) or driver in cone:
                continue
            cone.append(driver)
            pending.extend(expr for pin, expr in pins if pin not in OUTPUT_PINS)

    # Nets of the copy: cone outputs get new names, the inputs at the cone's
    # border are found in the base netlist by the instance and pin that
    # drive them.
    names = {}

    def new_net(net):
        if net not in names:
            names[net] = f"eco1_patch_n{len(names)}"
        return names[net]

    def border(net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return net
        if net not in changed_drivers:
            if net.split("[")[0] in ports:
                return net
            raise PatchError(f"net {net} has no driver in the changed netlist and is not a port")
        driver, pin = changed_drivers[net]
        if driver in cone:
            return new_net(net)
        cell = changed[driver][0]
        if REGISTER.match(cell):
            register = register_name(driver)
            if register in new_registers:
                return new_net(net)
            if register not in base_registers:
                raise PatchError(f"register {register} is not in the base netlist")
            return dict(base[base_registers[register]][1])[pin]
        if driver not in base:
            raise PatchError(f"{driver} ({cell}) drives {net} and is not in the base netlist")
        return dict(base[driver][1])[pin]

    lines = []
    try:
        for driver in cone:
            cell, pins, _ = changed[driver]
            mapped = [(pin, border(expr)) for pin, expr in pins]
            lines.append((cell, "eco1_patch_" + re.sub(r"[^A-Za-z0-9_]", "_", driver.lstrip("\\")), mapped))
        for register in new_registers:
            instance = changed_registers[register]
            cell, pins, _ = changed[instance]
            mapped = [(pin, border(expr)) for pin, expr in pins]
            lines.append((cell, instance, mapped))
        rewired = {}
        for register in arguments.registers:
            if register in new_registers:
                continue
            instance = base_registers[register]
            d_net = dict(changed[changed_registers[register]][1])["D"]
            rewired[instance] = border(d_net)
    except PatchError as error:
        sys.exit(f"patch_netlist: {error}")

    # The base text with the changed registers' D pins moved to the copies
    edits = []
    for instance, net in rewired.items():
        start, end = base[instance][2]
        body = base_text[start:end]
        body = re.sub(r"\.D\([^()]*\)", f".D({net})", body, count=1)
        edits.append((start, end, body))
    text = base_text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    declarations = "".join(f"  wire {name};\n" for name in names.values())
    cells = "".join(f"  {cell} {name} (\n" + ",\n".join(f"    .{pin}({expr})" for pin, expr in pins) + "\n  );\n"
                    for cell, name, pins in lines)
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("patch_netlist: no endmodule in the base netlist")
    header = f"  // ECO 1: {len(lines)} cells of the changed netlist, {len(rewired)} registers rewired\n"
    text = text[:end] + header + declarations + cells + text[end:]
    open(arguments.output, "w").write(text)
    print(f"patch_netlist: {len(cone)} cone cells and {len(new_registers)} new registers copied, "
          f"{len(rewired)} registers rewired, {len(names)} new nets")


if __name__ == "__main__":
    main()
