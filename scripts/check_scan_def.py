#!/usr/bin/env python3
"""Compare the scan chains of the hand-off scan DEF with the chains traced in the hand-off netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import chains  # noqa: E402


class ScanDefError(Exception):
    pass


def read_scan_def(path):
    # [(name, start pin, stop pin, [flops]), ...] of the SCANCHAINS section, with DEF escapes removed
    text = open(path).read()
    section = re.search(r"^SCANCHAINS (\d+) ;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        raise ScanDefError(f"{path}: no SCANCHAINS section")
    declared = int(section.group(1))
    found = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ScanDefError(f"{path}: cannot read chain entry '{' '.join(words[:6])}'")
        name = words[1]
        fields = " ".join(words[2:])
        start = re.search(r"\+ START PIN (\S+)", fields)
        stop = re.search(r"\+ STOP PIN (\S+)", fields)
        common = re.search(r"\+ COMMONSCANPINS \( IN (\S+) \) \( OUT (\S+) \)", fields)
        ordered = re.search(r"\+ ORDERED (.*?)(?= \+ STOP|$)", fields)
        if not (start and stop and common and ordered):
            raise ScanDefError(f"{path}: chain {name} lacks START, STOP, COMMONSCANPINS or ORDERED")
        if common.groups() != ("SCD", "Q"):
            raise ScanDefError(f"{path}: chain {name} names scan pins {common.groups()}")
        flops = [flop.replace("\\", "") for flop in ordered.group(1).split()]
        found.append((name, start.group(1), stop.group(1), flops))
    if len(found) != declared:
        raise ScanDefError(f"{path}: {declared} chains declared, {len(found)} listed")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scan_def")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    listed = read_scan_def(arguments.scan_def)
    instances, loads, aliases = chains.read_netlist(arguments.netlist)
    lines = []
    failures = 0
    if len(listed) != chains.CHAIN_COUNT:
        lines.append(f"FAIL  chain count: {len(listed)} in the scan DEF, {chains.CHAIN_COUNT} expected")
        failures += 1
    for index, (name, start, stop, flops) in enumerate(listed):
        traced, inversions, problem = chains.trace_chain(index, instances, loads, aliases)
        names = [flop.strip().lstrip("\\") for flop in traced]
        differences = [position for position, (ours, theirs) in enumerate(zip(flops, names)) if ours != theirs]
        passed = (problem is None and inversions % 2 == 0 and start == f"scan_in[{index}]"
                  and stop == f"scan_out[{index}]" and len(flops) == len(names) and not differences)
        detail = f"{len(flops)} flops listed, {len(names)} traced in the netlist from {start} to {stop}"
        if problem:
            detail += f", trace {problem}"
        if differences:
            first = differences[0]
            detail += f", {len(differences)} positions differ, first at {first}: {flops[first]} against {names[first]}"
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += 0 if passed else 1
    lines.append(f"SCAN DEF {'PASS' if failures == 0 else 'FAIL'}: {len(listed)} chains, "
                 f"{sum(len(flops) for _, _, _, flops in listed)} flops, {failures} failed")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ScanDefError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN DEF FAIL: the check could not run: {error!r}")
        sys.exit(2)
