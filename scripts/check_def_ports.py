#!/usr/bin/env python3
"""Fails when a DEF net carries a port's name without holding that port, because a netlist written from the DEF
then ties the port to that net."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_def_ports.py DEF")
        return 2
    pins = {}
    nets = set()
    section = None
    with open(sys.argv[1]) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-" or len(words) < 2:
                continue
            if section == "PINS":
                match = re.search(r"\+ NET (\S+)", line)
                if not match:
                    print(f"FAIL  unparsed pin line: {line.strip()}")
                    return 1
                pins[words[1]] = match.group(1)
            elif section == "NETS":
                nets.add(words[1])
    if not pins or not nets:
        print("FAIL  no PINS or NETS section read")
        return 1
    clashes = sorted(pin for pin, net in pins.items() if net != pin and pin in nets)
    if clashes:
        print(f"FAIL  {len(clashes)} nets named after a port they do not hold: {', '.join(clashes[:8])}")
        return 1
    print(f"PASS  {len(pins)} ports, no net named after a port it does not hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
