#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share of the standard cells in a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# ASAP7 cell names end in the flavour: _L (LVT), _R (RVT), _SL (SLVT), _SRAM
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)$")

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)


def verilog_cells(text):
    """Cell names of the instances in a structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [cell for cell, _ in VERILOG_INSTANCE.findall(text) if cell not in keywords]


def def_cells(text):
    """Cell names of the components of a DEF file."""
    start = text.find("COMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    return [cell for _, cell in DEF_COMPONENT.findall(text[start:end])]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("netlist", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells = def_cells(text) if args.netlist.endswith(".def") else verilog_cells(text)

    flavours = Counter()
    others = Counter()
    for cell in cells:
        match = CELL_NAME.match(cell)
        if not match:
            others[cell] += 1
        elif not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1

    # Only the SRAM macros may stand outside the kit's standard cells
    unknown = {cell: count for cell, count in others.items() if not cell.startswith("fakeram")}
    if unknown:
        print(f"error: cells of no known flavour: {sorted(unknown)}", file=sys.stderr)
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"error: no standard cells found in {args.netlist}", file=sys.stderr)
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"cells        {total}")
    for flavour in ("L", "SL", "R", "SRAM"):
        print(f"  {flavour:<10} {flavours[flavour]}")
    print(f"macros       {sum(others.values())}")
    print(f"slvt_share   {share:.1f} %  (limit {args.limit:g} %)")
    if share > args.limit:
        print(f"error: SLVT share {share:.1f} % is over {args.limit:g} %", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
