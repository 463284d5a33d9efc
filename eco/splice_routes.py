#!/usr/bin/env python3
# ==========================================================================
# splice_routes.py  Routes of the touched nets copied into a DEF
# ==========================================================================

# The metal-only ECO routes the nets it touched in a scratch session that
# holds every other net, and copies those routes, and nothing else, into
# the DEF that it edited. The raised revision's rounds route in a session
# that holds the clock nets, and copy the clock nets' wiring from their
# edited DEF into the routed one.

import argparse
import re
import sys


def net_blocks(text):
    """Each regular net's statement in the NETS section, by name."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("splice_routes: no NETS section")
    blocks = {}
    for block in re.findall(r"^    - .*?;\n", match.group(1), re.S | re.M):
        name = block.split()[1]
        blocks[name] = block
    return match, blocks


def main():
    parser = argparse.ArgumentParser(description="Copy the routes of touched nets into the edited DEF.")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]

    section, edited_blocks = net_blocks(edited)
    _, routed_blocks = net_blocks(routed)
    names = {name.replace("\\", "") for name in touched}
    replaced = 0
    for name, block in edited_blocks.items():
        if name.replace("\\", "") not in names:
            continue
        if name not in routed_blocks:
            sys.exit(f"splice_routes: touched net {name} is not routed")
        if "+ ROUTED" not in routed_blocks[name] and block.count("(") > 2:
            sys.exit(f"splice_routes: touched net {name} has no wiring")
        edited_blocks[name] = routed_blocks[name]
        replaced += 1
    if replaced != len(names):
        sys.exit(f"splice_routes: {len(names) - replaced} touched nets are not in the edited DEF")

    body = "".join(edited_blocks.values())
    text = edited[:section.start(1)] + body + edited[section.end(1):]
    open(arguments.output, "w").write(text)
    print(f"splice_routes: {replaced} nets copied")


if __name__ == "__main__":
    main()
