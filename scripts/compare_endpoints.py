#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with those of a sign-off run, endpoint by endpoint."""
import argparse
import csv
import statistics
import sys


def flow_slacks(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if len(row) != 5 or row[0] not in slacks:
                sys.exit(f"{path}:{number}: unreadable line")
            slacks[row[0]][row[3]] = float(row[2])
    return slacks


def signoff_slacks(path, kind):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            if row[:2] == ["slack", kind]:
                if len(row) < 6:
                    sys.exit(f"{path}: unreadable slack line")
                slacks[row[5]] = min(float(row[4]), slacks.get(row[5], float("inf")))
    if not slacks:
        sys.exit(f"{path}: no slack lines")
    return slacks


def compare(check, flow, signoff, count, out):
    worst = sorted(signoff, key=signoff.get)[:count]
    missing = [end for end in worst if end not in flow]
    if missing:
        sys.exit(f"{check}: the flow's list lacks {len(missing)} of sign-off's worst endpoints, first {missing[0]}")
    gaps = [flow[end] - signoff[end] for end in worst]
    out.write(f"{check}: sign-off's {count} worst endpoints\n")
    out.write(f"  {'sign-off':>9} {'flow':>9} {'gap':>8}  endpoint\n")
    for end, gap in zip(worst, gaps):
        out.write(f"  {signoff[end]:9.3f} {flow[end]:9.3f} {gap:8.3f}  {end}\n")
    out.write(f"  gap (flow minus sign-off): least {min(gaps):.3f}, mean {statistics.mean(gaps):.3f}, "
              f"most {max(gaps):.3f} ns\n")
    flow_worst = sorted(flow, key=flow.get)[:count]
    unseen = [end for end in flow_worst if end not in signoff]
    if unseen:
        sys.exit(f"{check}: sign-off has no slack for {unseen[0]}")
    shared = len(set(worst) & set(flow_worst))
    out.write(f"  {shared} of the flow's {count} worst endpoints are among sign-off's {count} worst\n")
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint list of flow/endpoints.tcl")
    parser.add_argument("setup", help="sign-off's sta.tsv of the main mode at the slow corner")
    parser.add_argument("hold", help="sign-off's sta.tsv of the main mode at the fast corner")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    flow = flow_slacks(args.flow)
    compare("setup", flow["setup"], signoff_slacks(args.setup, "max"), args.count, sys.stdout)
    compare("hold", flow["hold"], signoff_slacks(args.hold, "min"), args.count, sys.stdout)


if __name__ == "__main__":
    main()
