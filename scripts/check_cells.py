#!/usr/bin/env python3
# ==========================================================================
# check_cells.py  Logic cell count against the planned size
# ==========================================================================

import argparse
import collections
import re
import sys

# Cells that carry no logic of the design: buffers, delay cells, ties,
# antenna diodes, fill and decap. Inverters count, so the count is taken
# on the synthesized netlist, ahead of the inverter pairs of repair.
NOT_LOGIC = re.compile(r"sg13g2_(buf|dlygate|tie|antenna|fill|decap)")


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def main():
    parser = argparse.ArgumentParser(description="Count the logic cells of a netlist against the plan.")
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    planned = int(settings["planned_cells"])
    tolerance = float(settings["cell_count_tolerance"])

    masters = collections.Counter()
    with open(args.netlist) as file:
        for line in file:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if match:
                masters[match.group(1)] += 1
    if not masters:
        print(f"FAIL no cells found in {args.netlist}")
        return 1

    macros = sum(count for master, count in masters.items() if master.startswith("RM_"))
    other = sum(count for master, count in masters.items() if NOT_LOGIC.match(master))
    logic = sum(masters.values()) - macros - other
    flops = sum(count for master, count in masters.items() if re.match(r"sg13g2_s?df", master))
    print(f"{'cells':28s} {sum(masters.values())}")
    print(f"{'macros':28s} {macros}")
    print(f"{'buffers, ties, fill':28s} {other}")
    print(f"{'flops':28s} {flops}")
    print(f"{'logic_cells':28s} {logic}")
    print(f"{'planned':28s} {planned} (within {100 * tolerance:.0f}%)")

    failures = []
    if abs(logic - planned) > tolerance * planned:
        failures.append(f"{logic} logic cells are {100.0 * (logic - planned) / planned:+.0f}% off the planned {planned}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"cell check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
