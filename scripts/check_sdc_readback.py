#!/usr/bin/env python3
"""Judge the sessions that read the hand-off netlist, parasitics and mode constraints back."""

import argparse
import re
import sys

SUMMARY = re.compile(r"^sdc (\w+) (\w+) setup (\S+) hold (\S+) bare (\d+)$")
COMPLAINT = re.compile(r"^(\[WARNING|\[ERROR|Warning|Error)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="log of each session of scripts/sdc_readback.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<16} {'setup ns':>9} {'hold ns':>8}  result"]
    failures = 0
    for path in arguments.logs:
        complaints = []
        summary = None
        try:
            with open(path) as handle:
                for line in handle:
                    if COMPLAINT.match(line):
                        complaints.append(line.strip())
                    match = SUMMARY.match(line.strip())
                    if match:
                        summary = match.groups()
        except OSError as error:
            complaints.append(f"cannot read the log: {error}")
        if summary is None:
            lines.append(f"FAIL  {path}: no result line" + (f", {complaints[0]}" if complaints else ""))
            failures += 1
            continue
        mode, corner, setup, hold, bare = summary
        problems = complaints + ([f"{bare} loaded nets without wires in the SPEF"] if int(bare) else [])
        lines.append(f"{mode:<6} {corner:<16} {float(setup):>9.3f} {float(hold):>8.3f}  "
                     + ("read cleanly" if not problems else "FAIL " + "; ".join(problems[:3])))
        failures += 1 if problems else 0
    lines.append(f"SDC {'PASS' if failures == 0 else 'FAIL'}: {len(arguments.logs)} sessions, {failures} failed")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
