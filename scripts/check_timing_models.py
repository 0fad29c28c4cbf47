#!/usr/bin/env python3
"""Compare the port timing of each corner's timing model with the routed block's own timing at that corner."""

import argparse
import math
import re
import sys
from collections import defaultdict

INTERFACES = re.compile(r"^(fetch_req|fetch_rsp|fill_ar|fill_r|cfg_in|cfg_out|rst_n|scan_en|scan_in|scan_out)")


class ReadbackError(Exception):
    pass


def read_slacks(path):
    # Period, uncertainties and {port: (direction, setup slack, hold slack)}, with None for a port without a path
    header = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["period"] and len(words) == 2:
                header["period"] = float(words[1])
            elif words[:1] == ["uncertainty"] and len(words) == 3:
                header[words[1]] = float(words[2])
            elif words[:1] in (["input"], ["output"]) and len(words) == 4:
                slacks = [None if value == "INF" else float(value) for value in words[2:]]
                if any(value is not None and not math.isfinite(value) for value in slacks):
                    raise ReadbackError(f"{path}:{number}: slack out of range")
                ports[words[1]] = (words[0], *slacks)
            else:
                raise ReadbackError(f"{path}:{number}: cannot read '{line.strip()}'")
    if set(header) != {"period", "setup", "hold"} or not ports:
        raise ReadbackError(f"{path}: period, uncertainties or ports missing")
    return header, ports


def port_times(header, direction, setup_slack, hold_slack):
    # Input setup and hold requirement, or the latest and earliest clock-to-output, from the clock pin, in ns
    period = header["period"]
    late = None if setup_slack is None else period - header["setup"] - setup_slack
    if hold_slack is None:
        early = None
    elif direction == "input":
        early = -hold_slack - header["hold"]
    else:
        early = hold_slack + header["hold"]
    return late, early


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def shown(value):
    return "no path" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "MODEL"), required=True,
                        help="corner name and the port slacks of the block and of the model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a port's slack, ns")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"Tolerance {arguments.tolerance * 1000:.1f} ps on every port's setup and hold slack.", ""]
    lines.append(f"{'corner':<16} {'ports':<14} {'n':>4}  {'setup or late':>21}  {'hold or early':>21}  "
                 f"{'difference ps':>13}")
    lines.append(f"{'':<16} {'':<14} {'':>4}  {'block':>10} {'model':>10}  {'block':>10} {'model':>10}  "
                 f"{'late':>6} {'early':>6}")
    failures = []
    for corner, block_path, model_path in arguments.corner:
        block_header, block = read_slacks(block_path)
        model_header, model = read_slacks(model_path)
        if block_header != model_header:
            failures.append(f"{corner}: constraints differ, {block_header} against {model_header}")
        if set(block) != set(model):
            failures.append(f"{corner}: ports differ, block only {sorted(set(block) - set(model))[:5]}, "
                            f"model only {sorted(set(model) - set(block))[:5]}")
        groups = defaultdict(list)
        for port in sorted(set(block) & set(model)):
            match = INTERFACES.match(port)
            if not match:
                failures.append(f"{corner}: port {port} belongs to no interface")
                continue
            groups[(match.group(1), block[port][0])].append(port)
        for (interface, direction), ports in sorted(groups.items()):
            times = {"block": [], "model": []}
            largest = [0.0, 0.0]
            for port in ports:
                for side, table in (("block", block), ("model", model)):
                    times[side].append(port_times(block_header, *table[port]))
                for index in (1, 2):
                    ours, theirs = block[port][index], model[port][index]
                    if (ours is None) != (theirs is None):
                        failures.append(f"{corner}: {port} has a path on one side only")
                    elif ours is not None:
                        difference = abs(ours - theirs)
                        largest[index - 1] = max(largest[index - 1], difference)
                        if difference > arguments.tolerance:
                            failures.append(f"{corner}: {port} differs by {difference * 1000:.1f} ps")
            late_pick, early_pick = (max, max) if direction == "input" else (max, min)
            row = [worst([late for late, early in times[side]], late_pick) for side in ("block", "model")]
            row += [worst([early for late, early in times[side]], early_pick) for side in ("block", "model")]
            lines.append(f"{corner:<16} {interface + '* ' + direction[:3]:<14} {len(ports):>4}  "
                         f"{shown(row[0]):>10} {shown(row[1]):>10}  {shown(row[2]):>10} {shown(row[3]):>10}  "
                         f"{largest[0] * 1000:>6.1f} {largest[1] * 1000:>6.1f}")
    lines.append("")
    lines.append("Inputs: setup and hold requirement at the pin; outputs: latest and earliest clock-to-output; "
                 "all in ns from the clock edge at the clk pin, with the constraints' 5% OCV and without their "
                 "uncertainty.")
    lines.extend(f"FAIL  {failure}" for failure in failures[:20])
    if len(failures) > 20:
        lines.append(f"FAIL  and {len(failures) - 20} more")
    lines.append(f"TIMING MODELS {'PASS' if not failures else 'FAIL'}: {len(failures)} differences beyond the "
                 f"tolerance or unmatched")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ReadbackError, ValueError) as error:
        print(f"TIMING MODELS FAIL: the check could not run: {error!r}")
        sys.exit(2)
