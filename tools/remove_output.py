#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an internal wire, for the equivalence check."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: remove_output.py PORT NETLIST OUTPUT", file=sys.stderr)
        return 2
    port, source, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        print(f"no module header in {source}", file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        print(f"{source} has no port {port}", file=sys.stderr)
        return 1
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                          count=1, flags=re.M)
    if count != 1:
        print(f"no output declaration of {port} in {source}", file=sys.stderr)
        return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
