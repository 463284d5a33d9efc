#!/usr/bin/env python3
# ==========================================================================
# layer_changes.py  Wiring changed by layer between two DEFs
# ==========================================================================

import argparse
import collections
import re
import sys


def wiring(path):
    """Wire segments, patches and vias of every regular net, by net."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"layer_changes: no NETS section in {path}")
    nets = {}
    for block in re.findall(r"^    - .*?;\n", match.group(1), re.S | re.M):
        name = block.split()[1]
        items = set()
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("\n", " ").split()
            if not words:
                continue
            layer = words[0]
            point = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    new = (x, y)
                    if point is not None and new != point:
                        a, b = sorted([point, new])
                        items.add((layer, "wire", a, b))
                    point = new
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    items.add((layer, "patch", point, tuple(words[index + 2:close])))
                    index = close + 1
                elif word in ("+", ";", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "USE", "WEIGHT"):
                    index += 2 if word in ("MASK", "TAPERRULE", "STYLE", "SHAPE", "USE", "WEIGHT") else 1
                else:
                    # A via counts on its cut layer, named in its own name
                    cut = re.match(r"(Top)?Via\d", word)
                    items.add((cut.group(0) if cut else word, "via", word, point))
                    index += 1
        nets[name] = items
    return nets


def main():
    parser = argparse.ArgumentParser(description="Count the wiring that changed on each layer and via.")
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()

    start = wiring(arguments.start)
    final = wiring(arguments.final)
    removed = collections.Counter()
    added = collections.Counter()
    nets = collections.defaultdict(set)
    for name in set(start) | set(final):
        before = start.get(name, set())
        after = final.get(name, set())
        for item in before - after:
            removed[item[0]] += 1
            nets[item[0]].add(name)
        for item in after - before:
            added[item[0]] += 1
            nets[item[0]].add(name)
    changed = sum(1 for name in set(start) | set(final) if start.get(name, set()) != final.get(name, set()))
    print(f"nets whose wiring changed: {changed}")
    print(f"{'layer or via':<16} {'removed':>8} {'added':>8} {'nets':>6}")
    for layer in sorted(set(removed) | set(added)):
        print(f"{layer:<16} {removed[layer]:>8} {added[layer]:>8} {len(nets[layer]):>6}")


if __name__ == "__main__":
    main()
