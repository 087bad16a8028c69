#!/usr/bin/env python3
# ==============================================================================
# lead_needs.py : routed SRAM leads of a layout against their needs
# ==============================================================================

import argparse
import re
import sys


def read_table(path, column):
    """Values of one column of the macro table, by the column's place under its right-aligned title."""
    values = {}
    lines = open(path).read().splitlines()
    heads = [index for index, line in enumerate(lines) if line.split()[:1] == ["macro"]]
    if not heads:
        raise ValueError(f"{path}: no macro table")
    title = re.search(rf"\b{column}\b", lines[heads[0]])
    if not title:
        raise ValueError(f"{path}: no column '{column}'")
    for line in lines[heads[0] + 1:]:
        if not line.strip() or set(line.strip()) <= {"-"}:
            if values:
                break
            continue
        tokens = [(match.start(), match.end(), match.group()) for match in re.finditer(r"\S+", line)]
        under = [token for token in tokens if token[0] < title.end() and token[1] >= title.start()]
        if len(under) != 1:
            raise ValueError(f"{path}: unread line: {line}")
        try:
            values[tokens[0][2]] = float(under[0][2])
        except ValueError:
            raise ValueError(f"{path}: unread line: {line}")
    if not values:
        raise ValueError(f"{path}: no macro read")
    return values


def main():
    parser = argparse.ArgumentParser(description="Routed SRAM leads of a layout against their needs")
    parser.add_argument("needs", help="lead report of the start layout (5_route_sram_leads.rpt)")
    parser.add_argument("leads", help="SRAM clock report at FF of the layout (6_final_sram_clock_fast.rpt)")
    arguments = parser.parse_args()
    try:
        needs = read_table(arguments.needs, "need")
        leads = read_table(arguments.leads, "lead")
    except (OSError, ValueError) as error:
        print(f"FAIL eco-sram-leads: {error}")
        return 1
    if set(needs) != set(leads):
        print(f"FAIL eco-sram-leads: the reports name other macros")
        return 1
    short = 0
    print(f"{'macro':42}  {'need':>6}  {'lead':>6}  {'over':>6}")
    for macro in sorted(needs):
        over = leads[macro] - needs[macro]
        short += over < 0
        print(f"{macro:42}  {needs[macro]:6.1f}  {leads[macro]:6.1f}  {over:+6.1f}")
    if short:
        print(f"FAIL eco-sram-leads: {short} of {len(needs)} macros lead by less than their need")
        return 1
    print(f"PASS eco-sram-leads: every one of {len(needs)} macros leads by at least its need at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
