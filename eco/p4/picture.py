#!/usr/bin/env python3
# ==========================================================================
# picture.py  Placement picture with the spare cells marked
# ==========================================================================
"""Draws the placed cells of a DEF over its die, macros in grey, the other
cells in light grey, idle spares in blue and spares that a fix has joined
in red, and writes a PNG."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "p3"))
from picture import components, lef_sizes, write_png  # noqa: E402

SPARE = re.compile(r"^spare_c\d{2}_")
TIE_NET = re.compile(r"^spare_c\d{2}_(low|high)_\d+$")


def joined_spares(path):
    """Spares with an input on a net other than a tie net of their cluster."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    joined = set()
    for block in re.findall(r"^    - .*?;\n", section, re.S | re.M):
        name = block.split()[1]
        if TIE_NET.match(name):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if SPARE.match(instance) and not re.match(r"^(Y|X|Q|L_LO|L_HI)$", pin):
                joined.add(instance)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_file)
    joined = joined_spares(args.def_file)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def fill(x, y, w, h, colour):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * scale))
        image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = colour

    counts = {"idle": 0, "joined": 0}
    for layer in ("macro", "cell", "idle", "joined"):
        for name, master, x, y, orient in cells:
            if master.startswith("sg13g2_fill") or master not in sizes:
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            spare = SPARE.match(name) is not None
            kind = "macro" if master.startswith("RM_") else \
                ("joined" if name in joined else "idle") if spare else "cell"
            if kind != layer:
                continue
            if kind == "macro":
                fill(x, y, w, h, (150, 150, 150))
            elif kind == "cell":
                fill(x, y, w, h, (215, 215, 215))
            elif kind == "idle":
                fill(x - 2, y - 2, w + 4, h + 4, (30, 80, 220))
                counts[kind] += 1
            else:
                fill(x - 4, y - 4, w + 8, h + 8, (220, 20, 20))
                counts[kind] += 1
    write_png(args.png, image)
    print(f"picture: {counts['idle']} idle spares, {counts['joined']} joined spares, {args.png}")


if __name__ == "__main__":
    main()
