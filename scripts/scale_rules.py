#!/usr/bin/env python3
"""Write a copy of an extraction rules file with every capacitance scaled and resistance kept."""
import argparse
import re
import sys

NUMBER = re.compile(r"^-?[0-9.]+(e-?[0-9]+)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    scaled = 0
    section = None
    lines = []
    with open(args.rules) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["Metal"]:
                section = words[2]
            elif words[:2] == ["END", "DIST"]:
                section = None
            elif section and words and all(NUMBER.match(word) for word in words):
                # A table line holds distance, coupling, fringe and resistance. Resistance tables (RESOVER) hold
                # distances and resistance alone.
                if len(words) != 4:
                    sys.exit(f"{args.rules}:{number}: a table line with {len(words)} fields")
                if section != "RESOVER":
                    words[1] = f"{float(words[1]) * args.factor:g}"
                    words[2] = f"{float(words[2]) * args.factor:g}"
                    scaled += 1
                line = " ".join(words) + "\n"
            lines.append(line)
    if not scaled:
        sys.exit(f"{args.rules}: no capacitance table found")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.output}: {scaled} table lines with capacitance times {args.factor}")


if __name__ == "__main__":
    main()
