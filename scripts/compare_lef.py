#!/usr/bin/env python3
# ==========================================================================
# compare_lef.py  Abstract of a revision against the base's
# ==========================================================================

import argparse
import re
import sys


class CannotRun(Exception):
    pass


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def shapes(lines):
    """Layer and shape statements of a PORT or OBS body, in order."""
    found = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise CannotRun(f"shape before any layer: {line.strip()}")
            found.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
    return found


def read_abstract(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")

    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise CannotRun(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]

    abstract = {"name": name, "header": {}, "pins": {}, "antenna": {}, "obstructions": None}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        match = re.search(rf"^  {key} (.*?) ;$", body, re.M)
        if match:
            abstract["header"][key] = " ".join(match.group(1).split())
    if "SIZE" not in abstract["header"]:
        raise CannotRun(f"{path}: no SIZE")

    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        attributes = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            match = re.search(rf"^    {key} (\S+) ;$", pin_body, re.M)
            if match:
                attributes[key] = match.group(1)
        ports = re.findall(r"^    PORT\n(.*?)^    END$", pin_body, re.M | re.S)
        if not ports:
            raise CannotRun(f"{path}: pin {pin} has no PORT")
        attributes["ports"] = [shapes(port.splitlines()) for port in ports]
        abstract["pins"][pin] = attributes
        abstract["antenna"][pin] = re.findall(r"^    (ANTENNA.*?) ;$", pin_body, re.M)

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if obstruction:
        abstract["obstructions"] = shapes(obstruction.group(1).splitlines())
    if not abstract["pins"]:
        raise CannotRun(f"{path}: no pins")
    return abstract


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare(revision, base):
    failures = []
    report = []

    if revision["name"] != base["name"]:
        failures.append(f"macro {revision['name']} against {base['name']}")
    for key in sorted(set(revision["header"]) | set(base["header"])):
        ours, theirs = revision["header"].get(key), base["header"].get(key)
        if ours != theirs:
            failures.append(f"{key} {ours} against {theirs}")
    report.append(f"outline: SIZE {revision['header']['SIZE']} (base {base['header']['SIZE']})")

    missing = sorted(set(base["pins"]) - set(revision["pins"]))
    extra = sorted(set(revision["pins"]) - set(base["pins"]))
    failures += [f"pin {pin} missing" for pin in missing]
    failures += [f"pin {pin} not in the base" for pin in extra]
    moved = []
    for pin in sorted(set(revision["pins"]) & set(base["pins"])):
        ours, theirs = revision["pins"][pin], base["pins"][pin]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if ours.get(key) != theirs.get(key):
                failures.append(f"pin {pin}: {key} {ours.get(key)} against {theirs.get(key)}")
        if ours["ports"] != theirs["ports"]:
            moved.append(pin)
            first = next((pair for pair in zip(sum(ours["ports"], []), sum(theirs["ports"], []))
                          if pair[0] != pair[1]), None)
            detail = f"{first[0]} against {first[1]}" if first else "a different number of shapes"
            failures.append(f"pin {pin}: shapes differ, {detail}")
    shape_count = sum(len(port) for pin in base["pins"].values() for port in pin["ports"])
    report.append(f"pins: {len(revision['pins'])} (base {len(base['pins'])}), {shape_count} base shapes, "
                  f"{len(missing)} missing, {len(extra)} extra, {len(moved)} with other shapes")

    if base["obstructions"] is None or revision["obstructions"] is None:
        raise CannotRun("an abstract has no obstructions")
    ours, theirs = revision["obstructions"], base["obstructions"]
    if sorted(ours) != sorted(theirs):
        only_ours = sorted(set(ours) - set(theirs))
        only_theirs = sorted(set(theirs) - set(ours))
        failures.append(f"obstructions differ: {len(only_ours)} shapes only here, {len(only_theirs)} only in the base")
    layers = sorted({shape[0] for shape in theirs})
    report.append(f"obstructions: {len(ours)} shapes (base {len(theirs)}) on {len(layers)} layers")

    # Antenna figures follow each implementation's own wires and gates
    changed = [pin for pin in revision["antenna"] if revision["antenna"][pin] != base["antenna"].get(pin)]
    report.append(f"antenna figures: {len(changed)} pins differ (not compared)")
    return failures, report


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's abstract with the base's.")
    parser.add_argument("revision", help="LEF abstract of the revision")
    parser.add_argument("base", help="LEF abstract of the base revision")
    args = parser.parse_args()

    failures, report = compare(read_abstract(args.revision), read_abstract(args.base))
    print(f"compare_lef: {args.revision} against {args.base}")
    for line in report:
        print(f"  {line}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"compare_lef: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# Status 1 is a difference; anything that stops the script is status 2
if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"compare_lef: could not run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"compare_lef: could not run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
