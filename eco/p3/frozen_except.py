#!/usr/bin/env python3
# ==========================================================================
# frozen_except.py  Frozen-check exceptions from the ECO's figures
# ==========================================================================
"""Writes the [frozen] exceptions of the base revision's sign-off from the
figures of the ECO stage: the cells of r37 that the ECO removed, and the
new registers, clock gates and leaf buffers that the clock tree gains."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="figures report of the ECO stage")
    parser.add_argument("output", help="TOML file with the exceptions")
    args = parser.parse_args()

    section = None
    removed = []
    sinks = []
    with open(args.figures) as handle:
        for line in handle:
            if line.startswith("new cells"):
                section = "new"
                continue
            if line.startswith("removed cells"):
                section = "removed"
                continue
            if not line.startswith("  ") or section is None:
                if line.strip() and not line.startswith("  "):
                    section = None
                continue
            words = line.split()
            name = words[0].replace("\\", "")
            if section == "removed":
                removed.append(name)
            elif section == "new" and words[1] in ("register", "gate", "clock"):
                sinks.append(name)
    if not removed and not sinks:
        sys.exit("frozen_except: the figures list no removed cells and no new clock sinks")

    def quoted(names):
        return ",\n".join(f'    "{name}"' for name in sorted(names))

    with open(args.output, "w") as out:
        out.write("# " + "=" * 74 + "\n")
        out.write("# frc_eco_frozen.toml  Frozen-check exceptions of the functional ECO\n")
        out.write("# " + "=" * 74 + "\n\n")
        out.write("# Written by eco/p3/frozen_except.py from the ECO stage's figures\n")
        out.write("# (make frozen-except). The cells of r37 listed first drive nothing\n")
        out.write("# once the changed cones are replaced and were swept; the rest are the\n")
        out.write("# new registers, clock gates and leaf buffers on the clock tree.\n")
        out.write("[frozen]\n")
        out.write("except = [\n")
        out.write(quoted(removed) + (",\n" if removed and sinks else "\n"))
        out.write(quoted(sinks) + "\n" if sinks else "")
        out.write("]\n")
    print(f"frozen_except: {len(removed)} removed cells, {len(sinks)} new clock sinks and buffers")


if __name__ == "__main__":
    main()
