#!/usr/bin/env python3
# ==========================================================================
# blocked_spares.py  Spares whose pins a routing round could not reach
# ==========================================================================

import argparse
import re
import sys

REACH = 5.0


def fail(message):
    """A report this script can't read, or a violation at no used spare,
    ends the stage: status 2, which the round loop never takes for a
    list of spares to pass over (status 1)."""
    print(f"blocked_spares: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Name the used spares at the violations of a routing round.")
    parser.add_argument("drc_report")
    parser.add_argument("spares", help="used spares: name, box in database units, nets")
    parser.add_argument("touched")
    parser.add_argument("--dbu", type=float, default=1000.0)
    arguments = parser.parse_args()

    touched = {line.strip().replace("\\", "") for line in open(arguments.touched) if line.strip()}
    spares = []
    for line in open(arguments.spares):
        match = re.fullmatch(r"(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) \{?(.*?)\}?", line.strip())
        if not match:
            fail(f"unread line: {line.strip()}")
        name = match.group(1)
        box = [int(value) / arguments.dbu for value in match.group(2, 3, 4, 5)]
        nets = {net.strip("{}").replace("\\", "") for net in match.group(6).split()}
        spares.append((name, box, nets))

    text = open(arguments.drc_report).read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(violations):
        fail("unread violations in the report")
    if not violations:
        return 0

    blocked = {}
    for kind, sources, x0, y0, x1, y1, layer in violations:
        nets = {word[4:].replace("\\", "") for word in sources.split() if word.startswith("net:")}
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        best = None
        for name, box, spare_nets in spares:
            if not nets & spare_nets & touched:
                continue
            dx = max(box[0] - x, 0.0, x - box[2])
            dy = max(box[1] - y, 0.0, y - box[3])
            distance = max(dx, dy)
            if distance <= REACH and (best is None or distance < best[0]):
                best = (distance, name)
        if best is None:
            fail(f"{kind} of {sorted(nets)} at ({x:.2f}, {y:.2f}) on {layer} is at no used spare")
        blocked.setdefault(best[1], f"{kind} of {' '.join(sorted(nets))} at ({x:.2f}, {y:.2f}) on {layer}")
    for name, reason in sorted(blocked.items()):
        print(f"{name} {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
