#!/usr/bin/env python3
# ==========================================================================
# drop_output.py  Netlist copy with an output port made internal
# ==========================================================================

import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");") + 2
    header = text[:header_end]
    names = [name.strip() for name in re.sub(r"^\s*module\s+\w+\s*\(", "", header)[:-2].split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    module = re.match(r"\s*module\s+\w+", header).group(0)
    kept = ",\n    ".join(name for name in names if name != port)
    body = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};",
                  text[header_end:], count=1, flags=re.M)
    with open(target, "w") as file:
        file.write(f"{module} ({kept});{body}")


if __name__ == "__main__":
    main()
