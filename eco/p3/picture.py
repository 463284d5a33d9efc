#!/usr/bin/env python3
# ==========================================================================
# picture.py  Placement picture of the ECO with its new cells marked
# ==========================================================================
"""Draws the placed cells of a DEF over its die, macros in grey, cells of
the start DEF in light grey and the cells that the start lacks in red, and
writes a PNG."""

import argparse
import re
import struct
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("start_def")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_file)
    _, start = components(args.start_def)
    start_names = {name for name, *_ in start}

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def fill(x, y, w, h, colour):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * scale))
        image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = colour

    new = 0
    for layer in ("macro", "old", "new"):
        for name, master, x, y, orient in cells:
            if master.startswith("sg13g2_fill") or master not in sizes:
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            is_macro = master.startswith("RM_")
            is_new = name not in start_names
            if layer == "macro" and is_macro:
                fill(x, y, w, h, (150, 150, 150))
            elif layer == "old" and not is_macro and not is_new:
                fill(x, y, w, h, (215, 215, 215))
            elif layer == "new" and is_new:
                fill(x - 1.5, y - 1.5, w + 3, h + 3, (220, 20, 20))
                new += 1
    write_png(args.png, image)
    print(f"picture: {new} cells that the start lacks, {args.png}")


if __name__ == "__main__":
    main()
