#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: the same macro header, pins and obstructions, in any order."""

import argparse
import re
import sys


def blocks(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    parts = {}
    pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.M | re.S)
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.M | re.S):
        parts["pin " + match.group(1)] = match.group(0)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", body, re.M | re.S)
    parts["obstructions"] = obstruction.group(0) if obstruction else ""
    header = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.M | re.S)
    header = re.sub(r"^  OBS\n.*?^  END\n", "", header, flags=re.M | re.S)
    parts["macro header"] = header
    if len(pins) != len(set(pins)):
        raise ValueError(f"{path} names a pin twice")
    return name, parts


def strip_antenna(text):
    return "".join(line for line in text.splitlines(True) if not line.strip().startswith("ANTENNA"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--pins-only", action="store_true",
                        help="hold the header and the pins' shapes, layers, direction and use alone, for a new layout "
                             "whose wires differ; the obstructions and the pins' antenna figures are then only "
                             "reported")
    arguments = parser.parse_args()

    reference_name, reference = blocks(arguments.reference)
    candidate_name, candidate = blocks(arguments.candidate)
    differences = []
    antenna = 0
    if arguments.pins_only:
        for parts in (reference, candidate):
            for part in parts:
                if part.startswith("pin "):
                    parts[part] = (parts[part], strip_antenna(parts[part]))
        for part in reference:
            if part.startswith("pin ") and part in candidate:
                if reference[part][0] != candidate[part][0] and reference[part][1] == candidate[part][1]:
                    antenna += 1
                reference[part] = reference[part][1]
                candidate[part] = candidate[part][1]
        for part in candidate:
            if isinstance(candidate[part], tuple):
                candidate[part] = candidate[part][1]
        print(f"INFO  LEF compare: antenna figures differ on {antenna} pins, not held (--pins-only)")
    if reference_name != candidate_name:
        differences.append(f"macro {reference_name} against {candidate_name}")
    for part in sorted(set(reference) | set(candidate)):
        if arguments.pins_only and part == "obstructions":
            same = reference.get(part) == candidate.get(part)
            print(f"INFO  LEF compare: obstructions {'equal' if same else 'differ'}, not held (--pins-only)")
            continue
        if reference.get(part) != candidate.get(part):
            differences.append(part if part in reference and part in candidate
                               else f"{part} only in {'the reference' if part in reference else 'the candidate'}")
    pins = sum(1 for part in reference if part.startswith("pin "))
    if differences:
        print(f"FAIL  LEF compare: {len(differences)} parts differ, such as {', '.join(differences[:5])}")
        return 1
    held = "shapes, layers, direction, use and header" if arguments.pins_only else "obstructions and header"
    print(f"PASS  LEF compare: macro {reference_name}, {pins} pins, {held} equal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  LEF compare could not run: {error}")
        sys.exit(2)
