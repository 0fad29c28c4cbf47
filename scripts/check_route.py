#!/usr/bin/env python3
"""Holds the routed stage to its CI bars: no router DRC violation, no antenna violation,
no unrouted net and no negative slack, unless signoff/pending lists the item."""
import argparse
import sys
from pathlib import Path

BARS = [
    ("drc_violations", "routing", lambda value: value == 0, "router DRC violations"),
    ("antenna_violations", "antenna", lambda value: value == 0, "antenna violations"),
    ("unrouted_nets", "routing", lambda value: value == 0, "unrouted nets"),
    ("setup_wns_ns", "slack", lambda value: value >= 0, "setup slack (ns)"),
    ("hold_wns_ns", "slack", lambda value: value >= 0, "hold slack (ns)"),
    ("global_route_overflow", "global_route_overflow", lambda value: value == 0,
     "gcell edges short of tracks at the first global route"),
]


def pending_checks(path):
    checks = set()
    if not path.exists():
        return checks
    for line in path.read_text().splitlines():
        key = line.split("#")[0].split()
        if not key:
            continue
        parts = key[0].split(":")
        if len(parts) >= 2 and parts[0] in ("cdu", "*"):
            checks.add(parts[1])
        elif len(parts) == 1:
            checks.add(parts[0])
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--bars", help="comma-separated figures to hold, for a stage that has only these")
    arguments = parser.parse_args()
    bars = BARS
    if arguments.bars:
        names = arguments.bars.split(",")
        unknown = [name for name in names if name not in {bar[0] for bar in BARS}]
        if unknown:
            print(f"FAIL  no bar for {', '.join(unknown)}")
            return 1
        bars = [bar for bar in BARS if bar[0] in names]

    summary = Path(arguments.summary)
    if not summary.exists():
        print(f"FAIL  {summary} is missing")
        return 1
    figures = {}
    for line in summary.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            print(f"FAIL  unparsed line in {summary}: {line!r}")
            return 1
        figures[fields[0]] = float(fields[1])

    listed = pending_checks(Path(arguments.pending))
    failed = 0
    for name, check, holds, label in bars:
        if name not in figures:
            print(f"FAIL  {label}: {name} is missing from {summary}")
            failed += 1
            continue
        value = figures[name]
        if holds(value):
            print(f"PASS  {label}: {value:g}")
        elif check in listed:
            print(f"OPEN  {label}: {value:g}, listed as {check} in {arguments.pending}")
        else:
            print(f"FAIL  {label}: {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
