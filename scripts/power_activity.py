#!/usr/bin/env python3
"""Toggle counts and static probabilities per net and window, from the value dump of a gate-level run."""

import argparse
import re
import sys
from pathlib import Path


class ActivityError(Exception):
    pass


def read_figures(log_path):
    figures = {}
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    return figures


def window_edges(figures, name):
    try:
        return float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"])
    except KeyError:
        raise ActivityError(f"the run prints no FIGURE {name}_start_ns and {name}_end_ns") from None


def plain_name(reference):
    # Escaped identifiers keep their backslash in the dump.
    return reference[1:] if reference.startswith("\\") else reference


def read_header(stream, scope):
    """Maps each identifier code in the scope to the bit names of every variable that shares it, most
    significant bit first."""
    codes = {}
    path = []
    timescale_ps = None
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale_ps = timescale_to_ps(" ".join(w for w in words if w != "$end"))
            pending_timescale = False
        elif words[0] == "$timescale":
            rest = " ".join(w for w in words[1:] if w != "$end")
            if rest:
                timescale_ps = timescale_to_ps(rest)
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            width = int(words[2])
            code = words[3]
            name = plain_name(words[4])
            if width == 1:
                bits = [name if len(words) < 7 or not words[5].startswith("[") else name + words[5]]
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    raise ActivityError(f"vector {name} has no range in the dump")
                left, right = int(match.group(1)), int(match.group(2))
                step = -1 if left >= right else 1
                bits = [f"{name}[{index}]" for index in range(left, right + step, step)]
            codes.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        raise ActivityError("the dump gives no timescale")
    return codes, timescale_ps


def timescale_to_ps(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not match:
        raise ActivityError(f"unread timescale '{text}'")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


class Window:
    def __init__(self, name, start_ps, end_ps, bits):
        self.name = name
        self.start = start_ps
        self.end = end_ps
        self.toggles = [0] * bits
        self.high = [0.0] * bits
        self.low = [0.0] * bits
        self.unknown = [0.0] * bits
        self.covered = False


def count(dump_path, scope, spans):
    """One pass over the dump. Each bit keeps its value, the time since which it holds it and its last binary
    value, so that 0 to x to 1 is one toggle and 0 to x to 0 none. A toggle counts for a window when it falls
    after the window's start and no later than its end."""
    with open(dump_path) as stream:
        codes, timescale_ps = read_header(stream, scope)
        if not codes:
            raise ActivityError(f"the dump holds no net of scope {scope}")
        names = []
        slots = {}
        for code, variables in codes.items():
            for bits in variables:
                slots.setdefault(code, []).append(list(range(len(names), len(names) + len(bits))))
                names.extend(bits)
        size = len(names)
        windows = [Window(name, start_ns * 1e3, end_ns * 1e3, size) for name, start_ns, end_ns in spans]
        value = ["x"] * size
        since = [0.0] * size
        last_binary = [None] * size
        dumping = False
        on_since = 0.0
        now = 0.0
        section = None

        def close(index):
            start = since[index]
            for window in windows:
                low = max(start, window.start)
                high = min(now, window.end)
                if high > low:
                    held = value[index]
                    if held == "1":
                        window.high[index] += high - low
                    elif held == "0":
                        window.low[index] += high - low
                    else:
                        window.unknown[index] += high - low
            since[index] = now

        def change(index, new):
            if section == "off" or new == value[index]:
                return
            if dumping:
                close(index)
            if new in "01":
                if last_binary[index] is not None and last_binary[index] != new:
                    for window in windows:
                        if window.start < now <= window.end:
                            window.toggles[index] += 1
                last_binary[index] = new
            value[index] = new

        for line in stream:
            head = line[:1]
            if head == "#":
                now = int(line[1:]) * timescale_ps
            elif head in ("0", "1", "x", "z", "X", "Z"):
                for indices in slots.get(line[1:].strip(), ()):
                    change(indices[0], head if head in "01" else "x")
            elif head in ("b", "B"):
                bits, code = line[1:].split()
                bits = bits.lower()
                fill = "0" if bits[0] == "1" else bits[0]
                for indices in slots.get(code, ()):
                    for index, bit in zip(indices, bits.rjust(len(indices), fill)):
                        change(index, bit if bit in "01" else "x")
            elif head == "$":
                word = line.split()[0]
                if word == "$dumpoff":
                    if dumping:
                        for index in range(size):
                            close(index)
                        for window in windows:
                            if on_since <= window.start and now >= window.end:
                                window.covered = True
                    dumping = False
                    section = "off"
                elif word in ("$dumpon", "$dumpvars", "$dumpall"):
                    section = "on"
                elif word == "$end":
                    if section == "on" and not dumping:
                        dumping = True
                        on_since = now
                        since[:] = [now] * size
                    section = None
            elif head in ("r", "R", "\n", ""):
                continue
            else:
                raise ActivityError(f"unread dump line '{line.strip()[:60]}'")

        # A dump that ends while on covers up to its last time stamp.
        if dumping:
            for index in range(size):
                close(index)
            for window in windows:
                if on_since <= window.start and now >= window.end:
                    window.covered = True
    return names, windows


def summarize(window, names, period_ns):
    length = window.end - window.start
    unknown = [name for index, name in enumerate(names) if window.unknown[index] > 0]
    clock = names.index("clk") if "clk" in names else None
    return {"window": window.name, "start_ns": window.start / 1e3, "end_ns": window.end / 1e3,
            "cycles": length / 1e3 / period_ns, "nets": len(names), "toggles": sum(window.toggles),
            "clock_toggles": window.toggles[clock] if clock is not None else 0, "unknown_nets": len(unknown),
            "unknown_examples": unknown[:5]}


def write_window(window, names, summary, folder):
    folder.mkdir(parents=True, exist_ok=True)
    length_ns = (window.end - window.start) / 1e3
    with open(folder / "activity.tsv", "w") as out:
        out.write(f"# window {window.name} {window.start / 1e3:.3f} {window.end / 1e3:.3f} ns\n")
        out.write("net\ttoggles\tdensity_per_ns\tduty\n")
        for index, name in enumerate(names):
            duty = window.high[index] / (window.high[index] + window.low[index])
            out.write(f"{name}\t{window.toggles[index]}\t{window.toggles[index] / length_ns:.9g}\t{duty:.9g}\n")
    with open(folder / "activity_summary.txt", "w") as out:
        for key in ("window", "start_ns", "end_ns", "cycles", "nets", "toggles", "clock_toggles"):
            out.write(f"{key} {summary[key]}\n")


def window_list(args):
    figures = read_figures(args.log)
    edges = []
    for name in args.window:
        edges.extend(window_edges(figures, name))
    print(",".join(str(edge) for edge in edges))
    return 0


def activity(args):
    for path in (args.dump, args.log):
        if not path.is_file():
            raise ActivityError(f"{path} does not exist")
        if path.stat().st_size == 0:
            raise ActivityError(f"{path} is empty")

    # The windows that the dumping run prints must be those that the dump was asked to cover.
    figures = read_figures(args.log)
    used = [float(text) for text in args.edges.split(",")]
    if len(used) != 2 * len(args.window):
        raise ActivityError(f"{len(args.window)} windows named and {len(used)} edges given")
    spans = []
    for number, name in enumerate(args.window):
        start_ns, end_ns = window_edges(figures, name)
        if abs(used[2 * number] - start_ns) > 1e-6 or abs(used[2 * number + 1] - end_ns) > 1e-6:
            raise ActivityError(f"window {name} of the dumping run ({start_ns} to {end_ns} ns) is not the one that "
                                f"the dump was asked to cover")
        if end_ns <= start_ns:
            raise ActivityError(f"window {name} ends at {end_ns} ns, not after its start at {start_ns} ns")
        spans.append((name, start_ns, end_ns))

    names, windows = count(args.dump, args.scope, spans)
    failed = False
    for window in windows:
        if not window.covered:
            print(f"FAIL  {window.name}: the dump does not cover {window.start / 1e3:g} to {window.end / 1e3:g} ns")
            failed = True
            continue
        summary = summarize(window, names, args.period_ns)
        print(f"activity: {window.name} {summary['start_ns']:.1f} to {summary['end_ns']:.1f} ns, "
              f"{summary['cycles']:.1f} cycles, {summary['nets']} nets, {summary['toggles']} toggles, "
              f"{summary['clock_toggles']} on clk")
        if summary["clock_toggles"] == 0:
            print(f"FAIL  {window.name}: the clock does not toggle in the window")
            failed = True
        elif summary["unknown_nets"]:
            print(f"FAIL  {window.name}: {summary['unknown_nets']} nets are unknown for part of the window, such as "
                  f"{', '.join(summary['unknown_examples'])}")
            failed = True
        else:
            write_window(window, names, summary, args.output / window.name)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    edges = commands.add_parser("edges", help="print the start and end of each window as the run gives them")
    edges.add_argument("--log", required=True, type=Path)
    edges.add_argument("--window", action="append", required=True)
    edges.set_defaults(run=window_list)

    counts = commands.add_parser("count", help="count toggles and time at one in each window of a dump")
    counts.add_argument("--dump", required=True, type=Path)
    counts.add_argument("--log", required=True, type=Path, help="log of the dumping run, with its FIGURE lines")
    counts.add_argument("--edges", required=True, help="start,end,... in ns, as the dump was asked to cover them")
    counts.add_argument("--window", action="append", required=True, help="window names, in the order of --edges")
    counts.add_argument("--scope", default="cdu_tb.dut")
    counts.add_argument("--period-ns", type=float, default=6.25)
    counts.add_argument("--output", required=True, type=Path, help="folder that gets WINDOW/activity.tsv")
    counts.set_defaults(run=activity)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (ActivityError, OSError, ValueError) as error:
        print(f"FAIL  activity: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
