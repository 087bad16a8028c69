#!/usr/bin/env python3
# ==============================================================================
# ir_share.py
# Drop of each rail against the block's share
# ==============================================================================
"""Reads the IR check of a sign-off report and holds each rail's drop to
the block's share in mV. Fails when the check did not pass, a rail is
missing or a line cannot be read."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the ir check")
    parser.add_argument("--share-mv", type=float, required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit("ir_share: the report has no ir check")
    if check.get("status") != "pass":
        sys.exit(f"ir_share: the ir check ended {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.search(r"([\d.]+) mV at (.*)$", item.get("text", ""))
        if not value:
            sys.exit(f"ir_share: unreadable line: {item.get('text')}")
        drops[match.group(1)] = (float(value.group(1)), value.group(2))
    for note in check.get("notes", []):
        print(f"note: {note}")
    failed = False
    for rail in arguments.rails:
        if rail not in drops:
            sys.exit(f"ir_share: no drop of {rail} in the report")
        drop, where = drops[rail]
        verdict = "within" if drop <= arguments.share_mv else "OVER"
        failed |= drop > arguments.share_mv
        print(f"{rail}: {drop:.2f} mV at {where}, {verdict} the share of {arguments.share_mv:g} mV")
    if failed:
        sys.exit("ir_share: a rail is over its share")


if __name__ == "__main__":
    main()
