#!/usr/bin/env python3
"""Run-time copies of the SRAM Liberty files for power analysis, with the read data arc made combinational."""

import argparse
import re
import sys
from pathlib import Path

# The kit draws the read data as a rising_edge arc from A_CLK on a cell that has no flip-flop group. The timer's
# power analysis then treats A_DOUT as a register output, finds no function to derive its activity from and drops
# the simulated activity on the read data nets, so their switching and the data pin power of the capturing flops
# count as zero. A combinational arc from A_CLK would carry the clock onto those nets, where the timer uses the
# clock's activity instead. The copy therefore draws the same tables as a combinational arc from A_MEN.
READ_ARC = re.compile(r'(related_pin\s*:\s*)"A_CLK"(\s*;\s*timing_type\s*:\s*)rising_edge(\s*;)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+", type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    for library in args.libraries:
        text = library.read_text()
        changed, count = READ_ARC.subn(r'\1"A_MEN"\2combinational\3', text)
        if count != 1:
            print(f"FAIL  {library.name}: {count} read data arcs from A_CLK, expected one")
            return 1
        (args.output / library.name).write_text(changed)
        print(f"liberty: {library.name} with its read data arc from A_MEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
