#!/usr/bin/env python3
"""Trace the scan chains and the scan_en tree of a netlist, and write the chain lengths as plusargs."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
FANOUT_LIMIT = 8            # the library's default_max_fanout
PASS_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
SPARE = re.compile(r"spare_")


def read_netlist(path):
    text = open(path).read()
    start = text.index("module cdu")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    loads = defaultdict(list)
    aliases = {}
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)", statement)
        if match:
            aliases[match.group(1)] = match.group(2).strip()
            continue
        match = re.match(r"((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+\s|\S+)\s*\(", statement)
        if not match:
            continue
        master = match.group(1)
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in connection.findall(statement[match.end():])}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "L_LO", "L_HI") and not (master.startswith("RM_") and pin.startswith("A_DOUT")):
                loads[net].append((name, pin))
    return instances, loads, aliases


def read_used_spares(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) > 1:
                raise ValueError(f"{path} line {number} holds more than one name: {line.strip()}")
            names.append(words[0])
    return names


def next_stage(net, end, instances, loads):
    # The next scan flop or the scan output behind a net, through the buffers and inverters that repair added.
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop(0)
        if current in seen:
            continue
        seen.add(current)
        if current == end:
            return "end", None, inversions
        for name, pin in loads.get(current, []):
            if pin == "SCD" and SCAN_FLOPS.match(instances[name][0]):
                return "flop", name, inversions
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == "A" and (PASS_CELLS.match(master) or INVERTERS.match(master)):
                output = pins.get("X", pins.get("Y"))
                frontier.append((output, inversions + (1 if INVERTERS.match(master) else 0)))
    return "lost", None, 0


def trace_chain(chain, instances, loads, aliases):
    net = f"scan_in[{chain}]"
    end = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        outcome, flop, stage_inversions = next_stage(net, end, instances, loads)
        inversions += stage_inversions
        if outcome == "end":
            return flops, inversions, None
        if outcome == "lost":
            return flops, inversions, f"lost at net {net}"
        if flop in seen:
            return flops, inversions, f"loops at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = instances[flop][1].get("Q")


def scan_enable_tree(instances, loads):
    buffers = 0
    depth = 0
    widest = 0
    enables = defaultdict(int)
    reached = set()
    level = ["scan_en"]
    while level:
        following = []
        for net in level:
            widest = max(widest, len(loads.get(net, [])))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "A" and (PASS_CELLS.match(master) or INVERTERS.match(master)):
                    buffers += 1
                    following.append(pins.get("X", pins.get("Y")))
                else:
                    enables[pin] += 1
                    if pin == "SCE":
                        reached.add(name)
        if following:
            depth += 1
        level = following
    return buffers, depth, widest, dict(enables), reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the chain lengths")
    parser.add_argument("--used-spares", help="spare instances that an ECO connected, one a line")
    arguments = parser.parse_args()
    used = None if arguments.used_spares is None else set(read_used_spares(arguments.used_spares))

    instances, loads, aliases = read_netlist(arguments.netlist)
    failures = 0

    def report(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += 0 if passed else 1

    # CHAINS
    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        flops, inversions, problem = trace_chain(chain, instances, loads, aliases)
        lengths.append(len(flops))
        chained.update(flops)
        report(f"chain {chain}", problem is None and inversions % 2 == 0,
               f"{len(flops)} flops from scan_in[{chain}] to scan_out[{chain}]" if problem is None
               else f"{len(flops)} flops, then {problem}")
    scan_flops = [name for name, (master, _) in instances.items()
                  if SCAN_FLOPS.match(master) and not SPARE.match(name)]

    # USED SPARE FLOPS
    # A spare flop that the ECO connected joins the scan flops. Free spare flops stay out of the chains.
    used_flops = set()
    left_out = "spare flops left out"
    if used is not None:
        spares = {name for name in instances if name.startswith(("spare_flop_", "spare_gate_"))}
        unknown = sorted(used - spares)
        report("used spare list", not unknown, f"{len(used)} names, each a spare flop or gate of the netlist"
               if not unknown else f"{len(unknown)} names are no spare flop or gate of the netlist, such as "
               f"{', '.join(unknown[:4])}")
        used_flops = {name for name in used & spares if SCAN_FLOPS.match(instances[name][0])}
        missing = sorted(used_flops - chained)
        free = sorted(name for name in chained if SPARE.match(name) and name not in used_flops)
        report("used spare flops in chains", not missing and not free,
               f"{len(used_flops)} used spare flops in chains, no free spare flop in a chain"
               if not missing and not free
               else f"{len(missing)} used spare flops outside the chains {missing[:4]}, "
               f"{len(free)} free spare flops in a chain {free[:4]}")
        scan_flops += sorted(used_flops)
        left_out = f"{len(used_flops)} used spare flops counted, free spare flops left out"
    report("chain balance", max(lengths) - min(lengths) <= 1 and len(chained) == len(scan_flops),
           f"lengths {min(lengths)} to {max(lengths)}, {len(chained)} of {len(scan_flops)} scan flops in chains "
           f"({left_out})")

    # SCAN ENABLE TREE
    buffers, depth, widest, enables, reached = scan_enable_tree(instances, loads)
    report("scan_en tree", buffers > 0 and widest <= FANOUT_LIMIT,
           f"{buffers} buffers in {depth} levels, largest fanout {widest}, drives "
           + ", ".join(f"{count} {pin}" for pin, count in sorted(enables.items())))
    sce_pins = sum(1 for name, (master, pins) in instances.items()
                   if SCAN_FLOPS.match(master) and not SPARE.match(name)) + len(used_flops)
    outside = "outside the spares" if used is None else "with the used spares"
    report("scan_en reach", enables.get("SCE", 0) >= sce_pins,
           f"{enables.get('SCE', 0)} SCE pins reached, {sce_pins} scan flops {outside}")
    if used is not None:
        unreached = sorted(used_flops - reached)
        report("used spare scan_en", not unreached,
               f"the SCE pin of each of the {len(used_flops)} used spare flops is on the scan_en tree"
               if not unreached else f"{len(unreached)} used spare flops without scan_en, such as "
               f"{', '.join(unreached[:4])}")

    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  chain trace could not run: {error!r}")
        sys.exit(2)
