#!/usr/bin/env python3
"""Power tables by window, unit and kind from the timer's per-instance power, with the report's checks."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# UNIT PARTITION
# Rows are matched in this order and the first match takes the cell, so that no cell counts twice.
def by_cell(pattern):
    expression = re.compile(pattern)
    return lambda name, cell: expression.fullmatch(cell) is not None


def by_name(pattern):
    expression = re.compile(pattern)
    return lambda name, cell: expression.fullmatch(name) is not None


UNIT_RULES = [
    ("dictionary macros", "cell RM_IHPSG13_1P_256x16_c2_bm_bist", by_cell(r"RM_IHPSG13_1P_256x16_c2_bm_bist")),
    ("line macros", "cell RM_IHPSG13_1P_64x64_c2_bm_bist", by_cell(r"RM_IHPSG13_1P_64x64_c2_bm_bist")),
    ("translation entry macros", "cell RM_IHPSG13_1P_256x64_c2_bm_bist",
     by_cell(r"RM_IHPSG13_1P_256x64_c2_bm_bist")),
    ("spare cells", "spare_*", by_name(r"spare_.*")),
    ("clock tree", "clkbuf_*", by_name(r"clkbuf_.*")),
    ("port buffers", "input<n>, output<n>, scan_out_<n>_buffer",
     by_name(r"input\d+|output\d+|scan_out_\d+_buffer")),
    ("repair buffers", "rebuffer<n>, hold<n>, fanout<n>, load_slew<n>, max_cap<n>, split<n>, wire<n>",
     by_name(r"(rebuffer|hold|fanout|load_slew|max_cap|split|wire)\d+")),
] + [
    (f"decode lane {lane}", f"g_lane[{lane}].*", by_name(re.escape(f"g_lane[{lane}].") + ".*")) for lane in range(8)
] + [
    ("slot distributor", "u_slot_locator.g_distributed.u_slot_distributor.*",
     by_name(r"u_slot_locator\.g_distributed\.u_slot_distributor\..*")),
    ("slot locator", "u_slot_locator.*", by_name(r"u_slot_locator\..*")),
    ("line aligner", "u_line_aligner.*", by_name(r"u_line_aligner\..*")),
    ("line assembler", "u_line_assembler.*", by_name(r"u_line_assembler\..*")),
    ("fetch queue", "u_fetch_queue.*", by_name(r"u_fetch_queue\..*")),
    ("line tags", "u_line_tags.*", by_name(r"u_line_tags\..*")),
    ("translation", "u_translation.*", by_name(r"u_translation\..*")),
    ("fill master", "u_fill_master.*", by_name(r"u_fill_master\..*")),
    ("config unit", "u_config_unit.*", by_name(r"u_config_unit\..*")),
    ("memory BIST", "u_memory_bist.*", by_name(r"u_memory_bist\..*")),
    ("ties", "cell sg13g2_tiehi or sg13g2_tielo", by_cell(r"sg13g2_tie(hi|lo)")),
    ("decap", "cell sg13g2_decap_*", by_cell(r"sg13g2_decap_\d+")),
    ("fill", "cell sg13g2_fill_*", by_cell(r"sg13g2_fill_\d+")),
    ("antenna diodes", "cell sg13g2_antenna*", by_cell(r"sg13g2_antenna.*")),
    ("top-level logic", "every other cell", lambda name, cell: True),
]

KIND_ROWS = [
    ("clock network", "clock buffers, inverters and gates, with the switching of the clock nets"),
    ("register internal", "internal power of the flip-flops"),
    ("combinational logic and data nets", "other cells, with the switching of every data net (register and SRAM "
                                          "outputs too)"),
    ("macros", "internal power of the SRAMs"),
    ("leakage", "every cell"),
]

GROUP_NAMES = {"clock": "clock network cells", "register": "flip-flops", "macro": "SRAMs", "logic": "other cells"}


def unit_of(name, cell):
    for label, _, matches in UNIT_RULES:
        if matches(name, cell):
            return label
    raise ReportError(f"no unit row matches {name}")


def read_groups(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    groups = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "group"]:
            raise ReportError(f"{path} has no header")
        for name, cell, group in reader:
            groups[name] = (cell, group)
    if not groups:
        raise ReportError(f"{path} holds no cell")
    return groups


def read_instances(path, groups):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path} is missing or empty")
    # The timer writes DEF names with their escapes, which JSON does not allow.
    rows = json.loads(path.read_text().replace("\\", ""))
    power = {}
    for row in rows:
        power[row["name"]] = (float(row["internal"]), float(row["switching"]), float(row["leakage"]))
    if set(power) != set(groups):
        raise ReportError(f"{path} has {len(power)} cells and the design {len(groups)}, or other names")
    return power


def read_design_total(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            return float(fields[4])
    raise ReportError(f"{path} has no Total line")


def read_annotation(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    counts = {}
    missing = []
    for line in path.read_text().splitlines():
        key, value = line.split(maxsplit=1)
        if key == "missing":
            missing.append(value)
        else:
            counts[key] = int(value)
    if "nets_annotated" not in counts:
        raise ReportError(f"{path} gives no count of annotated nets")
    return counts, missing


def check_pins(path, period_ns):
    """Only clock pins ahead of the gates may keep the timer's own activity, and only where the simulated
    activity of their net is the clock's."""
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    clock_density = 2.0 / period_ns
    clock_pins = 0
    problems = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            if row["origin"] != "clock":
                problems.append(f"{row['pin']} takes {row['origin']} activity")
                continue
            if row["simulated_density_per_ns"] == "-":
                problems.append(f"{row['pin']} is on a clock net that the simulation does not give")
                continue
            density = float(row["simulated_density_per_ns"])
            duty = float(row["simulated_duty"])
            if abs(density - clock_density) > 0.001 * clock_density or abs(duty - 0.5) > 0.001:
                problems.append(f"{row['pin']} takes the clock's activity, and the simulation gives its net "
                                f"{density:.4f} toggles per ns at duty {duty:.3f}")
                continue
            clock_pins += 1
    return clock_pins, problems


def read_activity_summary(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    summary = {}
    for line in path.read_text().splitlines():
        key, value = line.split(maxsplit=1)
        summary[key] = value
    return summary


def read_signoff(path):
    if not path.is_file():
        raise ReportError(f"no sign-off report at {path} to compare with")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise ReportError(f"{path} gives no power_mw")
    return figures


def tables(groups, power):
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    kinds = defaultdict(float)
    components = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    instances = []
    for name, (cell, group) in groups.items():
        internal, switching, leakage = power[name]
        unit = unit_of(name, cell)
        for table, key in ((units, unit), (components, group)):
            table[key][0] += 1
            table[key][1] += internal
            table[key][2] += switching
            table[key][3] += leakage
        if group == "clock":
            kinds["clock network"] += internal + switching
        elif group == "register":
            kinds["register internal"] += internal
            kinds["combinational logic and data nets"] += switching
        elif group == "macro":
            kinds["macros"] += internal
            kinds["combinational logic and data nets"] += switching
        else:
            kinds["combinational logic and data nets"] += internal + switching
        kinds["leakage"] += leakage
        instances.append((name, cell, unit, group, internal, switching, leakage))
    return units, kinds, components, instances


def numeric(value):
    return re.fullmatch(r"[-+]?[\d.]+%?", str(value)) is not None


def text_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    text_columns = [column for column in range(len(headers)) if not all(numeric(row[column]) or row[column] == ""
                                                                       for row in rows)]
    lines = []
    for number, row in enumerate([headers] + rows):
        cells = [str(value).ljust(widths[column]) if column in text_columns else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}%"


def window_report(window, folder, groups, args):
    summary = read_activity_summary(folder / "activity_summary.txt")
    counts, missing = read_annotation(folder / "annotation.txt")
    if missing or counts.get("nets_without_activity", 0):
        raise ReportError(f"{window}: {len(missing)} nets find no activity, such as {', '.join(missing[:5])}")
    clock_pins, problems = check_pins(folder / "pins_not_annotated.tsv", args.period_ns)
    if problems:
        raise ReportError(f"{window}: {len(problems)} pins take a default activity, such as " + "; ".join(problems[:5]))
    power = read_instances(folder / "instances.json", groups)
    total = sum(sum(values) for values in power.values())
    # The timer's design total leaves out a few microwatts that its per-cell figures hold, so the two are only
    # held to 0.01%.
    design_total = read_design_total(folder / "design.txt")
    if abs(total - design_total) > 1e-4 * design_total:
        raise ReportError(f"{window}: the cells add up to {total} W and the timer's total is {design_total} W")

    units, kinds, components, instances = tables(groups, power)
    for label, table in (("unit", sum(row[1] + row[2] + row[3] for row in units.values())),
                         ("kind", sum(kinds.values())),
                         ("component", sum(row[1] + row[2] + row[3] for row in components.values()))):
        if abs(table - total) > 1e-9 * total:
            raise ReportError(f"{window}: the rows by {label} add up to {table} W, not {total} W")

    internal = sum(values[0] for values in power.values())
    switching = sum(values[1] for values in power.values())
    leakage = sum(values[2] for values in power.values())
    lines = [f"Window {window}: {float(summary['start_ns']):.1f} to {float(summary['end_ns']):.1f} ns, "
             f"{float(summary['cycles']):.1f} cycles",
             "",
             f"Total {milliwatts(total)} mW (internal {milliwatts(internal)}, switching {milliwatts(switching)}, "
             f"leakage {milliwatts(leakage)})",
             f"Activity: {counts['nets_annotated']} nets from the simulation, {summary['toggles']} toggles; "
             f"{counts.get('pins_user', 0)} pins take it, {clock_pins} clock pins ahead of the clock gates keep "
             f"the clock's own activity, which the simulation matches, and {counts.get('pins_without_net', 0)} "
             f"output pins without a net take none"]

    comparison = None
    if window == args.signoff_window:
        figures = read_signoff(args.signoff_report)
        reference = float(figures["power_mw"])
        difference = total * 1e3 - reference
        comparison = (reference, difference, 100 * difference / reference)
        lines.append(f"Sign-off power_mw {reference:.3f} mW ({args.signoff_report}), difference "
                     f"{difference:+.3f} mW ({comparison[2]:+.2f}%), limit {args.tolerance:g}%")
        if abs(comparison[2]) > args.tolerance:
            raise ReportError(f"{window}: {total * 1e3:.3f} mW lies {comparison[2]:+.2f}% from sign-off's "
                              f"{reference:.3f} mW")
        lines.append("")
        rows = [["total", f"{reference:.3f}", milliwatts(total)]]
        for key, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
            if f"{key}_power_mw" in figures:
                rows.append([key, f"{float(figures[key + '_power_mw']):.3f}", milliwatts(value)])
        lines += text_table(["Against sign-off (mW)", "Sign-off", "This report"], rows)

    lines += ["", "By unit"]
    unit_rows = []
    for label, rule, _ in UNIT_RULES:
        number, unit_internal, unit_switching, unit_leakage = units.get(label, [0, 0.0, 0.0, 0.0])
        unit_total = unit_internal + unit_switching + unit_leakage
        unit_rows.append([label, rule, number, milliwatts(unit_internal), milliwatts(unit_switching),
                          milliwatts(unit_leakage), milliwatts(unit_total), share(unit_total, total)])
    lines += text_table(["Row", "Rule (first match)", "Cells", "Internal", "Switching", "Leakage", "Total (mW)",
                         "Share"], unit_rows)

    lines += ["", "By kind"]
    kind_rows = [[label, rule, milliwatts(kinds[label]), share(kinds[label], total)] for label, rule in KIND_ROWS]
    lines += text_table(["Kind", "Contents", "Power (mW)", "Share"], kind_rows)

    lines += ["", "Switching against internal power"]
    component_rows = []
    for group in ("clock", "register", "macro", "logic"):
        number, part_internal, part_switching, part_leakage = components.get(group, [0, 0.0, 0.0, 0.0])
        component_rows.append([GROUP_NAMES[group], number, milliwatts(part_internal), milliwatts(part_switching),
                               milliwatts(part_leakage), milliwatts(part_internal + part_switching + part_leakage)])
    component_rows.append(["total", len(groups), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                           milliwatts(total)])
    component_rows.append(["share", "", share(internal, total), share(switching, total), share(leakage, total),
                           "100.0%"])
    lines += text_table(["Cells", "Count", "Internal", "Switching", "Leakage", "Total (mW)"], component_rows)

    outputs = {
        "units.csv": [["row", "rule", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]] +
                     [row[:7] for row in unit_rows],
        "kinds.csv": [["kind", "contents", "power_mw"]] + [row[:3] for row in kind_rows],
        "components.csv": [["cells", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]] +
                          component_rows[:-1],
    }
    return lines, outputs, instances, total, comparison


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="the release's power folder")
    parser.add_argument("--release", required=True)
    parser.add_argument("--window", action="append", required=True)
    parser.add_argument("--signoff-report", required=True, type=Path)
    parser.add_argument("--signoff-window", default="branch_miss")
    parser.add_argument("--tolerance", type=float, default=3.0, help="percent")
    parser.add_argument("--period-ns", type=float, default=6.25)
    parser.add_argument("--source", action="append", default=[], help="NAME=PATH lines for the report's head")
    args = parser.parse_args()

    report = args.folder / "report.txt"
    written = [report, args.folder / "totals.csv"] + [args.folder / window / name for window in args.window
                                                     for name in ("units.csv", "kinds.csv", "components.csv",
                                                                  "instances.tsv")]
    for path in written:
        path.unlink(missing_ok=True)

    try:
        if args.signoff_window not in args.window:
            raise ReportError(f"window {args.signoff_window}, which sign-off measures, is not among the windows")
        groups = read_groups(args.folder / "groups.tsv")
        results = {window: window_report(window, args.folder / window, groups, args) for window in args.window}
    except (ReportError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  power report: {error}")
        return 1

    lines = [f"Power of release {args.release} at the typical corner (typ_1p20V_25C)", ""]
    lines += [f"{source.split('=', 1)[0]}: {source.split('=', 1)[1]}" for source in args.source]
    totals = [["window", "start_ns", "end_ns", "total_mw", "signoff_mw", "difference_percent"]]
    for window in args.window:
        window_lines, outputs, instances, total, comparison = results[window]
        lines += ["", ""] + window_lines
        summary = read_activity_summary(args.folder / window / "activity_summary.txt")
        totals.append([window, summary["start_ns"], summary["end_ns"], milliwatts(total),
                       f"{comparison[0]:.3f}" if comparison else "", f"{comparison[2]:.2f}" if comparison else ""])
        for name, rows in outputs.items():
            with open(args.folder / window / name, "w", newline="") as stream:
                csv.writer(stream).writerows(rows)
        with open(args.folder / window / "instances.tsv", "w") as stream:
            stream.write("instance\tcell\tunit\tkind\tinternal_w\tswitching_w\tleakage_w\n")
            for name, cell, unit, group, internal, switching, leakage in instances:
                stream.write(f"{name}\t{cell}\t{unit}\t{group}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\n")
    with open(args.folder / "totals.csv", "w", newline="") as stream:
        csv.writer(stream).writerows(totals)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
