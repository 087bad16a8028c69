#!/usr/bin/env python3
# ==============================================================================
# damage.py : damaged inputs of the floorplan check
# ==============================================================================

import argparse
import os
import re
import sys


def fail(message):
    sys.exit("damage: " + message)


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        fail("no " + what)
    return text


def move_bank(layout):
    """The first parameter bank one site east of its place."""
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", layout, re.M)
    if not site:
        fail("no row in the DEF")

    def moved(match):
        return match.group(1) + str(int(match.group(2)) + int(site.group(1)))
    return replace_once(r"^(\s*- u_param_buffer\.g_bank\\\[0\\\]\.u_bank\.u_macro \S+ \+ FIXED \( )(-?\d+)",
                        moved, layout, "fixed bank 0 in the DEF")


def move_chain_end(layout, chains, chain):
    """The first register of a chain moved to the northeast corner."""
    members = re.search(r"^chain %d (\S+)" % chain, chains, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout, re.M)
    if not members or not die:
        fail("no chain %d in the chain file, or no die in the DEF" % chain)
    corner = "%d %d" % (int(die.group(3)) - 5000, int(die.group(4)) - 5000)
    return replace_once(r"^(\s*- %s \S+ \+ PLACED \( )-?\d+ -?\d+" % re.escape(members.group(1)),
                        lambda match: match.group(1) + corner, layout,
                        "placed register %s in the DEF" % members.group(1))


def swap_pins(order):
    """The first two pins of the west edge in each other's place."""
    lines = order.split("\n")
    west = [index for index, line in enumerate(lines) if line.startswith("west ")]
    if len(west) < 2 or west[1] != west[0] + 1:
        fail("no two neighbouring west pins in the pin order")
    lines[west[0]], lines[west[1]] = lines[west[1]], lines[west[0]]
    return "\n".join(lines)


def raise_utilization(report, percent):
    """Cell area raised so that the outline report gives the percentage."""
    figures = {}
    for label in ("scan swap growth (um2)", "macro area (um2)", "core area (um2)"):
        match = re.search(r"^%s\s+([0-9.]+)\s*$" % re.escape(label), report, re.M)
        if not match:
            fail("no '%s' in the outline report" % label)
        figures[label] = float(match.group(1))
    cells = (percent / 100 * figures["core area (um2)"] - figures["scan swap growth (um2)"]
             - figures["macro area (um2)"])
    report = replace_once(r"^(standard cell area \(um2\)\s+)[0-9.]+", lambda match: match.group(1) + "%.1f" % cells,
                          report, "cell area in the outline report")
    return replace_once(r"^(utilization at outline \(%\)\s+)[0-9.]+", lambda match: match.group(1) + "%.2f" % percent,
                        report, "utilization in the outline report")


def main():
    parser = argparse.ArgumentParser(description="Copies of the floorplan check's inputs, one of them damaged")
    parser.add_argument("mode", choices=["none", "aspect", "bank", "pins", "reach", "utilization"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    texts = {}
    for name, path in (("layout.def", arguments.layout), ("outline.mk", arguments.settings),
                       ("pin_order.txt", arguments.pins), ("outline.rpt", arguments.report),
                       ("scan_chains.txt", arguments.chains)):
        try:
            texts[name] = open(path).read()
        except OSError as error:
            fail(str(error))

    if arguments.mode == "aspect":
        texts["outline.mk"] = replace_once(r"^(export OUTLINE_ASPECT\s*=\s*)\S+", r"\g<1>2",
                                           texts["outline.mk"], "OUTLINE_ASPECT in the settings")
    elif arguments.mode == "bank":
        texts["layout.def"] = move_bank(texts["layout.def"])
    elif arguments.mode == "pins":
        texts["pin_order.txt"] = swap_pins(texts["pin_order.txt"])
    elif arguments.mode == "reach":
        texts["layout.def"] = move_chain_end(texts["layout.def"], texts["scan_chains.txt"], 4)
    elif arguments.mode == "utilization":
        texts["outline.rpt"] = raise_utilization(texts["outline.rpt"], 56.0)

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(arguments.out, name), "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
