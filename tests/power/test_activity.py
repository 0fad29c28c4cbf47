#!/usr/bin/env python3
"""Toggle counts, static probabilities and window coverage of the activity converter on small dumps."""

import sys
import tempfile
from pathlib import Path

# The converter is imported from scripts/, and no bytecode is left beside it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import power_activity  # noqa: E402

HEADER = """$timescale 1 ns $end
$scope module cdu_tb $end
$var wire 1 ! clk $end
$scope module dut $end
$var wire 1 " a $end
$var wire 3 # bus [2:0] $end
$var wire 1 $ alias_one $end
$var wire 1 $ alias_two $end
$var wire 1 % late $end
$upscope $end
$upscope $end
$enddefinitions $end
"""

# a: 0, then 1 at 10, 0 at 20, 1 at 40. bus: 101, then 011 at 15 (left-extended from b11). alias: 1 at 12.
# late: changes exactly at the window's start (5), which belongs to the state before the window.
BODY = """#0
$dumpvars
0"
b101 #
0$
0%
$end
#5
1%
#10
1"
#12
1$
#15
b11 #
#20
0"
#40
1"
#60
$dumpoff
x"
bx #
x$
x%
$end
#100
$dumpon
0"
b0 #
0$
0%
$end
#120
1"
#130
$dumpoff
x"
bx #
x$
x%
$end
"""

# bus[2] is unknown until 10 and rises at 20, bus[1] is unknown from 10 to 20 between zeros.
UNKNOWN = """#0
$dumpvars
0"
bx0x #
0$
0%
$end
#10
1"
b0x0 #
#20
b100 #
#50
$dumpoff
x"
bx #
x$
x%
$end
"""


def run(body, spans):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "dump.vcd"
        path.write_text(HEADER + body)
        names, windows = power_activity.count(path, "cdu_tb.dut", spans)
    return names, {window.name: window for window in windows}


def main():
    results = []

    def check(label, condition):
        results.append(condition)
        print(("PASS  " if condition else "FAIL  ") + label)

    names, windows = run(BODY, [("first", 5, 40), ("off", 70, 80), ("second", 100, 125)])
    index = {name: number for number, name in enumerate(names)}
    first = windows["first"]
    check("the scope's nets only, vector bits and aliases apart",
          sorted(names) == sorted(["a", "bus[2]", "bus[1]", "bus[0]", "alias_one", "alias_two", "late"]))
    check("toggles after the start and up to the end count", first.toggles[index["a"]] == 3)
    check("time at one over the window", abs(first.high[index["a"]] / 35e3 - 10 / 35) < 1e-9)
    check("a change at the window's start is the state it starts in",
          first.toggles[index["late"]] == 0 and first.high[index["late"]] == 35e3)
    check("each bit of a vector, left-extended with zeros",
          [first.toggles[index[f"bus[{bit}]"]] for bit in (2, 1, 0)] == [1, 1, 0])
    check("variables that share a code both change",
          first.toggles[index["alias_one"]] == 1 and first.toggles[index["alias_two"]] == 1)
    check("a window inside the dump is covered", first.covered and windows["second"].covered)
    check("a window where the dump is off is not covered", not windows["off"].covered)
    check("the values written when the dump turns off and on are no toggles",
          windows["second"].toggles[index["a"]] == 1 and windows["second"].unknown[index["a"]] == 0)

    names, windows = run(UNKNOWN, [("window", 0, 40)])
    index = {name: number for number, name in enumerate(names)}
    window = windows["window"]
    check("an unknown bit is timed as unknown", window.unknown[index["bus[2]"]] == 10e3)
    check("x to a known value is no toggle, and the next change is one", window.toggles[index["bus[2]"]] == 1)
    check("0 to x to 0 is no toggle", window.toggles[index["bus[1]"]] == 0 and window.unknown[index["bus[1]"]] == 10e3)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
