#!/usr/bin/env python3
"""Put the wiring of the nets that an ECO routed into the DEF of the edited design, whose other nets keep theirs."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    vias = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not nets:
        raise ValueError(f"{path} has no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", nets.group(1), re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text, vias.group(0) if vias else "", nets, entries, order


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edited design, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text, vias, nets, entries, order = sections(arguments.edited)
    _, routed_vias, _, routed_entries, _ = sections(arguments.routed)
    if routed_vias != vias:
        raise ValueError("the router added via definitions, which the splice does not carry")
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    spliced = 0
    for name in changed:
        if name not in entries or name not in routed_entries:
            raise ValueError(f"net {name} is missing from one of the DEF files")
        if pins(entries[name]) != pins(routed_entries[name]):
            raise ValueError(f"net {name} has other pins in the routed DEF")
        # The rule's spacing stays in the drawn wires, and the edited design does not define the rule.
        entries[name] = re.sub(r"\+ NONDEFAULTRULE \S+\s*", "", routed_entries[name])
        spliced += "+ ROUTED" in routed_entries[name]

    body = "".join(entries[name] for name in order)
    text = text[:nets.start(1)] + body + text[nets.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"splice: {len(changed)} changed nets, {spliced} with wiring, {len(order) - len(changed)} kept as they were")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"splice failed: {error}")
