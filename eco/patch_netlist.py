#!/usr/bin/env python3
# ==============================================================================
# patch_netlist.py : changed registers' cones spliced into a netlist
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BOUNDARY = ("fakeram", "ICG")
INSTANCE = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+|[A-Za-z0-9_]\S*) +\((.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
CONSTANT = re.compile(r"\d+'[bh]([0-9a-fA-F]+)")


class PatchError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = [(pin, expr.strip()) for pin, expr in PIN.findall(body)]
        instances[name] = (cell, pins, match.span())
        for pin, expr in pins:
            if not expr:
                continue
            if pin in OUTPUT_PINS:
                drivers[expr] = (name, pin)
            else:
                readers.setdefault(expr, set()).add(name)
    if not instances:
        raise PatchError(f"{path}: no instance read")
    return text, instances, drivers, readers


def register_name(instance):
    """The RTL name of a register instance, without the cell kind suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\").rstrip())


def plain(name):
    return name.lstrip("\\").rstrip()


def main():
    parser = argparse.ArgumentParser(description="Splices the cones of changed registers into a netlist")
    parser.add_argument("base", help="netlist of the design before the change")
    parser.add_argument("changed", help="netlist of the changed RTL")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="RTL names of the registers whose next state the change gives (* matches)")
    parser.add_argument("--prefix", default="eco2", help="prefix of new cell and net names")
    parser.add_argument("--cells", help="list of the patch for the layout database")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        base_text, base, base_drivers, base_readers = read_netlist(arguments.base)
        _, changed, changed_drivers, _ = read_netlist(arguments.changed)
    except (OSError, PatchError) as error:
        sys.exit(f"patch_netlist: {error}")

    ports = set(re.findall(r"^  input (?:\[\d+:\d+\] )?(\w+);", base_text, re.M))
    output_ports = set(re.findall(r"^  output (?:\[\d+:\d+\] )?(\w+);", base_text, re.M))
    base_registers = {register_name(name): name for name, (cell, _, _) in base.items() if REGISTER.match(cell)}
    changed_registers = {register_name(name): name for name, (cell, _, _) in changed.items() if REGISTER.match(cell)}

    # Registers named by the patterns, each pattern matching one at least
    listed = []
    for pattern in arguments.registers:
        wildcard = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        matches = sorted(name for name in changed_registers if wildcard.fullmatch(name))
        if not matches:
            sys.exit(f"patch_netlist: no register {pattern} in {arguments.changed}")
        listed.extend(name for name in matches if name not in listed)

    # Cones of the registers' D inputs in the changed netlist, back to
    # registers, ports, macros and clock gates
    cone = []
    seen = set()
    new_registers = []
    for register in listed:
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
            if REGISTER.match(cell) or cell.startswith(BOUNDARY) or driver in cone:
                continue
            cone.append(driver)
            pending.extend(expr for pin, expr in pins if pin not in OUTPUT_PINS)

    # Nets of the copy: cone outputs get new names, the inputs at the cone's
    # border are found in the base netlist by the instance and pin that
    # drive them. Each border also gets the form that the layout script
    # reads (a new net, a driving pin, a port or a constant).
    names = {}

    def new_net(net):
        if net not in names:
            names[net] = f"{arguments.prefix}_patch_n{len(names)}"
        return names[net]

    def border(net):
        constant = CONSTANT.fullmatch(net)
        if constant:
            return net, ("const", str(int(constant.group(1), 16) & 1))
        if net not in changed_drivers:
            if net.split("[")[0] in ports:
                return net, ("port", net)
            raise PatchError(f"net {net} has no driver in the changed netlist and is not a port")
        driver, pin = changed_drivers[net]
        if driver in cone:
            name = new_net(net)
            return name, ("net", name)
        cell = changed[driver][0]
        if REGISTER.match(cell):
            register = register_name(driver)
            if register in new_registers:
                name = new_net(net)
                return name, ("net", name)
            if register not in base_registers:
                raise PatchError(f"register {register} is not in the base netlist")
            instance = base_registers[register]
        elif driver in base:
            instance = driver
        else:
            raise PatchError(f"{driver} ({cell}) drives {net} and is not in the base netlist")
        return dict(base[instance][1])[pin], ("pin", plain(instance), pin)

    def clock(net):
        if net in ports or net.split("[")[0] in ports:
            return net, ("clock", "port", net)
        if net not in changed_drivers:
            raise PatchError(f"clock net {net} has no driver")
        driver, pin = changed_drivers[net]
        if driver not in base:
            raise PatchError(f"clock driver {driver} is not in the base netlist")
        return dict(base[driver][1])[pin], ("clock", "pin", plain(driver), pin)

    lines = []
    records = []
    try:
        for driver in cone:
            cell, pins, _ = changed[driver]
            mapped = [(pin, border(expr)) for pin, expr in pins]
            name = f"{arguments.prefix}_patch_" + re.sub(r"[^A-Za-z0-9_]", "_", plain(driver))
            lines.append((cell, name, [(pin, expr) for pin, (expr, _) in mapped]))
            records.append(("cell", cell, name, [(pin, spec) for pin, (_, spec) in mapped]))
        for register in new_registers:
            instance = changed_registers[register]
            cell, pins, _ = changed[instance]
            mapped = [(pin, clock(expr) if pin == "CLK" else border(expr)) for pin, expr in pins]
            lines.append((cell, instance, [(pin, expr) for pin, (expr, _) in mapped]))
            records.append(("register", cell, plain(instance), [(pin, spec) for pin, (_, spec) in mapped]))
        rewired = {}
        for register in listed:
            if register in new_registers:
                continue
            instance = base_registers[register]
            d_net, spec = border(dict(changed[changed_registers[register]][1])["D"])
            rewired[instance] = d_net
            records.append(("rewire", plain(instance), "D", spec))
    except PatchError as error:
        sys.exit(f"patch_netlist: {error}")

    # The base text with the changed registers' D pins moved to the copies,
    # and the gates that then drive nothing swept
    old_d = {instance: dict(base[instance][1])["D"] for instance in rewired}
    for instance, net in old_d.items():
        base_readers[net].discard(instance)
    dead = set()
    pending = list(old_d.values())
    while pending:
        net = pending.pop()
        if base_readers.get(net) or net not in base_drivers or net.split("[")[0] in ports | output_ports:
            continue
        driver, _ = base_drivers[net]
        cell, pins, _ = base[driver]
        if driver in dead or REGISTER.match(cell) or cell.startswith(BOUNDARY):
            continue
        outputs = [expr for pin, expr in pins if pin in OUTPUT_PINS and expr]
        if any(base_readers.get(output) for output in outputs):
            continue
        dead.add(driver)
        for pin, expr in pins:
            if pin not in OUTPUT_PINS and expr in base_readers:
                base_readers[expr].discard(driver)
                pending.append(expr)

    edits = []
    for instance, net in rewired.items():
        start, end = base[instance][2]
        body = base_text[start:end]
        body = re.sub(r"\.D\([^()]*\)", f".D({net})", body, count=1)
        edits.append((start, end, body))
    for instance in dead:
        start, end = base[instance][2]
        edits.append((start, end, ""))
    text = base_text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    # The new nets are declared ahead of the first cell, since a rewired
    # register may name one before the cells of the patch.
    declarations = "".join(f"  wire {name};\n" for name in names.values())
    cells = "".join(f"  {cell} {name} (\n" + ",\n".join(f"    .{pin}({expr})" for pin, expr in pins) + "\n  );\n"
                    for cell, name, pins in lines)
    end = text.rstrip().rfind("endmodule")
    first_cell = INSTANCE.search(text)
    if end < 0 or not first_cell:
        sys.exit("patch_netlist: no cell or no endmodule in the base netlist")
    header = (f"  // ECO 2: {len(lines)} cells of the changed netlist, {len(rewired)} registers rewired, "
              f"{len(dead)} cells swept\n")
    start = first_cell.start()
    text = text[:start] + declarations + text[start:end] + header + cells + text[end:]
    open(arguments.output, "w").write(text)

    # The patch for the layout database, one Tcl list a line
    if arguments.cells:
        def tcl(words):
            return " ".join("{" + str(word) + "}" if not isinstance(word, (list, tuple)) else "{" + tcl(word) + "}"
                            for word in words)
        with open(arguments.cells, "w") as stream:
            stream.write(f"# {arguments.output}: written by eco/patch_netlist.py\n")
            for record in records:
                kind = record[0]
                if kind in ("cell", "register"):
                    _, cell, name, pins = record
                    stream.write(tcl([kind, cell, name, [[pin, list(spec)] for pin, spec in pins]]) + "\n")
                else:
                    _, instance, pin, spec = record
                    stream.write(tcl([kind, instance, pin, list(spec)]) + "\n")
            for instance in sorted(dead):
                stream.write(tcl(["swept", base[instance][0], plain(instance)]) + "\n")

    print(f"patch_netlist: {len(cone)} cone cells and {len(new_registers)} new registers copied, "
          f"{len(rewired)} registers rewired, {len(dead)} cells swept, {len(names)} new nets")


if __name__ == "__main__":
    main()
