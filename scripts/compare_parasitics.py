#!/usr/bin/env python3
# ==========================================================================
# compare_parasitics.py  Two extractions compared on the worst paths' nets
# ==========================================================================

# Reads a timing report written with the net field, and two SPEF files of the
# same layout. For every net on the reported paths it gives the total
# capacitance (ground and coupling, in the file's own unit scale) and the
# summed resistance of each file. Status 2 when a net of the report is in
# neither file or a file cannot be read.

import argparse
import re
import sys


# Clock ports and the tree's nets
CLOCK_NET = re.compile(r"(clknet_|core_clk$|cap_clk$)")


class CannotRun(Exception):
    pass


def report_nets(path, paths_wanted):
    """Nets of the first paths of a report, in order, with the path index."""
    nets = []
    index = -1
    with open(path) as file:
        for line in file:
            if line.startswith("Startpoint:"):
                index += 1
                if index >= paths_wanted:
                    break
            match = re.search(r"(\S+)\s+\(net\)\s*$", line)
            if match and index >= 0:
                nets.append((index, match.group(1)))
    if not nets:
        raise CannotRun(f"{path}: no net lines (write the report with -fields {{net}})")
    return nets, index + 1 if index < paths_wanted else paths_wanted


def read_spef(path, wanted):
    """Total capacitance (pF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    scale = None
    values = {}
    current = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if unit is None:
                    raise CannotRun(f"{path}: capacitance unit {words[2]}")
                scale = float(words[1]) * unit
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip().replace("\\", "")
                else:
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                current = name if name in wanted else None
                if current is not None:
                    values[current] = [float(words[2]), 0.0, 0]
                section = "net"
            elif current is not None and line.startswith("*RES"):
                section = "res"
            elif current is not None and line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif current is not None and line.startswith("*END"):
                current = None
            elif current is not None and section == "res":
                words = line.split()
                if len(words) == 4:
                    values[current][1] += float(words[3])
                    values[current][2] += 1
    if scale is None:
        raise CannotRun(f"{path}: no capacitance unit")
    return {name: (cap * scale, res, count) for name, (cap, res, count) in values.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare two extractions on the nets of the worst paths.")
    parser.add_argument("report", help="timing report with -fields {net}")
    parser.add_argument("first", help="first SPEF")
    parser.add_argument("second", help="second SPEF")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    arguments = parser.parse_args()

    try:
        nets, paths = report_nets(arguments.report, arguments.paths)
        wanted = {name.replace("\\", "") for _, name in nets}
        first = read_spef(arguments.first, wanted)
        second = read_spef(arguments.second, wanted)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"compare_parasitics: cannot run: {error}")
        return 2

    missing = sorted(name for name in wanted if name not in first or name not in second)
    if missing:
        print(f"compare_parasitics: cannot run: {len(missing)} nets missing from a file, first {missing[0]}")
        return 2

    one, two = arguments.names
    print(f"{len(wanted)} nets on the worst {paths} paths of {arguments.report}")
    print(f"{'path':>4}  {'net':<52} {'C ' + one:>10} {'C ' + two:>10} {'dC %':>7} "
          f"{'R ' + one:>10} {'R ' + two:>10} {'dR %':>7}")
    seen = set()
    totals = [0.0, 0.0, 0.0, 0.0]
    groups = {"clock": [0.0, 0.0, 0.0, 0.0], "data": [0.0, 0.0, 0.0, 0.0]}
    for index, name in nets:
        name = name.replace("\\", "")
        if name in seen:
            continue
        seen.add(name)
        c1, r1, _ = first[name]
        c2, r2, _ = second[name]
        totals = [totals[0] + c1, totals[1] + c2, totals[2] + r1, totals[3] + r2]
        group = groups["clock" if CLOCK_NET.match(name) else "data"]
        group[:] = [group[0] + c1, group[1] + c2, group[2] + r1, group[3] + r2]
        dc = 100.0 * (c2 - c1) / c1 if c1 else 0.0
        dr = 100.0 * (r2 - r1) / r1 if r1 else 0.0
        print(f"{index + 1:>4}  {name[-52:]:<52} {c1 * 1e3:>10.3f} {c2 * 1e3:>10.3f} {dc:>7.1f} "
              f"{r1:>10.1f} {r2:>10.1f} {dr:>7.1f}")
    for label, values in (("clock nets", groups["clock"]), ("data nets", groups["data"]), ("all nets", totals)):
        dc = 100.0 * (values[1] - values[0]) / values[0] if values[0] else 0.0
        dr = 100.0 * (values[3] - values[2]) / values[2] if values[2] else 0.0
        print(f"{'':>4}  {label + ' (C in fF, R in ohm)':<52} {values[0] * 1e3:>10.3f} {values[1] * 1e3:>10.3f} "
              f"{dc:>7.1f} {values[2]:>10.1f} {values[3]:>10.1f} {dr:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
