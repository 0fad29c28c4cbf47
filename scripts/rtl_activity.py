#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SCOPE = "cdu_tb.dut"
CLOCK = "clk"
FREQUENCY_HZ = 160e6

# CLOCK GATE COST
# An open sg13g2_slgcp_1 spends its CLK to GCLK internal energy on top of what a closed one spends. The typical
# Liberty gives 0.0088 pJ rising and 0.0060 pJ falling at the smallest slew and load, 2.4 uW at 160 MHz.
GATE_OPEN_W = (0.0088e-12 + 0.0060e-12) * FREQUENCY_HZ

FLOP_CELL = re.compile(r"sg13g2_s?dfr")
GATE_CELL = re.compile(r"sg13g2_slgcp")
SPARE_FLOP = re.compile(r"spare_flop_")

# The tables below name the RTL's signals as it is built at eight lanes.

# MACRO KINDS
# Each kind names the scope of its macro pins in the dump.
MACRO_KINDS = [
    ("dictionary 256x16", r"g_lane\[\d+\]\.u_lane\.u_dict_(high|low)\.u_ram"),
    ("line 64x64", r"u_line_assembler\.g_bank\[\d+\]\.u_line_ram\.u_ram"),
    ("translation entry 256x64", r"u_translation\.g_entry\[\d+\]\.u_entry_ram\.u_ram"),
]

# WIDE BUSES
# Each part is a signal and the valid that qualifies it. A pattern may hold one (\d+), which the valid repeats.
BUSES = [
    ("line data", "response register", [("u_line_assembler.fetch_rsp_data", "u_line_assembler.fetch_rsp_valid")]),
    ("line data", "buffer read capture",
     [(r"u_line_assembler\.g_bank\[(\d+)\]\.u_line_ram\.read_data", "u_line_assembler.read_pipe[1]")]),
    ("line data", "buffer macro output",
     [(r"u_line_assembler\.g_bank\[(\d+)\]\.u_line_ram\.ram_data", "u_line_assembler.read_pipe[0]")]),
    ("line data", "hub line", [("u_line_assembler.hub_line", "u_line_assembler.line_done_valid")]),
    ("fill data", "fill port read data", [("fill_rdata", "fill_rvalid")]),
    ("fill data", "port register", [("u_fill_master.port_data", "u_fill_master.port_valid")]),
    ("fill data", "skid register", [("u_fill_master.skid_data", "u_fill_master.skid_valid")]),
    ("fill data", "beat to the aligner", [("u_fill_master.beat_data", "u_fill_master.beat_valid")]),
    ("fill data", "placed beat", [("u_line_aligner.placed_beat", "u_line_aligner.accept")]),
    ("fill data", "window register", [("u_line_aligner.window_data", "u_line_aligner.window_valid")]),
    ("slot windows", "locator stage 2", [("u_slot_locator.stage2_window", "u_slot_locator.stage2_valid")]),
    ("slot windows", "lane group windows", [
        ("u_slot_locator.g_direct.group_low_window", "u_slot_locator.g_direct.group_low_valid"),
        ("u_slot_locator.g_direct.group_high_window", "u_slot_locator.g_direct.group_high_valid"),
    ]),
    ("slot windows", "lane slot registers",
     [(r"g_lane\[(\d+)\]\.u_lane\.slot_read", "g_lane[{0}].u_lane.slot_read_valid")]),
]

# GATE ENABLES
# The enable that a gate in front of a bank would take: the valid of the data that it loads where the RTL loads it
# in every cycle, or the bank's own RTL enable. Where that enable comes late in the cycle, a wider one formed from
# registers stands in for it. Names without a dump variable are formed in derive_enables.
ENABLES = [
    (r"u_line_aligner\.window_(data|byte_error|entry|length|length_known)", "u_line_aligner.beat_open"),
    (r"u_line_aligner\.buffer_(byte|error)", "u_line_aligner.beat_open"),
    (r"u_slot_locator\.stage2_(window|chain|end_bad|entry)", "u_line_aligner.window_valid"),
    (r"u_slot_locator\.g_direct\.group_low_(window|chain)", "u_slot_locator.stage2_valid"),
    (r"u_slot_locator\.g_direct\.group_high_(window|chain)", "u_slot_locator.stage2_valid"),
    (r"u_slot_locator\.line_(entry|error)", "u_slot_locator.stage2_valid"),
    (r"(g_lane\[\d+\]\.u_lane)\.slot_read", r"\1.slot_valid"),
    (r"(g_lane\[\d+\]\.u_lane)\.(high|low)_(raw|value)_read", r"\1.slot_read_valid"),
    (r"(g_lane\[\d+\]\.u_lane)\.(high|low)_(raw|value)_capture", r"\1.capture_load"),
    (r"(g_lane\[\d+\]\.u_lane)\.decoded_slot", r"\1.select_load"),
    (r"(g_lane\[\d+\]\.u_lane)\.u_dict_(high|low)\.read_data", r"\1.u_dict_\2.capture_load"),
    (r"u_line_assembler\.g_bank\[\d+\]\.u_line_ram\.read_data", "u_line_assembler.read_pipe[0]"),
    (r"u_line_assembler\.(hub_line|line_done_entry|line_done_error)", "u_line_assembler.record_valid[3]"),
    (r"u_line_assembler\.fetch_rsp_data", "u_line_assembler.response_open"),
    (r"u_translation\.g_entry\[\d+\]\.u_entry_ram\.read_data", "u_translation.read_pipe[0]"),
    (r"u_fill_master\.port_(data|error|last)", "u_fill_master.beat_load"),
    (r"u_fill_master\.skid_(data|error|last)", "u_fill_master.skid_load"),
]

# CANDIDATES
# Banks gated together. "pointer" gates each entry of a queue on its write-pointer decode, "enable" gates each
# bank on its entry in ENABLES, "element" gates each element of an array on its own changes, and "group" puts all
# banks of the candidate behind one gate that opens when any of them changes. Release 2.0 gates most of them, and
# a candidate's saving counts only its banks that are not yet behind a gate.
CANDIDATES = [
    ("queue entries on the write pointer", "pointer",
     [r"u_translation\.g_miss_group\[\d+\]\.group_data", r"u_fill_master\.g_entry\[\d+\]\.desc_entry",
      r"u_fetch_queue\.g_entry_group\[\d+\]\.group_entry"]),
    ("decode pipeline on its valid", "enable",
     [r"u_line_aligner\.window_(data|byte_error|entry|length|length_known)",
      r"u_slot_locator\..*(window|chain|end_bad|entry|line_error)",
      r"g_lane\[\d+\]\.u_lane\.(slot_read|(high|low)_(raw|value)_(read|capture)|decoded_slot)",
      r"g_lane\[\d+\]\.u_lane\.u_dict_(high|low)\.read_data",
      r"u_line_assembler\.(hub_line|line_done_entry|line_done_error|fetch_rsp_data)"]),
    ("macro read captures on the read pipe", "enable",
     [r"u_line_assembler\.g_bank\[\d+\]\.u_line_ram\.read_data",
      r"u_translation\.g_entry\[\d+\]\.u_entry_ram\.read_data"]),
    ("fill port and skid registers on beats", "enable", [r"u_fill_master\.(port|skid)_(data|error|last)"]),
    ("aligner byte buffer while a beat waits", "enable", [r"u_line_aligner\.buffer_(byte|error)"]),
    ("translation recent entries and set valid bits", "element",
     [r"u_translation\.g_recent_slot\[\d+\]\.recent_(data|group|legal)", r"u_translation\.set_valid"]),
    ("configuration, dictionary load and memory test registers", "group",
     [r"u_config_unit\.(word|cfg_out_data|table_base|dict_.*|packet_.*|words_left)",
      r"g_lane\[\d+\]\.u_lane\.load_(data|address|select)", r"u_memory_bist\..*", r".*\.u_bist_compare\..*"]),
]


def fail(message):
    print(f"rtl_activity: {message}", file=sys.stderr)
    sys.exit(1)


def fail_list(message, names):
    names = sorted(set(names))
    fail(f"{message} ({len(names)}):\n" + "\n".join(f"  {name}" for name in names))


def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def bank_of(instance):
    return strip_index(instance.split("$")[0])


# RUN LOG
def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def parse_windows(specs, figures):
    windows = []
    for spec in specs:
        name, _, bounds = spec.partition("=")
        if bounds:
            start, _, end = bounds.partition(":")
            windows.append(Window(name, float(start), float(end), "given"))
            continue
        start = figures.get(f"{name}_start_ns")
        end = figures.get(f"{name}_end_ns")
        if start is None or end is None:
            fail(f"window {name}: the run printed no FIGURE {name}_start_ns and {name}_end_ns")
        windows.append(Window(name, start, end, "FIGURE lines"))
    for window in windows:
        if window.end_ns <= window.start_ns:
            fail(f"window {window.name} ends at {window.end_ns} ns, before its start at {window.start_ns} ns")
    return windows


class Window:
    def __init__(self, name, start_ns, end_ns, source):
        self.name = name
        self.start_ns = start_ns
        self.end_ns = end_ns
        self.source = source
        self.cycles = 0

    def holds(self, start_ps):
        return self.start_ns * 1000 <= start_ps < self.end_ns * 1000


# VALUE-CHANGE DUMP
class Dump:
    def __init__(self, path):
        self.path = path
        self.variables = {}                        # name below the unit: (code, width, msb, lsb)
        self.scale_ps = None
        self.header_end = 0
        self.missing = []
        self.read_header()
        self.widths = {code: width for code, width, _, _ in self.variables.values()}

    def read_header(self):
        scopes = []
        with open(self.path) as stream:
            for number, line in enumerate(stream):
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    self.scale_ps = self.timescale_ps(" ".join(words[1:-1]))
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var" and words[1] != "parameter":
                    width, code, reference = int(words[2]), words[3], words[4]
                    msb, lsb = width - 1, 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        msb, lsb = int(bounds[0]), int(bounds[-1])
                    full = ".".join(scopes + [reference])
                    if full.startswith(SCOPE + "."):
                        self.variables.setdefault(full[len(SCOPE) + 1:], (code, width, msb, lsb))
                elif words[0] == "$enddefinitions":
                    self.header_end = number
                    break
        if self.scale_ps is None:
            fail(f"{self.path}: no timescale on one line in the dump header")
        if CLOCK not in self.variables:
            fail(f"{self.path}: the dump holds no {SCOPE}.{CLOCK}")

    @staticmethod
    def timescale_ps(text):
        match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", text.replace(" ", ""))
        if not match:
            fail(f"timescale '{text}' not understood")
        units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
        return int(match.group(1)) * units[match.group(2)]

    def find(self, name):
        # A name is a variable or an array element, or one bit of a vector. The bit is returned as a string index.
        if name in self.variables:
            return self.variables[name][0], None
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and match.group(1) in self.variables:
            code, _, msb, lsb = self.variables[match.group(1)]
            bit = int(match.group(2))
            if min(msb, lsb) <= bit <= max(msb, lsb):
                return code, msb - bit if msb >= lsb else bit - msb
        self.missing.append(name)
        return None, None

    def run(self, codes, on_cycle):
        # Values are sampled just before each rising clock edge. on_cycle(start_ps, values, changed) gets the
        # values of the cycle that began at the edge at start_ps and the codes that changed since the cycle before.
        clock = self.variables[CLOCK][0]
        current = {code: "x" * self.widths[code] for code in codes}
        previous = dict(current)
        dirty = set()
        state = {"clock": "x", "edge": None}
        block = []

        def close_cycle():
            changed = {code: (previous[code], current[code]) for code in dirty if current[code] != previous[code]}
            for code in changed:
                previous[code] = current[code]
            dirty.clear()
            on_cycle(state["edge"], current, changed)

        def settle(time_ps):
            if any(code == clock and value == "1" for code, value in block) and state["clock"] == "0":
                if state["edge"] is not None:
                    close_cycle()
                dirty.clear()
                state["edge"] = time_ps
            for code, value in block:
                if code == clock:
                    state["clock"] = value
                if code in current:
                    width = self.widths[code]
                    if len(value) < width:
                        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                    current[code] = value
                    dirty.add(code)
            block.clear()

        time = 0
        with open(self.path) as stream:
            for number, line in enumerate(stream):
                if number <= self.header_end or not line or line[0] == "$":
                    continue
                first = line[0]
                if first == "#":
                    settle(time)
                    time = int(line[1:]) * self.scale_ps
                elif first in "01xzXZ":
                    block.append((line[1:].strip(), first.lower()))
                elif first in "bB":
                    value, code = line[1:].split()
                    block.append((code, value.lower()))
        settle(time)

        # The dump ends inside the last cycle, whose values are then final.
        if state["edge"] is not None:
            close_cycle()


def toggles(old, new):
    if "x" in old or "x" in new or "z" in old or "z" in new:
        known = sum(1 for a, b in zip(old, new) if a != b and a in "01" and b in "01")
        unknown = sum(1 for a, b in zip(old, new) if a != b and (a not in "01" or b not in "01"))
        return known, unknown
    return (int(old, 2) ^ int(new, 2)).bit_count(), 0


# NETLIST, POWER AND TIMING
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    instances = {}
    for piece in text.split(";"):
        match = statement.match(piece)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, ports = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(ports) if net}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no cell instance read")
    return instances


def read_power(path):
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: the columns {sorted(needed)} are needed")
        for row in reader:
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]))
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def clock_tree(instances):
    # Each flop's clock net, its driver, the count of clock pins on the net, and whether a clock gate lies between
    # the flop and the clock port.
    drivers = {}
    sinks = defaultdict(int)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "GCLK"):
                drivers[net] = name
            elif pin in ("CLK", "A_CLK", "A_BIST_CLK"):
                sinks[net] += 1
    gated_nets = {}

    def gated(start):
        net = start
        seen = []
        result = False
        while net in drivers and net not in gated_nets:
            seen.append(net)
            cell, pins = instances[drivers[net]]
            if GATE_CELL.match(cell):
                result = True
                break
            net = pins.get("A")
        else:
            result = gated_nets.get(net, False)
        for item in seen:
            gated_nets[item] = result
        return result

    tree = {}
    for name, (cell, pins) in instances.items():
        if FLOP_CELL.match(cell):
            net = pins.get("CLK")
            if net not in drivers:
                fail(f"flop {name}: no driver of its clock net {net} in the netlist")
            tree[name] = (drivers[net], sinks[net], gated(net))
    return tree


def clock_reference(power):
    # A flop whose value never changes spends only its clock-pin part of the internal power. The spare flops give it.
    spare = defaultdict(list)
    gates = []
    for name, (cell, internal, _, _) in power.items():
        if SPARE_FLOP.match(name) and FLOP_CELL.match(cell):
            spare[cell].append(internal)
        elif GATE_CELL.match(cell):
            gates.append(internal)
    if not spare:
        fail("the power table holds no spare flop to take the clock-pin part of a flop's internal power from")
    if not gates:
        fail("the power table holds no clock gate to take a closed gate's power from")
    return {cell: statistics.median(values) for cell, values in spare.items()}, statistics.median(gates)


def read_slacks(path):
    # Worst setup slack at the D pins of each bank, with the start of that path, from the sign-off endpoint table.
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"] or not fields[5].endswith("/D"):
                continue
            bank = bank_of(fields[5][:-2])
            slack = float(fields[4])
            if bank not in worst or slack < worst[bank][0]:
                worst[bank] = (slack, fields[6].rsplit("/", 1)[0])
    if not worst:
        fail(f"{path}: no setup slack at a D pin")
    return worst


# SAMPLING
class Activity:
    def __init__(self, dump, windows, banks):
        self.dump = dump
        self.windows = windows
        self.traced = {}
        self.series = defaultdict(list)
        self.starts = []
        lookup = defaultdict(dict)
        for name, (code, width, _, _) in dump.variables.items():
            lookup[strip_index(name)][code] = width
        self.bank_codes = {}
        missing = sorted(bank for bank in banks if bank not in lookup)
        if missing:
            fail_list("register banks of the netlist with no variable in the dump", missing)
        for bank in banks:
            self.bank_codes[bank] = lookup[bank]
        self.code_banks = defaultdict(list)
        for bank, codes in self.bank_codes.items():
            for code in codes:
                self.code_banks[code].append(bank)
        self.groups = {}
        self.code_groups = defaultdict(list)
        self.bus_parts = []
        self.loads = {w.name: defaultdict(int) for w in windows}
        self.unknown_loads = {w.name: defaultdict(int) for w in windows}
        self.element_loads = {w.name: defaultdict(int) for w in windows}
        self.group_loads = {w.name: defaultdict(int) for w in windows}
        self.bus_counts = {w.name: defaultdict(lambda: [0, 0, 0, 0]) for w in windows}

    def trace(self, name):
        if name not in self.traced:
            self.traced[name] = self.dump.find(name)
        return name

    def add_group(self, title, banks):
        self.groups[title] = banks
        for bank in banks:
            for code in self.bank_codes[bank]:
                self.code_groups[code].append(title)

    def add_bus(self, group, title, parts):
        expanded = []
        for pattern, valid in parts:
            if "(" not in pattern:
                expanded.append((pattern, valid))
                continue
            matches = [re.fullmatch(pattern, name) for name in sorted(self.dump.variables)]
            if not any(matches):
                self.dump.missing.append(f"{pattern} (bus {title})")
            expanded += [(match.group(0), valid.format(*match.groups())) for match in matches if match]
        for signal, valid in expanded:
            code, bit = self.dump.find(signal)
            self.trace(valid)
            if code is not None:
                self.bus_parts.append((group, title, code, self.dump.widths[code], valid))

    def value(self, values, name):
        code, bit = self.traced[name]
        text = values[code] if bit is None else values[code][bit]
        return None if "x" in text or "z" in text else int(text, 2)

    def on_cycle(self, start_ps, values, changed):
        self.starts.append(start_ps)
        for name in self.traced:
            self.series[name].append(self.value(values, name))
        counted = {code: toggles(old, new) for code, (old, new) in changed.items()}
        for window in self.windows:
            if not window.holds(start_ps):
                continue
            window.cycles += 1
            loaded = set()
            unknown = set()
            groups = set()
            for code, (known, fuzzy) in counted.items():
                if known:
                    self.element_loads[window.name][code] += 1
                    loaded.update(self.code_banks.get(code, ()))
                    groups.update(self.code_groups.get(code, ()))
                elif fuzzy:
                    unknown.update(self.code_banks.get(code, ()))
            for bank in loaded:
                self.loads[window.name][bank] += 1
            for bank in unknown - loaded:
                self.unknown_loads[window.name][bank] += 1
            for group in groups:
                self.group_loads[window.name][group] += 1
            for group, title, code, width, valid in self.bus_parts:
                high = self.value(values, valid) == 1
                count = self.bus_counts[window.name][(group, title)]
                count[2 if high else 0] += counted[code][0] if code in counted else 0
                count[3 if high else 1] += width

    def run(self):
        codes = {code: width for bank in self.bank_codes.values() for code, width in bank.items()}
        codes.update({code: width for _, _, code, width, _ in self.bus_parts})
        codes.update({code: self.dump.widths[code] for code, _ in self.traced.values()})
        self.dump.run(codes, self.on_cycle)
        for window in self.windows:
            if window.cycles == 0:
                fail(f"window {window.name} holds no clock cycle of the dump")
        self.masks = {w.name: [w.holds(start) for start in self.starts] for w in self.windows}

    def shifted(self, name, delay):
        values = self.series[name]
        return [values[i - delay] if i >= delay else None for i in range(len(values))]

    def duty(self, name, window):
        return sum(1 for value, inside in zip(self.series[name], self.masks[window.name])
                   if inside and value == 1) / window.cycles


def derive_enables(activity, lanes):
    # A register that loads at the edge that ends cycle n needs its enable high in cycle n. Down a lane the data of
    # cycle n is valid when the slot register was valid one or two cycles earlier, and a dictionary's captured read
    # data is new one cycle after the read.
    series = activity.series
    for lane in lanes:
        base = f"g_lane[{lane}].u_lane"
        series[f"{base}.capture_load"] = activity.shifted(f"{base}.slot_read_valid", 1)
        series[f"{base}.select_load"] = activity.shifted(f"{base}.slot_read_valid", 2)
        for half in ("high", "low"):
            series[f"{base}.u_dict_{half}.capture_load"] = activity.shifted(f"{base}.u_dict_{half}.read_enable", 1)

    series["u_line_assembler.response_open"] = [
        int(read == 1 or done == 1 or failed == 1 or (head == 1 and status == 2)) for read, done, failed, head, status
        in zip(series["u_line_assembler.read_pipe[1]"], series["u_fetch_queue.line_done_valid"],
               series["u_fetch_queue.line_fail_valid"], series["u_fetch_queue.head_valid"],
               series["u_fetch_queue.head_status"])]
    series["u_line_aligner.beat_open"] = [
        int(line == 1 and (port == 1 or skid == 1)) for line, port, skid in zip(
            series["u_line_aligner.line_active"], series["u_fill_master.port_valid"],
            series["u_fill_master.skid_valid"])]
    series["u_fill_master.beat_load"] = [
        int(ready == 1 and valid == 1)
        for ready, valid in zip(series["u_fill_master.fill_rready"], series["fill_rvalid"])]
    series["u_fill_master.skid_load"] = [
        int(port == 1 and skid == take) for port, skid, take in zip(
            series["u_fill_master.port_valid"], series["u_fill_master.skid_valid"], series["u_fill_master.take"])]


# MACRO READS
class Usage:
    # A read is counted in the cycle in which its enable is high, and the macro takes it at the edge that ends that
    # cycle. The rules follow each read's data down the pipeline of the RTL.
    def __init__(self, activity, last):
        self.series = activity.series
        self.count = len(activity.starts)
        self.last = last

    def at(self, name, cycle):
        values = self.series[name]
        return values[cycle] if 0 <= cycle < len(values) else None

    def dictionary(self, scope, cycle):
        # The read data is captured after one edge and selected for the half after the next, when the half is
        # coded, and the line is used when the hub takes it without a line error.
        lane, half = re.match(r"(g_lane\[\d+\]\.u_lane)\.u_dict_(high|low)", scope).groups()
        return (self.at(f"{lane}.{half}_raw_capture", cycle + 2) == 0
                and self.at(f"u_line_assembler.record_valid[{self.last}]", cycle + 3) == 1
                and self.at(f"u_line_assembler.record_error[{self.last}]", cycle + 3) == 0)

    def line(self, scope, cycle):
        # The response register takes the captured read data two cycles after the read.
        return self.at("u_line_assembler.read_pipe[1]", cycle + 2) == 1

    def translation(self, scope, cycle):
        # The read fills a recent-entry slot two cycles later unless an install takes the slot port then. It is
        # used when a lookup emits a line from that slot, as its group or as line 15's next group, before the slot
        # is filled again or flushed.
        t = "u_translation."
        fill = cycle + 2
        if self.at(t + "read_pipe[1]", fill) != 1 or self.at(t + "install", fill) != 0:
            return False
        slot = self.at(t + "fill_slot", fill)
        for use in range(fill + 1, self.count):
            if (self.at(t + "state", use) == 0 and self.at(t + "emit", use) == 1 and self.at(t + "advance", use) == 1
                    and self.at(t + "emit_kind", use) == 0):
                if self.at(t + "have_group", use) == 1 and self.at(t + "group_slot", use) == slot:
                    return True
                if (self.at(t + "needs_next", use) == 1 and self.at(t + "have_next", use) == 1
                        and self.at(t + "next_slot", use) == slot):
                    return True
            if (self.at(t + "fill_valid", use) == 1 and self.at(t + "fill_slot", use) == slot) \
                    or self.at(t + "flush", use) == 1:
                return False
        return False

    def translation_class(self, cycle):
        # Next-group reads are line 15's look at the next group and the prefetch while the head's group streams in.
        t = "u_translation."
        if self.at(t + "read_issue_group", cycle) != self.at(t + "head_next_group", cycle):
            return "head group reads"
        line = self.at(t + "head_line", cycle)
        if line is None:
            return "next group reads, head line unknown"
        if line == 15:
            return "next group reads for line 15"
        return f"next group prefetches, head line {'0 to 7' if line < 8 else '8 to 14'}"


# TABLES
def bank_table(activity, window, banks, power, tree, flop_clock, gate_closed, slacks):
    rows = []
    for bank, names in banks.items():
        internal = sum(power[name][1] for name in names)
        q_switching = sum(power[name][2] for name in names)
        net_share = sum(power[tree[name][0]][2] / tree[name][1] for name in names)
        buffer_share = sum(power[tree[name][0]][1] / tree[name][1] for name in names)
        clock_part = sum(min(power[name][1], flop_clock.get(power[name][0], power[name][1])) for name in names)
        gateable = clock_part + net_share + buffer_share
        gated = all(tree[name][2] for name in names)
        load = activity.loads[window.name][bank] / window.cycles
        codes = activity.bank_codes[bank]
        element_duty = statistics.mean(activity.element_loads[window.name][code] for code in codes) / window.cycles
        row = {
            "bank": bank, "bits": len(names), "dump_bits": sum(codes.values()), "internal_w": internal,
            "net_share_w": net_share, "clock_w": internal + net_share, "buffer_share_w": buffer_share,
            "gateable_w": gateable, "q_switching_w": q_switching, "load_duty": load,
            "unknown_load_cycles": activity.unknown_loads[window.name][bank], "gated": gated,
            "elements": len(codes), "element_duty": element_duty, "ideal_saving_w": None,
            "element_saving_w": None, "enable": "", "enable_duty": None, "enable_saving_w": None,
            "d_slack_ns": slacks[bank][0] if bank in slacks else None,
            "d_start": slacks[bank][1] if bank in slacks else "",
        }
        if not gated:
            row["ideal_saving_w"] = gateable * (1 - load) - gate_closed - GATE_OPEN_W * load
            row["element_saving_w"] = gateable * (1 - element_duty) \
                - len(codes) * (gate_closed + GATE_OPEN_W * element_duty)
            for pattern, enable in ENABLES:
                match = re.fullmatch(pattern, bank)
                if match:
                    row["enable"] = match.expand(enable)
                    duty = activity.duty(row["enable"], window)
                    row["enable_duty"] = duty
                    row["enable_saving_w"] = gateable * (1 - duty) - gate_closed - GATE_OPEN_W * duty
                    break
        rows.append(row)
    rows.sort(key=lambda row: -row["clock_w"])
    return rows


def check_enables(activity, banks, tree):
    # Every pattern of ENABLES must name a bank of this RTL, and the enable of every bank outside a gate must
    # have been traced or derived.
    missing = [f"{pattern} (ENABLES)" for pattern, _ in ENABLES if not any(re.fullmatch(pattern, b) for b in banks)]
    for bank, names in sorted(banks.items()):
        if all(tree[name][2] for name in names):
            continue
        for pattern, enable in ENABLES:
            match = re.fullmatch(pattern, bank)
            if match:
                if match.expand(enable) not in activity.series:
                    missing.append(f"{match.expand(enable)} (enable of {bank})")
                break
    if missing:
        fail_list("enables with no bank or no trace", missing)


def candidate_members(banks):
    members = defaultdict(list)
    taken = set()
    unmatched = []
    for title, method, patterns in CANDIDATES:
        for pattern in patterns:
            if not any(re.fullmatch(pattern, bank) for bank in banks):
                unmatched.append(f"{pattern} (candidate '{title}')")
        for bank in sorted(banks):
            if bank not in taken and any(re.fullmatch(pattern, bank) for pattern in patterns):
                members[title].append(bank)
                taken.add(bank)
    if unmatched:
        fail_list("candidate patterns that match no register bank", unmatched)
    return members


def candidate_table(activity, window, bank_rows, members, gate_closed):
    by_bank = {row["bank"]: row for row in bank_rows}
    rows = []
    for title, method, _ in CANDIDATES:
        chosen = [by_bank[bank] for bank in members[title] if not by_bank[bank]["gated"]]
        gated = len(members[title]) - len(chosen)
        gateable = sum(row["gateable_w"] for row in chosen)
        gates = 0
        saving = 0.0
        if not chosen:
            pass
        elif method == "pointer":
            for row in chosen:
                entries = row["elements"]
                gates += entries
                saving += row["gateable_w"] * (1 - 1 / entries) - entries * gate_closed - GATE_OPEN_W
        elif method == "enable":
            # Banks with the same enable share one gate.
            missing = [row["bank"] for row in chosen if row["enable_duty"] is None]
            if missing:
                fail_list(f"banks of candidate '{title}' outside a gate with no entry in ENABLES", missing)
            duties = {row["enable"]: row["enable_duty"] for row in chosen}
            saving = sum(row["gateable_w"] * (1 - row["enable_duty"]) for row in chosen) \
                - sum(gate_closed + GATE_OPEN_W * duty for duty in duties.values())
            gates = len(duties)
        elif method == "element":
            saving = sum(row["element_saving_w"] for row in chosen)
            gates = sum(row["elements"] for row in chosen)
        else:
            duty = activity.group_loads[window.name][title] / window.cycles
            saving = gateable * (1 - duty) - gate_closed - GATE_OPEN_W * duty
            gates = 1
        rows.append(candidate_row(title, method, chosen, gated, gates, saving))

    # The banks that no candidate takes, each behind a gate of its own with an ideal enable.
    taken = {bank for banks in members.values() for bank in banks}
    rest = [row for row in bank_rows if row["bank"] not in taken and not row["gated"] and row["ideal_saving_w"] > 0]
    rows.append(candidate_row("other banks, ideal enables", "ideal", rest, 0, len(rest),
                              sum(row["ideal_saving_w"] for row in rest)))
    return rows


def candidate_row(title, method, chosen, gated, gates, saving):
    slacks = [row["d_slack_ns"] for row in chosen if row["d_slack_ns"] is not None]
    return {"candidate": title, "method": method, "gated_banks": gated, "banks": len(chosen),
            "bits": sum(row["bits"] for row in chosen),
            "gates": gates, "clock_w": sum(row["clock_w"] for row in chosen),
            "gateable_w": sum(row["gateable_w"] for row in chosen), "saving_w": saving,
            "worst_d_slack_ns": min(slacks) if slacks else None}


def macro_table(activity, window, macros, usage, power):
    mask = activity.masks[window.name]
    series = activity.series
    rules = {"dictionary 256x16": usage.dictionary, "line 64x64": usage.line,
             "translation entry 256x64": usage.translation}
    rows = []
    for kind, _ in MACRO_KINDS:
        scopes = [scope for k, scope in macros if k == kind]
        kind_power = sum(power[scope][1] + power[scope][2] for scope in scopes)
        counts = defaultdict(lambda: [0, 0, 0, 0])     # enabled cycles, writes, reads, used reads
        order = [kind]
        for scope in scopes:
            enables = series[f"{scope}.A_MEN"]
            writes = series[f"{scope}.A_WEN"]
            reads = series[f"{scope}.A_REN"]
            for cycle, inside in enumerate(mask):
                if not inside or enables[cycle] != 1:
                    continue
                labels = [kind]
                if kind.startswith("translation") and reads[cycle] == 1 and writes[cycle] != 1:
                    labels.append(f"{kind}, {usage.translation_class(cycle)}")
                for label in labels:
                    if label not in order:
                        order.append(label)
                    count = counts[label]
                    count[0] += 1
                    if writes[cycle] == 1:
                        count[1] += 1
                    elif reads[cycle] == 1:
                        count[2] += 1
                        count[3] += rules[kind](scope, cycle)
        enabled_total = counts[kind][0]
        for label in order:
            enabled, writes, reads, used = counts[label]
            rows.append({
                "kind": label, "instances": len(scopes), "power_w": kind_power if label == kind else None,
                "enabled_share": enabled / (window.cycles * len(scopes)),
                "read_share": reads / (window.cycles * len(scopes)),
                "write_share": writes / (window.cycles * len(scopes)),
                "reads": reads, "used_reads": used, "used_share": used / reads if reads else None,
                # Macro power is taken as proportional to enabled cycles, which holds while the macro's
                # clock-pin power is conditioned on its enable.
                "unused_saving_w": kind_power * (reads - used) / enabled_total if enabled_total else 0.0,
            })
    return rows


def bus_table(activity, window):
    rows = []
    for group, title, _ in BUSES:
        low_toggles, low_bits, high_toggles, high_bits = activity.bus_counts[window.name][(group, title)]
        parts = [part for part in activity.bus_parts if part[:2] == (group, title)]
        rows.append({
            "group": group, "bus": title, "bits": sum(part[3] for part in parts),
            "valid": ", ".join(sorted({part[4] for part in parts})),
            "valid_duty": high_bits / (low_bits + high_bits),
            "low_rate": low_toggles / low_bits if low_bits else None,
            "high_rate": high_toggles / high_bits if high_bits else None,
        })
    return rows


# ANALYSIS
def analyse(args):
    windows = parse_windows(args.window, read_figures(args.log))
    dump = Dump(args.vcd)
    instances = read_netlist(args.netlist)
    tree = clock_tree(instances)
    slacks = read_slacks(args.slack) if args.slack else {}
    banks = defaultdict(list)
    for name in tree:
        if not SPARE_FLOP.match(name):
            banks[bank_of(name)].append(name)

    activity = Activity(dump, windows, banks)
    members = candidate_members(banks)
    for title, method, _ in CANDIDATES:
        if method == "group":
            activity.add_group(title, [bank for bank in members[title]
                                       if not all(tree[name][2] for name in banks[bank])])
    for group, title, parts in BUSES:
        activity.add_bus(group, title, parts)

    macros = []
    for kind, pattern in MACRO_KINDS:
        scopes = sorted({name.rsplit(".", 1)[0] for name in dump.variables
                         if re.fullmatch(pattern, name.rsplit(".", 1)[0])})
        if not scopes:
            dump.missing.append(f"{pattern} ({kind} macros)")
        for scope in scopes:
            for pin in ("A_MEN", "A_REN", "A_WEN"):
                activity.trace(f"{scope}.{pin}")
            macros.append((kind, scope))

    record_valid = dump.find("u_line_assembler.record_valid")[0]
    last = dump.widths[record_valid] - 1 if record_valid is not None else 0
    lanes = sorted({int(match.group(1)) for match in (re.match(r"g_lane\[(\d+)\]", name) for name in dump.variables)
                    if match})
    for lane in lanes:
        for name in ("slot_valid", "slot_read_valid", "high_raw_capture", "low_raw_capture",
                     "u_dict_high.read_enable", "u_dict_low.read_enable"):
            activity.trace(f"g_lane[{lane}].u_lane.{name}")
    for name in (f"record_valid[{last}]", f"record_error[{last}]", "read_pipe[0]", "read_pipe[1]", "pass_line",
                 "send_error"):
        activity.trace(f"u_line_assembler.{name}")
    for name in ("state", "emit", "advance", "emit_kind", "have_group", "group_slot", "needs_next", "have_next",
                 "next_slot", "fill_valid", "fill_slot", "install", "flush", "read_issue_group", "head_next_group",
                 "head_line", "read_pipe[0]", "read_pipe[1]"):
        activity.trace(f"u_translation.{name}")
    for name in ("u_line_aligner.line_active", "u_fetch_queue.line_done_valid", "u_fetch_queue.line_fail_valid",
                 "u_fetch_queue.head_valid", "u_fetch_queue.head_status", "u_slot_locator.stage2_valid",
                 "u_fill_master.fill_rready", "u_fill_master.port_valid", "u_fill_master.skid_valid",
                 "u_fill_master.take", "fill_rvalid"):
        activity.trace(name)
    if dump.missing:
        fail_list("signals that the analysis reads and the dump lacks", dump.missing)

    activity.run()
    derive_enables(activity, lanes)
    check_enables(activity, banks, tree)
    usage = Usage(activity, last)

    results = []
    for window in windows:
        power_path = args.power.get(window.name) or (args.power_pattern.format(window=window.name)
                                                    if args.power_pattern else None)
        if not power_path or not Path(power_path).is_file():
            fail(f"window {window.name}: no per-instance power table ({power_path})")
        power = read_power(power_path)
        missing = sorted({item for name in tree for item in (name, tree[name][0]) if item not in power})
        missing += sorted(scope for _, scope in macros if scope not in power)
        if missing:
            fail_list(f"{power_path}: flops, clock drivers and macros without a row", missing)
        flop_clock, gate_closed = clock_reference(power)
        bank_rows = bank_table(activity, window, banks, power, tree, flop_clock, gate_closed, slacks)
        drivers = {driver for driver, _, _ in tree.values()}
        results.append({
            "window": window, "power_path": power_path, "power": power, "flop_clock": flop_clock,
            "flops": (len(tree), sum(power[name][1] for name in tree)),
            "drivers": (len(drivers), sum(power[name][1] for name in drivers), sum(power[name][2] for name in drivers)),
            "gate_closed": gate_closed, "banks": bank_rows,
            "candidates": candidate_table(activity, window, bank_rows, members, gate_closed),
            "macros": macro_table(activity, window, macros, usage, power),
            "buses": bus_table(activity, window),
        })
    return results


# OUTPUT
def number(value, digits=6):
    if value is None:
        return "n/a"
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, float):
        return f"{value:.{digits}g}"
    return str(value)


def write_table(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(rows[0].keys())
        for row in rows:
            writer.writerow([number(value) for value in row.values()])


def groups_of(banks):
    # Copies of one register in generated instances, summed.
    groups = defaultdict(lambda: {"copies": 0, "bits": 0, "clock_w": 0.0, "loaded_bits": 0.0})
    for row in banks:
        group = groups[re.sub(r"(g_\w+)\[\d+\]", r"\1[*]", row["bank"])]
        group["copies"] += 1
        group["bits"] += row["bits"]
        group["clock_w"] += row["clock_w"]
        group["loaded_bits"] += row["bits"] * row["load_duty"]
    rows = [{"group": name, "copies": g["copies"], "bits": g["bits"], "clock_w": g["clock_w"],
             "load_duty": g["loaded_bits"] / g["bits"]} for name, g in groups.items()]
    return sorted(rows, key=lambda row: -row["clock_w"])


def report(results, output, top):
    for result in results:
        window = result["window"]
        folder = output / window.name
        folder.mkdir(parents=True, exist_ok=True)
        for table in ("banks", "candidates", "macros", "buses"):
            write_table(folder / f"{table}.tsv", result[table])
        write_table(folder / "groups.tsv", groups_of(result["banks"]))

        power = result["power"]
        total = sum(row[1] + row[2] + row[3] for row in power.values())
        banks_clock = sum(row["clock_w"] for row in result["banks"])
        lines = [
            f"window {window.name}: {window.start_ns:.1f} to {window.end_ns:.1f} ns ({window.source}), "
            f"{window.cycles} cycles",
            f"power table {result['power_path']}: {total * 1e3:.2f} mW, register banks {banks_clock * 1e3:.2f} mW "
            "(flop internal and leaf-net share)",
            f"flops {result['flops'][0]} with {result['flops'][1] * 1e3:.2f} mW internal, spare flops included; "
            f"their {result['drivers'][0]} clock-net drivers {result['drivers'][1] * 1e3:.2f} mW internal and "
            f"{result['drivers'][2] * 1e3:.2f} mW switching",
            "clock-pin part of a flop's internal power: " + ", ".join(
                f"{cell} {value * 1e6:.2f} uW" for cell, value in sorted(result["flop_clock"].items()))
            + f"; clock gate {result['gate_closed'] * 1e6:.2f} uW closed, {GATE_OPEN_W * 1e6:.2f} uW more open",
            "",
            f"{'bank':52s} {'bits':>5s} {'clock mW':>9s} {'load':>6s} {'D slack':>8s}",
        ]
        for row in result["banks"][:top]:
            lines.append(f"{row['bank']:52s} {row['bits']:5d} {row['clock_w'] * 1e3:9.3f} {row['load_duty']:6.3f} "
                         f"{number(row['d_slack_ns'], 3):>8s}")
        lines += ["", f"{'candidate':58s} {'gated':>5s} {'open':>5s} {'gates':>5s} {'clock mW':>9s} "
                      f"{'saving mW':>9s}"]
        for row in result["candidates"]:
            lines.append(f"{row['candidate']:58s} {row['gated_banks']:5d} {row['banks']:5d} {row['gates']:5d} "
                         f"{row['clock_w'] * 1e3:9.3f} {row['saving_w'] * 1e3:9.3f}")
        lines += ["", f"{'macro reads':72s} {'enabled':>8s} {'reads':>7s} {'used':>6s} {'unused mW':>9s}"]
        for row in result["macros"]:
            lines.append(f"{row['kind']:72s} {row['enabled_share']:8.4f} {row['reads']:7d} "
                         f"{number(row['used_share'], 3):>6s} {row['unused_saving_w'] * 1e3:9.3f}")
        lines += ["", f"{'bus':24s} {'bits':>5s} {'valid':>6s} {'low rate':>9s} {'high rate':>9s}"]
        for row in result["buses"]:
            lines.append(f"{row['bus']:24s} {row['bits']:5d} {number(row['valid_duty'], 3):>6s} "
                         f"{number(row['low_rate'], 3):>9s} {number(row['high_rate'], 3):>9s}")
        text = "\n".join(lines) + "\n"
        (folder / "summary.txt").write_text(text)
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Register, macro and bus activity of the RTL in named windows")
    parser.add_argument("--log", required=True, help="log of the workload run, with its FIGURE lines")
    parser.add_argument("--vcd", required=True, help="value-change dump of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist, for the flops and their clock nets")
    parser.add_argument("--power", action="append", default=[], metavar="WINDOW=TABLE",
                        help="per-instance power table of one window")
    parser.add_argument("--power-pattern", help="per-instance power table with {window} in its path")
    parser.add_argument("--slack", help="sign-off endpoint table of the func mode at the slow corner")
    parser.add_argument("--window", action="append", required=True, metavar="NAME[=START_NS:END_NS]",
                        help="window from the FIGURE lines NAME_start_ns and NAME_end_ns, or given in ns")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--top", type=int, default=20, help="banks in the printed summary")
    args = parser.parse_args()
    args.power = dict(entry.split("=", 1) for entry in args.power)
    for path in (args.log, args.vcd, args.netlist) + ((args.slack,) if args.slack else ()):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    report(analyse(args), args.output, args.top)


if __name__ == "__main__":
    main()
