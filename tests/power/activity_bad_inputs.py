#!/usr/bin/env python3
"""Runs the RTL activity analysis and the clock gate lead on their inputs, which must pass, and on broken copies,
each of which must fail with its own message."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WINDOW = "branch_miss"


# BROKEN COPIES
def rename_in_dump(source, target, scope, name, new_name):
    """Renames a variable in every dump scope that matches the scope pattern, below cdu_tb.dut."""
    renamed = 0
    with open(source) as stream, open(target, "w") as output:
        scopes = []
        for line in stream:
            words = line.split()
            if words and words[0] == "$scope":
                scopes.append(words[2])
            elif words and words[0] == "$upscope":
                scopes.pop()
            elif words and words[0] == "$var" and words[4] == name and re.fullmatch(scope, ".".join(scopes[2:])):
                line = line.replace(f" {name} ", f" {new_name} ", 1)
                renamed += 1
            output.write(line)
            if words and words[0] == "$enddefinitions":
                break
        shutil.copyfileobj(stream, output)
    if not renamed:
        sys.exit(f"activity bad inputs: no variable {name} in a scope {scope} of {source}")


def rename_in_netlist(source, target, pattern, replacement):
    text, count = re.subn(pattern, replacement, Path(source).read_text())
    if not count:
        sys.exit(f"activity bad inputs: {pattern} is not in {source}")
    Path(target).write_text(text)


def drop_rows(source, target, instances):
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split("\t", 1)[0] not in instances]
    if len(lines) - len(kept) != len(instances):
        sys.exit(f"activity bad inputs: not every one of {sorted(instances)} is a row of {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(kept))


# RUNS
def analysis(args, folder, vcd=None, netlist=None, power_pattern=None):
    return [sys.executable, str(ROOT / "scripts/rtl_activity.py"), "--log", args.log, "--vcd", str(vcd or args.vcd),
            "--netlist", str(netlist or args.netlist), "--power-pattern", str(power_pattern or args.power_pattern),
            "--slack", args.slack, "--window", WINDOW, "--output", str(folder / "output")]


def gate_lead(args, folder, handoff=None, count=None):
    return ["make", "--no-print-directory", "activity-gates", f"ACTIVITY_DIR={folder}",
            f"ACTIVITY_HANDOFF={handoff or args.handoff}", f"ACTIVITY_GATE_COUNT={count or args.gate_count}",
            f"THREADS={args.threads}"]


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="scratch folder, emptied first")
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--vcd", required=True, help="value dump of the workload run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-pattern", required=True, help="per-instance power tables, {window} in the path")
    parser.add_argument("--slack", required=True)
    parser.add_argument("--handoff", required=True, help="hand-off folder with work/6_final.odb")
    parser.add_argument("--gate-count", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    scratch = args.folder.resolve()
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    results = []
    cases = []

    def expect(name, words, command):
        cases.append(name)
        folder = scratch / name
        folder.mkdir(exist_ok=True)
        log = folder / "run.log"
        status = run(command(folder), log)
        shown = next((line.strip() for line in open(log, errors="replace") if words in line), None)
        if words == "" and status == 0:
            print(f"PASS  {name}: passes on its own inputs")
        elif words and status != 0 and shown:
            print(f"PASS  {name}: {shown}")
        else:
            print(f"FAIL  {name}: exit {status} without \"{words}\", see {log}")
            results.append(name)

    # THE INPUTS AS THEY ARE
    expect("analysis", "", lambda folder: analysis(args, folder))
    expect("gate_lead", "", lambda folder: gate_lead(args, folder))

    # DUMP AND NETLIST
    # The descriptor entries renamed in the dump alone, then in the netlist too, as a renamed bank of a later
    # release would be.
    renamed_dump = scratch / "descriptor_entry.vcd"
    rename_in_dump(args.vcd, renamed_dump, r"u_fill_master\.g_entry\[\d+\]", "desc_entry", "descriptor_entry")
    expect("bank_not_in_dump", "register banks of the netlist with no variable in the dump (32)",
           lambda folder: analysis(args, folder, vcd=renamed_dump))
    renamed_netlist = scratch / "descriptor_entry.v"
    rename_in_netlist(args.netlist, renamed_netlist, r"(u_fill_master\.g_entry\[\d+\]\.)desc_entry",
                      r"\1descriptor_entry")
    expect("candidate_without_bank", r"u_fill_master\.g_entry\[\d+\]\.desc_entry (candidate",
           lambda folder: analysis(args, folder, vcd=renamed_dump, netlist=renamed_netlist))

    # The slot locator's line registers renamed in both, which leaves an entry of ENABLES without a bank.
    locator_dump = scratch / "locator.vcd"
    locator_netlist = scratch / "locator.v"
    rename_in_dump(args.vcd, scratch / "locator_entry.vcd", r"u_slot_locator", "line_entry", "line_record_entry")
    rename_in_dump(scratch / "locator_entry.vcd", locator_dump, r"u_slot_locator", "line_error", "line_record_error")
    rename_in_netlist(args.netlist, locator_netlist, r"u_slot_locator\.line_(entry|error)",
                      r"u_slot_locator.line_record_\1")
    expect("enable_without_bank", r"u_slot_locator\.line_(entry|error) (ENABLES)",
           lambda folder: analysis(args, folder, vcd=locator_dump, netlist=locator_netlist))

    # The fill port's valid renamed at the top of the dump.
    port_dump = scratch / "port.vcd"
    rename_in_dump(args.vcd, port_dump, "", "fill_rvalid", "fill_rvalid_port")
    expect("signal_not_in_dump", "signals that the analysis reads and the dump lacks (1)",
           lambda folder: analysis(args, folder, vcd=port_dump))

    # POWER TABLES
    missing_rows = {"u_fill_master.g_entry[3].desc_entry[0]$_DFFE_PP_", "g_lane[5].u_lane.u_dict_low.u_ram"}
    table = args.power_pattern.format(window=WINDOW)
    drop_rows(table, scratch / "rows" / WINDOW / "instances.tsv", missing_rows)
    expect("rows_not_in_power_table", "flops, clock drivers and macros without a row (2)",
           lambda folder: analysis(args, folder, power_pattern=scratch / "rows" / "{window}" / "instances.tsv"))
    expect("no_power_table", f"window {WINDOW}: no per-instance power table",
           lambda folder: analysis(args, folder, power_pattern=scratch / "none" / "{window}" / "instances.tsv"))

    # CLOCK GATES
    # One gate's output cut from its tree in a copy of the database.
    handoff = scratch / "cut_handoff"
    (handoff / "work").mkdir(parents=True)
    for name in ("cdu_slow_1p08V_125C.spef", "cdu_func.sdc"):
        os.symlink(Path(args.handoff).resolve() / name, handoff / name)
    status = run(["make", "--no-print-directory", "activity-cut-gate", f"ACTIVITY_HANDOFF={args.handoff}",
                  f"CUT_OUTPUT={handoff / 'work' / '6_final.odb'}", "CUT_GATE=u_line_aligner.u_beat_gate.u_cell",
                  f"ACTIVITY_DIR={scratch / 'cut_gate'}"], scratch / "cut_gate.log")
    if status != 0:
        sys.exit(f"activity bad inputs: the gate could not be cut, see {scratch / 'cut_gate.log'}")
    expect("gate_without_flops", "1 clock gates drive no flop: u_line_aligner.u_beat_gate.u_cell",
           lambda folder: gate_lead(args, folder, handoff=handoff))
    expect("gate_count", f"clock gates in the design, expected {args.gate_count + 1}",
           lambda folder: gate_lead(args, folder, count=args.gate_count + 1))

    print(f"{len(cases) - len(results)} passed, {len(results)} failed")
    return 1 if results else 0


if __name__ == "__main__":
    sys.exit(main())
