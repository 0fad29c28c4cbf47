#!/usr/bin/env python3
"""Runs the grid current density check on a small grid, which must pass, and on broken copies, which must fail."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "grid_em.py"
HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
          "Current")

# SMALL GRID
# Each net has a south and a west tap on a TopMetal1 strap, a Metal5 strap, a stack down to a Metal1 rail and
# one cell. The south tap gives 0.06 mA and the west tap 0.04 mA, the 0.1 mA of 0.12 mW at 1.2 V.
OFFSETS = {"VDD": 0, "VSS": 20}


def shapes(offset):
    o = offset * 1000
    net = "VDD" if offset == 0 else "VSS"
    return [
        "tap\t%s\tTopMetal1\t%d\t0\t%d\t10000" % (net, 195000 + o, 205000 + o),
        "tap\t%s\tTopMetal1\t0\t%d\t10000\t%d" % (net, 195000 + o, 205000 + o),
        "wire\t%s\tTopMetal1\t%d\t0\t%d\t300000" % (net, 195000 + o, 205000 + o),
        "wire\t%s\tTopMetal1\t0\t%d\t300000\t%d" % (net, 195000 + o, 205000 + o),
        "wire\t%s\tMetal5\t0\t%d\t300000\t%d" % (net, 99000 + o, 101000 + o),
        "via\t%s\tTopVia1\tMetal5\tTopMetal1\t%d\t%d\t%d\t%d\t4" % (net, 195000 + o, 99000 + o, 205000 + o,
                                                                    101000 + o),
        "wire\t%s\tMetal1\t0\t%d\t300000\t%d" % (net, 99780 + o, 100220 + o),
        "via\t%s\tVia4\tMetal4\tMetal5\t99240\t%d\t100760\t%d\t4" % (net, 99780 + o, 100220 + o),
        "via\t%s\tVia3\tMetal3\tMetal4\t99240\t%d\t100760\t%d\t4" % (net, 99780 + o, 100220 + o),
        "via\t%s\tVia2\tMetal2\tMetal3\t99240\t%d\t100760\t%d\t4" % (net, 99780 + o, 100220 + o),
        "via\t%s\tVia1\tMetal1\tMetal2\t99240\t%d\t100760\t%d\t4" % (net, 99780 + o, 100220 + o),
        "pin\t%s\tMetal1\t49000\t%d\t51000\t%d\tcell_1\tCORE" % (net, 99780 + o, 100600 + o),
    ]


def currents(offset):
    y = 100.0 + offset
    x = 200.0 + offset
    rows = [
        ("TopMetal1", x, 5.0, "TopMetal1", x, y, 0.06e-3),
        ("TopMetal1", 5.0, x, "TopMetal1", x, x, 0.04e-3),
        ("TopMetal1", x, x, "TopMetal1", x, y, 0.04e-3),
        ("Metal5", x, y, "TopMetal1", x, y, 0.1e-3),
        ("Metal5", x, y, "Metal5", 100.0, y, 0.1e-3),
        ("Metal4", 100.0, y, "Metal5", 100.0, y, 0.1e-3),
        ("Metal3", 100.0, y, "Metal4", 100.0, y, 0.1e-3),
        ("Metal2", 100.0, y, "Metal3", 100.0, y, 0.1e-3),
        ("Metal1", 100.0, y, "Metal2", 100.0, y, 0.1e-3),
        ("Metal1", 100.0, y, "Metal1", 50.0, y, 0.1e-3),
        ("Metal1", 50.0, y, "Metal1", 50.2, y + 0.5, 0.1e-3),
    ]
    return [",".join(str(value) if isinstance(value, str) else "%.4f" % value for value in row[:6]) +
            ",%.3e" % row[6] for row in rows]


def write_grid(folder):
    if folder.exists():
        shutil.rmtree(folder)
    run = folder / "run"
    (run / "ir").mkdir(parents=True)
    lines = ["dbu\t1000"]
    for offset in OFFSETS.values():
        lines += shapes(offset)
    lines += ["clock_segment\tclk\tMetal2\t200", "clock_segment\tclk\tVia1\t1"]
    (folder / "shapes.tsv").write_text("\n".join(lines) + "\n")
    (folder / "clock_nets").write_text("clk\n")
    (folder / "clock_caps").write_text("Net clk\n Pin capacitance: 0.010000-0.011000\n Wire capacitance: 0.020000\n"
                                       " Total capacitance: 0.030000-0.031000\n")
    config = "[power]\n"
    for net, offset in OFFSETS.items():
        config += 'sources.%s = [["TopMetal1", %.2f, 5.0], ["TopMetal1", 5.0, %.2f]]\n' % (net, 200.0 + offset,
                                                                                         200.0 + offset)
        (run / "ir" / ("%s.current.csv" % net)).write_text("\n".join([HEADER] + currents(offset)) + "\n")
    (folder / "feeding.toml").write_text(config)
    report = {"checks": {"power": {"status": "pass"}, "ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.100 % (at most 5), 1.2 mV at cell_1 (50.0, 100.0)"},
        {"name": "drop/VSS", "status": "pass", "text": "0.100 % (at most 5), 1.2 mV at cell_1 (50.0, 120.0)"},
    ]}}, "figures": {"power_mw": 0.12}}
    (run / "report.json").write_text(json.dumps(report))




def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit("bad input set-up: %r not in %s" % (old, path))
    path.write_text(text.replace(old, new, 1))


def run_check(folder):
    command = [sys.executable, str(CHECK), "--shapes", str(folder / "shapes.tsv"),
               "--clock-nets", str(folder / "clock_nets"), "--clock-caps", str(folder / "clock_caps"),
               "--feeding", "all:%s:%s" % (folder / "feeding.toml", folder / "run")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BROKEN COPIES
# name, edit, text that the failure must contain
CASES = [
    ("segment_over_limit", lambda f: edit(f / "run/ir/VDD.current.csv", "Metal1,100.0000,100.0000,Metal1,50.0000,"
                                                                         "100.0000,1.000e-04",
                                          "Metal1,100.0000,100.0000,Metal1,50.0000,100.0000,4.000e-04"),
     "VDD Metal1 at (75.00, 100.00): 0.5000 mA over 0.440 mA"),
    ("via_over_limit", lambda f: edit(f / "run/ir/VSS.current.csv", "Metal3,100.0000,120.0000,Metal4,100.0000,"
                                                                    "120.0000,1.000e-04",
                                      "Metal3,100.0000,120.0000,Metal4,100.0000,120.0000,1.400e-03"),
     "VSS Via3 at (100.00, 120.00)"),
    ("unknown_layer", lambda f: edit(f / "run/ir/VDD.current.csv", "Metal5,200.0000,100.0000,Metal5",
                                     "Metal9,200.0000,100.0000,Metal9"),
     "layer Metal9 has no current limit"),
    ("unknown_via_layer", lambda f: edit(f / "shapes.tsv", "via\tVSS\tVia2\t", "via\tVSS\tVia7\t"),
     "via layer Via7 has no current limit"),
    ("missing_current_file", lambda f: (f / "run/ir/VSS.current.csv").unlink(), "VSS.current.csv is missing"),
    ("unparsed_current_line", lambda f: edit(f / "run/ir/VDD.current.csv", ",1.000e-04\n", ",one\n"),
     "unparsed line"),
    ("segment_on_no_shape", lambda f: edit(f / "run/ir/VDD.current.csv", "Metal1,50.0000,100.0000,Metal1,50.2000",
                                           "Metal1,50.0000,100.0000,Metal1,150.2000"),
     "lies on no drawn shape"),
    ("width_not_found", lambda f: edit(f / "shapes.tsv", "wire\tVDD\tMetal1\t0\t99780\t300000\t100220",
                                       "wire\tVDD\tMetal1\t0\t99950\t300000\t100050"),
     "below the table's smallest width"),
    ("via_not_in_layout", lambda f: edit(f / "shapes.tsv", "via\tVDD\tVia2\tMetal2\tMetal3\t99240\t99780\t100760",
                                         "via\tVDD\tVia2\tMetal2\tMetal3\t109240\t99780\t110760"),
     "Via2 connection at (100.000, 100.000) lies in no via"),
    ("feeding_not_run", lambda f: (f / "run/report.json").unlink(), "the feeding did not run"),
    ("ir_item_error", lambda f: edit(f / "run/report.json", '"status": "pass", "text": "0.100 % (at most 5), 1.2 mV '
                                                            'at cell_1 (50.0, 120.0)"',
                                     '"status": "error", "text": "power.sources: lies on no wire of VSS"'),
     "ir item drop/VSS"),
    ("power_not_passed", lambda f: edit(f / "run/report.json", '"power": {"status": "pass"}',
                                        '"power": {"status": "fail"}'),
     "the power check did not pass"),
    ("source_on_no_tap", lambda f: edit(f / "feeding.toml", '["TopMetal1", 5.0, 220.00]', '["TopMetal1", 5.0, 260.0]'),
     "is on 0 tap pins"),
    ("tap_currents_short", lambda f: edit(f / "run/report.json", '"power_mw": 0.12', '"power_mw": 0.24'),
     "the tap currents add up to 0.10 mA, not the 0.20 mA"),
    ("clock_over_limit", lambda f: edit(f / "clock_caps", "Wire capacitance: 0.020000", "Wire capacitance: 3.000000"),
     "clock net clk: 0.5781 mA over 0.400 mA"),
    ("clock_report_missing", lambda f: (f / "clock_caps").write_text(""), "0 net reports for 1 clock nets"),
    ("unparsed_shape_line", lambda f: edit(f / "shapes.tsv", "dbu\t1000", "dbu\tthousand"), "unparsed line"),
]


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "grid_em_bad_inputs"
    wrong = 0
    write_grid(folder)
    status, output = run_check(folder)
    if status != 0 or "GRID EM PASS" not in output:
        print("FAIL  good_grid: the check failed on the small grid\n" + output)
        wrong += 1
    else:
        print("PASS  good_grid: passes")
    for name, change, expected in CASES:
        write_grid(folder)
        change(folder)
        status, output = run_check(folder)
        if status == 1 and "GRID EM FAIL" in output and expected in output:
            print("PASS  %s: fails with '%s'" % (name, expected))
        else:
            print("FAIL  %s: expected a failure with '%s', got exit %d:\n%s" % (name, expected, status, output))
            wrong += 1
    print("%d bad inputs and the small grid, %d wrong" % (len(CASES), wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
