#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py : placement picture with an ECO's cells marked
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (255, 255, 255)
STANDARD = (190, 190, 190)
MACRO = (90, 110, 160)
NEW = (220, 30, 30)
REGISTER = (20, 120, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("eco_picture: no macro sizes in the LEF files")
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_picture: no COMPONENTS in {path}")
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1), re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture with an ECO's cells marked")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", nargs="+", required=True, help="lists of the ECO's cells, name first")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    added = set()
    for path in arguments.added:
        for line in open(path):
            if line.strip():
                added.add(line.split()[0].strip("{}").replace("\\", ""))
    if not added:
        sys.exit("eco_picture: the lists name no cell")

    scale = arguments.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    found = 0
    layers = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: no size of {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in added:
            found += 1
            colour = REGISTER if master.startswith(("SDF", "DFF")) else NEW
            layer = 2
        else:
            colour = MACRO if master.startswith("fakeram") else STANDARD
            layer = 0 if master.startswith("fakeram") else 1
        layers.append((layer, colour, x, y, w, h))
    for layer, colour, x, y, w, h in sorted(layers, key=lambda item: item[0]):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * scale))
        if layer == 2:
            x0, x1, y0, y1 = x0 - 1, x1 + 1, y0 - 1, y1 + 1
        image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour
    if found != len(added):
        sys.exit(f"eco_picture: {len(added) - found} of {len(added)} listed cells are not placed in the DEF")
    write_png(arguments.output, image)
    print(f"eco_picture: {found} cells marked, {width} x {height} pixels, {arguments.output}")


if __name__ == "__main__":
    main()
