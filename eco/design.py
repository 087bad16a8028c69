#!/usr/bin/env python3
# ==============================================================================
# design.py : design description naming the patched copies
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

BENCH_RUNS = 12


def main():
    parser = argparse.ArgumentParser(
        description="Writes a design.json whose RTL, model and testbench are the copies in SOURCE.")
    parser.add_argument("design", help="design.json of the repository")
    parser.add_argument("source", help="folder of the copies, from the repository's top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Vectors and the specification stay where they are.
    design["files"] = [f"{args.source}/{name}" for name in design["files"]]
    design["model"] = [f"{args.source}/{name}" for name in design["model"]]
    design["bench"]["files"] = [f"{args.source}/{name}" for name in design["bench"]["files"]]

    missing = [name for name in design["files"] + design["model"] + design["bench"]["files"]
               if not Path(name).is_file()]
    if missing:
        sys.exit(f"design.py: {len(missing)} copies missing, first {missing[0]}")
    runs = len(design["bench"]["plusargs"])
    if runs != BENCH_RUNS:
        sys.exit(f"design.py: the testbench has {runs} runs, not {BENCH_RUNS}")

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
