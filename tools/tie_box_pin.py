#!/usr/bin/env python3
# ==========================================================================
# tie_box_pin.py  Reference copy with one box pin tied to 0
# ==========================================================================

import re
import sys


def main():
    path, instance, pin = sys.argv[1:4]
    text = open(path).read()
    head = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s+\(", text, flags=re.M)
    if not head:
        sys.exit(f"{path}: no instance {instance}")
    end = text.index(");", head.end())
    body, count = re.subn(rf"\.{re.escape(pin)}\([^()]*\)", f".{pin}(1'h0)", text[head.end():end])
    if count != 1:
        sys.exit(f"{path}: {instance} has no pin {pin}")
    with open(path, "w") as file:
        file.write(text[:head.end()] + body + text[end:])


if __name__ == "__main__":
    main()
