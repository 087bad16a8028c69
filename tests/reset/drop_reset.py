#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py : RTL copy with the reset of one register removed
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of one RTL file without the reset of one register, "
                                                 "and a file list that uses the copy")
    parser.add_argument("--file-list", required=True, help="simulation file list to copy")
    parser.add_argument("--source", required=True, help="RTL file as named in the file list")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    text = Path(args.source).read_text()
    reset_line = re.compile(r"^[ \t]*" + re.escape(args.register) + r"\s*<=\s*(?:1'b[01]|'0|'1|\d+'[dhb]0+)\s*;[ \t]*\n",
                            re.MULTILINE)
    found = reset_line.findall(text)
    if len(found) != 1:
        print(f"error: {args.source}: expected one reset assignment of {args.register}, found {len(found)}",
              file=sys.stderr)
        return 1

    lines = Path(args.file_list).read_text().splitlines()
    if lines.count(args.source) != 1:
        print(f"error: {args.file_list} does not list {args.source} once", file=sys.stderr)
        return 1

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / Path(args.source).name
    copy.write_text(reset_line.sub("", text))
    (out_dir / "rtl.f").write_text("\n".join(str(copy) if line == args.source else line for line in lines) + "\n")
    print(f"fault        reset of {args.register} removed from {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
