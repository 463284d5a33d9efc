#!/usr/bin/env python3
# ==========================================================================
# saif_pins.py  Net activity of a flat netlist onto cell pins
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402
from unit_cells import Failure  # noqa: E402

FIGURES = ("T0", "T1", "TX", "TC")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------------
# Net activity
# --------------------------------------------------------------------------

HEADER = re.compile(r"\((TIMESCALE|DURATION)\s+([^)]*)\)")
NET = re.compile(r"\(((?:\\.|[^\s()\\])+)\s+((?:\(\w+\s+\d+\)\s*)+)\)")
FIGURE = re.compile(r"\((\w+)\s+(\d+)\)")


def read_nets(path, scope):
    """Timescale, duration and the figures of each net directly in the scope."""
    with open(path) as file:
        text = file.read()
    header = {key: value.strip() for key, value in HEADER.findall(text[:2000])}
    if "TIMESCALE" not in header or "DURATION" not in header:
        raise Failure(f"{path} has no TIMESCALE or DURATION")
    duration = int(header["DURATION"])
    if duration <= 0:
        raise Failure(f"{path} covers no time (DURATION {duration})")

    # Only a file whose scope holds one flat NET block is read; a deeper
    # instance would mean the netlist is not the flat one this step times.
    position = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(escape(name)) + r"\s").search(text, position)
        if not match:
            raise Failure(f"{path} has no instance {'/'.join(scope)}")
        position = match.end()
    block = re.compile(r"\(NET\s").search(text, position)
    if not block:
        raise Failure(f"{path} has no NET block under {'/'.join(scope)}")
    if re.compile(r"\(INSTANCE\s").search(text, position, block.start()):
        raise Failure(f"{path} has an instance below {'/'.join(scope)}")

    nets = {}
    for match in NET.finditer(text, block.end()):
        figures = dict(FIGURE.findall(match.group(2)))
        if any(key not in figures for key in FIGURES):
            raise Failure(f"{path}: net {match.group(1)} lacks one of {', '.join(FIGURES)}")
        nets[unescape(match.group(1))] = tuple(int(figures[key]) for key in FIGURES)
    if not nets:
        raise Failure(f"{path} lists no net")
    return header["TIMESCALE"], duration, nets


# --------------------------------------------------------------------------
# Pin activity
# --------------------------------------------------------------------------

def write_pins(path, scope, timescale, duration, nets, cells):
    counted = {"pins": 0, "annotated": 0}
    missing = []
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")

        for master, name, pins in cells:
            lines = []
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    # Bus pins are listed most significant bit first
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    counted["pins"] += 1
                    figures = nets.get(plain(bit))
                    if figures is None:
                        missing.append(f"{plain(name)}/{label}")
                        continue
                    counted["annotated"] += 1
                    lines.append(f"({escape(label)} " + " ".join(f"({key} {value})" for key, value in
                                                             zip(FIGURES, figures)) + ")")
            if lines:
                out.write(f"(INSTANCE {escape(plain(name))}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    return counted, missing


def main():
    parser = argparse.ArgumentParser(description="Put the net activity of a simulation onto the cell pins.")
    parser.add_argument("netlist", help="flat netlist that was simulated")
    parser.add_argument("nets", help="activity file with the nets of the netlist's scope")
    parser.add_argument("output", help="activity file with one instance a cell")
    parser.add_argument("--scope", default="frc_tb/dut", help="instance path of the netlist in the simulation")
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        cells, port_bits, alias_pairs = unit_cells.read_netlist(args.netlist)
        if alias_pairs:
            raise Failure(f"{args.netlist} holds assignments, which give one net two names")
        timescale, duration, nets = read_nets(args.nets, scope)
        counted, missing = write_pins(args.output, scope, timescale, duration, nets, cells)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"nets {len(nets)}, duration {duration} x {timescale}")
    print(f"cell pins on a net {counted['pins']}, with activity {counted['annotated']}")
    for name in missing[:10]:
        print(f"no activity for {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
