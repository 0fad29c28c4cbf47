#!/usr/bin/env python3
"""Current density of the VDD and VSS grids and of the clock nets, from the sign-off command's IR analysis."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# LIMITS
# SG13G2 Process Specification, section "Maximum Current Densities": direct current for 11 years at 105 C.
# The technology LEF gives the same figures as DCCURRENTDENSITY, but its cut layers' figures carry no unit and the
# LEF standard reads them per square micron of cut (14 uA for a Via1 cut), so the specification's table is used.
WIRE_LIMITS = {
    # layer: (smallest width um, width up to which the fixed limit holds, fixed limit mA, mA per um above)
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.6, 2.0),
    "Metal3": (0.20, 0.30, 0.6, 2.0),
    "Metal4": (0.20, 0.30, 0.6, 2.0),
    "Metal5": (0.20, 0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 0.0, 16.0),
}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

SUPPLY_VOLTS = 1.2
CLOCK_HZ = 160e6
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20000  # dbu
VIA_REACH = 8.0  # um


class CheckError(Exception):
    pass


def wire_limit(layer, width):
    if layer not in WIRE_LIMITS:
        raise CheckError("layer %s has no current limit in the table" % layer)
    smallest, fixed_up_to, fixed, per_um = WIRE_LIMITS[layer]
    if width < smallest - 1e-9:
        raise CheckError("%s width %.3f um is below the table's smallest width %.2f um" % (layer, width, smallest))
    if width <= fixed_up_to + 1e-9:
        return fixed
    return per_um * width


def via_limit(layer, cuts):
    if layer not in VIA_LIMITS:
        raise CheckError("via layer %s has no current limit in the table" % layer)
    return VIA_LIMITS[layer] * cuts


# LAYOUT
class Index:
    """Boxes in buckets of 20 um, by key."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, item, box):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(key, bx, by)].append(item)

    def at(self, key, point):
        return self.buckets.get((key, point[0] // BUCKET, point[1] // BUCKET), ())


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Layout:
    def __init__(self, path):
        self.taps = defaultdict(list)
        self.shapes = Index()
        self.vias = Index()
        self.via_list = []
        self.via_cut = {}
        self.clock_segments = defaultdict(dict)
        self.clock_unrouted = {}
        self.dbu = None
        counts = defaultdict(int)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                try:
                    self.read(words, counts)
                except (ValueError, IndexError):
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        if not self.dbu:
            raise CheckError("%s: no database unit" % path)
        for net in ("VDD", "VSS"):
            for kind in ("tap", "wire", "via", "pin"):
                if not counts[(kind, net)]:
                    raise CheckError("%s: no %s of %s" % (path, kind, net))

    def read(self, words, counts):
        kind = words[0]
        if kind == "dbu":
            self.dbu = int(words[1])
        elif kind == "tap":
            self.taps[words[1]].append((words[2], tuple(map(int, words[3:7]))))
        elif kind in ("wire", "pin", "via_metal"):
            box = tuple(map(int, words[3:7]))
            origin = None
            if kind == "via_metal":
                origin = "via metal"
            elif kind == "pin":
                origin = "macro pin" if words[8] == "BLOCK" else "cell pin"
            self.shapes.add((words[1], words[2]), (box, origin), box)
        elif kind == "via":
            via_limit(words[2], 1)
            box = tuple(map(int, words[5:9]))
            via = len(self.via_list)
            self.via_list.append((words[1], words[2], box, int(words[9])))
            self.via_cut[(words[3], words[4])] = words[2]
            self.vias.add((words[1], words[2]), via, box)
        elif kind == "clock_segment":
            self.clock_segments[words[1]][words[2]] = int(words[3])
        elif kind == "clock_unrouted":
            self.clock_unrouted[words[1]] = int(words[2])
        else:
            raise ValueError(kind)
        counts[(kind, words[1])] += 1

    def um(self, value):
        return value / self.dbu

    def wire_shapes(self, net, layer, point):
        return [shape for shape in self.shapes.at((net, layer), point) if inside(shape[0], point)]


# WIRE SEGMENTS
def span(box, first, second):
    """Width of a box across a segment: its height under a horizontal segment, its width under a vertical one."""
    if first[1] == second[1] and first[0] != second[0]:
        return box[3] - box[1]
    if first[0] == second[0] and first[1] != second[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def segment_width(layout, net, layer, first, second):
    """Width and origin of the drawn metal that holds a segment. Where several shapes hold a stretch of it the
    widest is taken, since the metal is their union; along the segment the narrowest stretch counts. A slanted
    segment must lie in one shape, or join two that overlap."""
    if first[0] == second[0] or first[1] == second[1]:
        found = straight_width(layout, net, layer, first, second)
        if found:
            return found
    at_first = layout.wire_shapes(net, layer, first)
    both = [shape for shape in at_first if inside(shape[0], second)]
    if both:
        box, origin = max(both, key=lambda shape: span(shape[0], first, second))
        return span(box, first, second), origin
    at_second = layout.wire_shapes(net, layer, second)
    pairs = [(min(span(a[0], first, second), span(b[0], first, second)), a[1] or b[1])
             for a in at_first for b in at_second
             if a[0][0] <= b[0][2] and b[0][0] <= a[0][2] and a[0][1] <= b[0][3] and b[0][1] <= a[0][3]]
    if pairs:
        return max(pairs)
    raise CheckError("%s segment on %s from (%.3f, %.3f) to (%.3f, %.3f) lies on no drawn shape" % (
        net, layer, layout.um(first[0]), layout.um(first[1]), layout.um(second[0]), layout.um(second[1])))


def straight_width(layout, net, layer, first, second):
    """Covers a horizontal or vertical segment with the shapes along it, or returns None."""
    along = 0 if first[1] == second[1] else 1
    across = 1 - along
    low, high = sorted((first[along], second[along]))
    level = first[across]
    shapes = {}
    for position in range(low - low % BUCKET, high + BUCKET, BUCKET):
        point = (position, level) if along == 0 else (level, position)
        for shape in layout.shapes.at((net, layer), point):
            box = shape[0]
            if box[across] <= level <= box[across + 2] and box[along] <= high and box[along + 2] >= low:
                shapes[box] = shape
    if not shapes:
        return None
    cuts = sorted({low, high} | {edge for box in shapes for edge in (box[along], box[along + 2])
                                  if low < edge < high})
    narrowest = None
    for start, stop in zip(cuts, cuts[1:] or cuts):
        middle = (start + stop) / 2
        covering = [shape for box, shape in shapes.items() if box[along] <= middle <= box[along + 2]]
        if not covering:
            return None
        box, origin = max(covering, key=lambda shape: shape[0][across + 2] - shape[0][across])
        stretch = (box[across + 2] - box[across], origin)
        if narrowest is None or stretch[0] < narrowest[0]:
            narrowest = stretch
    return narrowest


def gap(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def via_of(layout, net, cut, bottom, top):
    """The via array that a connection stands for, and how far the connection's ends lie from it. The solver puts
    a connection's lower end on the array's own pad and its upper end on the nearest node of the wire above,
    which can lie several um away, so the array that holds the lower end is taken if its upper end is within
    VIA_REACH. Failing that, the array nearest to both ends within VIA_REACH is taken."""
    reach = round(VIA_REACH * layout.dbu)
    candidates = set()
    for point in (bottom, top):
        for dx in (-reach, 0, reach):
            for dy in (-reach, 0, reach):
                candidates.update(layout.vias.at((net, cut), (point[0] + dx, point[1] + dy)))
    boxes = {via: layout.via_list[via][2] for via in candidates}
    holding = sorted((gap(box, top), via) for via, box in boxes.items() if gap(box, bottom) == 0)
    if holding and holding[0][0] <= reach:
        return holding[0][1], layout.um(holding[0][0])
    nearest = sorted((gap(box, bottom) + gap(box, top), via) for via, box in boxes.items())
    if nearest and nearest[0][0] <= reach:
        return nearest[0][1], layout.um(nearest[0][0])
    raise CheckError("%s %s connection at (%.3f, %.3f) lies in no via of the layout" % (
        net, cut, layout.um(bottom[0]), layout.um(bottom[1])))


# FEEDINGS
def read_sources(config, layout):
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources")
    if not sources:
        raise CheckError("%s sets no power sources" % config)
    taps = {}
    for net in ("VDD", "VSS"):
        if net not in sources:
            raise CheckError("%s feeds no %s" % (config, net))
        taps[net] = []
        for layer, x, y in sources[net]:
            point = (round(x * layout.dbu), round(y * layout.dbu))
            found = [index for index, (tap_layer, box) in enumerate(layout.taps[net])
                     if tap_layer == layer and inside(box, point)]
            if len(found) != 1:
                raise CheckError("%s: source %s (%s, %s) of %s is on %d tap pins" % (config, layer, x, y, net,
                                                                                   len(found)))
            taps[net].append(found[0])
    return taps


def tap_edge(layout, box):
    centre_x = layout.um(box[0] + box[2]) / 2
    centre_y = layout.um(box[1] + box[3]) / 2
    south, west = centre_y < 50.0, centre_x < 150.0
    if south == west:
        raise CheckError("tap pin at (%.2f, %.2f) is on neither or both of the south and west edges" % (
            centre_x, centre_y))
    return "south" if south else "west"


DROP = re.compile(r"^([0-9.]+) % .*?, ([0-9.]+) mV")


def read_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckError("%s is missing: the feeding did not run" % path)
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    power = checks.get("power")
    if not power or power.get("status") != "pass":
        raise CheckError("%s: the power check did not pass" % path)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError("%s: no power figure" % path)
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise CheckError("%s: ir item %s: %s" % (path, name, item.get("text")))
        drops[name[5:]] = (float(match.group(1)), float(match.group(2)), item["status"])
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise CheckError("%s: no drop for %s" % (path, net))
    return figures["power_mw"], drops


def read_currents(path):
    if not Path(path).is_file():
        raise CheckError("%s is missing" % path)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise CheckError("%s: unexpected header" % path)
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                yield (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                       abs(float(row[6])))
            except ValueError:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, ",".join(row)))


def judge_net(layout, net, path, scale, fed_taps, cache):
    worst = {}
    via_current = defaultdict(float)
    tap_current = defaultdict(float)
    reach = {}
    over = defaultdict(int)
    fed = [(tap, layout.taps[net][tap][1]) for tap in fed_taps]
    segments = 0
    for layer0, x0, y0, layer1, x1, y1, current in read_currents(path):
        segments += 1
        first = (round(x0 * layout.dbu), round(y0 * layout.dbu))
        second = (round(x1 * layout.dbu), round(y1 * layout.dbu))

        # current out of each fed tap pin
        for tap, box in fed:
            in_first = layer0 == "TopMetal1" and inside(box, first)
            in_second = layer1 == "TopMetal1" and inside(box, second)
            if in_first != in_second:
                tap_current[tap] += current

        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                raise CheckError("%s: layer %s has no current limit in the table" % (path, layer0))
            key = (net, layer0, first, second)
            if key not in cache:
                width, origin = segment_width(layout, net, layer0, first, second)
                cache[key] = (layout.um(width), origin)
            width, origin = cache[key]
            limit = wire_limit(layer0, width)
            load = current * 1e3 * scale
            place = (layout.um(first[0] + second[0]) / 2, layout.um(first[1] + second[1]) / 2)
            entry = (load / limit, layer0, origin or "grid", place, load, width, limit)
            over[layer0] += load > limit
            if layer0 not in worst or entry[0] > worst[layer0][0]:
                worst[layer0] = entry
            continue

        pair = (layer0, layer1) if (layer0, layer1) in layout.via_cut else (layer1, layer0)
        if pair not in layout.via_cut:
            raise CheckError("%s: no via joins %s and %s" % (path, layer0, layer1))
        bottom, top = (first, second) if pair[0] == layer0 else (second, first)
        key = (net, pair, bottom, top)
        if key not in cache:
            cache[key] = via_of(layout, net, layout.via_cut[pair], bottom, top)
        via, distance = cache[key]
        via_current[via] += current
        reach[pair] = max(reach.get(pair, 0.0), distance)
    if not segments:
        raise CheckError("%s has no segments" % path)

    for via, current in via_current.items():
        via_net, cut, box, cuts = layout.via_list[via]
        limit = via_limit(cut, cuts)
        load = current * 1e3 * scale
        place = (layout.um(box[0] + box[2]) / 2, layout.um(box[1] + box[3]) / 2)
        entry = (load / limit, cut, "array", place, load, cuts, limit)
        over[cut] += load > limit
        if cut not in worst or entry[0] > worst[cut][0]:
            worst[cut] = entry
    arrays = sum(1 for via in layout.via_list if via[0] == net)
    matching = "; ".join("%s %.2f um" % (layout.via_cut[pair], distance) for pair, distance in sorted(
        reach.items(), key=lambda item: list(VIA_LIMITS).index(layout.via_cut[item[0]])))
    matching = "via arrays: %d of %d carry current; largest gap from a connection's ends to its array: %s" % (
        len(via_current), arrays, matching)
    return worst, over, tap_current, segments, matching


# CLOCK NETS
NUMBER = r"([0-9.]+(?:e-?[0-9]+)?)"
CAPACITANCE = {kind: re.compile(r"^ %s capacitance: %s(?:-%s)?$" % (kind, NUMBER, NUMBER), re.M)
               for kind in ("Pin", "Wire")}


def read_clock_caps(path, names):
    text = Path(path).read_text() if Path(path).is_file() else None
    if text is None:
        raise CheckError("%s is missing" % path)
    blocks = re.split(r"^Net ", text, flags=re.M)[1:]
    if len(blocks) != len(names):
        raise CheckError("%s: %d net reports for %d clock nets" % (path, len(blocks), len(names)))
    caps = {}
    for name, block in zip(names, blocks):
        pins = CAPACITANCE["Pin"].search(block)
        wire = CAPACITANCE["Wire"].search(block)
        if not pins or not wire:
            raise CheckError("%s: unparsed report of %s" % (path, name))
        caps[name] = float(pins.group(2) or pins.group(1)) + float(wire.group(2) or wire.group(1))
    return caps


def judge_clocks(layout, caps_path, names_path):
    names = [line for line in Path(names_path).read_text().splitlines() if line]
    caps = read_clock_caps(caps_path, names)
    results = []
    for name in names:
        if name in layout.clock_unrouted:
            if layout.clock_unrouted[name] != 1:
                raise CheckError("clock net %s has %d pins and no wire" % (name, layout.clock_unrouted[name]))
            continue
        segments = layout.clock_segments.get(name)
        if not segments:
            raise CheckError("clock net %s has no segments in the layout dump" % name)
        weakest = min(((wire_limit(layer, size / layout.dbu) if layer in WIRE_LIMITS else via_limit(layer, size)),
                       layer, size) for layer, size in segments.items())
        current = caps[name] * 1e-12 * SUPPLY_VOLTS * CLOCK_HZ * 1e3
        results.append((current / weakest[0], name, caps[name], current, weakest))
    return sorted(results, reverse=True), len(layout.clock_unrouted)


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--feeding", action="append", required=True, metavar="NAME:CONFIG:RUN_FOLDER")
    parser.add_argument("--clock-caps", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--summary")
    parser.add_argument("--inform", action="append", default=[], metavar="NAME",
                        help="a feeding reported for information, whose exceeded limits are not judged")
    args = parser.parse_args()

    failures = []
    notes = []
    errors = []
    summary = {"scale": args.scale, "feedings": {}}
    out = []
    try:
        layout = Layout(args.shapes)
        cache = {}
        for feeding in args.feeding:
            name, config, folder = feeding.split(":")
            taps = read_sources(config, layout)
            power_mw, drops = read_run(folder)
            out.append("FEEDING %s (%s), stream window %.2f mW, currents x %.2f" % (name, config, power_mw,
                                                                                     args.scale))
            record = {"power_mw": power_mw, "nets": {}}
            for net in ("VDD", "VSS"):
                worst, over, tap_current, segments, matching = judge_net(layout, net, Path(folder) / "ir" / ("%s.current.csv" % net),
                                                         args.scale, taps[net], cache)
                drop_pct, drop_mv, drop_status = drops[net]
                out.append("  %s: %d segments; the command's drop %.3f%% (%.2f mV)" % (net, segments, drop_pct,
                                                                                      drop_mv))
                out.append("    " + matching)
                out.append("    %-10s %-9s %-20s %10s %10s %10s %7s %8s %6s" % ("layer", "shape", "place um",
                           "I mA", "width/cuts", "limit mA", "use %", "margin", "over"))
                for layer in list(WIRE_LIMITS) + list(VIA_LIMITS):
                    if layer not in worst:
                        continue
                    use, layer_name, origin, place, load, size, limit = worst[layer]
                    size_text = ("%.3f um" % size) if layer in WIRE_LIMITS else ("%d" % size)
                    out.append("    %-10s %-9s %-20s %10.4f %10s %10.3f %7.2f %7.1fx %6d" % (
                        layer_name, origin.split()[0], "(%.2f, %.2f)" % place, load, size_text, limit, use * 100,
                        (1 / use) if use else math.inf, over[layer]))
                    if use > 1:
                        (notes if name in args.inform else failures).append("%s %s %s at (%.2f, %.2f): %.4f mA over %.3f mA, %d over their limit" % (
                            name, net, layer, place[0], place[1], load, limit, over[layer]))
                total = sum(tap_current.values()) * 1e3
                expected = power_mw / SUPPLY_VOLTS
                if abs(total - expected) > 0.02 * expected:
                    failures.append("%s %s: the tap currents add up to %.2f mA, not the %.2f mA of %.2f mW" % (
                        name, net, total, expected, power_mw))
                edges = defaultdict(float)
                tap_lines = []
                for tap in taps[net]:
                    box = layout.taps[net][tap][1]
                    edge = tap_edge(layout, box)
                    current = tap_current[tap] * 1e3
                    edges[edge] += current
                    tap_lines.append("(%.2f, %.2f) %s %.2f mA" % (layout.um(box[0] + box[2]) / 2,
                                                                 layout.um(box[1] + box[3]) / 2, edge, current))
                out.append("    taps: " + "; ".join(tap_lines))
                out.append("    edges: " + "; ".join("%s %.2f mA" % item for item in sorted(edges.items())) +
                           "; total %.2f mA (%.2f mA from the power figure)" % (total, expected))
                record["nets"][net] = {
                    "drop_pct": drop_pct, "drop_mv": drop_mv, "total_ma": total, "edges_ma": dict(edges),
                    "largest_tap_ma": max(tap_current.values()) * 1e3,
                    "over": dict(over),
                    "worst": {layer: {"use": entry[0], "shape": entry[2], "place": entry[3], "ma": entry[4],
                                      "size": entry[5], "limit_ma": entry[6]} for layer, entry in worst.items()},
                }
            summary["feedings"][name] = record

        clocks, unrouted = judge_clocks(layout, args.clock_caps, args.clock_nets)
        out.append("CLOCK NETS: %d judged, %d drive no load and have no wire; charging current C x %.1f V x %.0f MHz "
                   "held to the direct-current limit of the net's weakest segment (a conservative reading)" % (
                       len(clocks), unrouted, SUPPLY_VOLTS, CLOCK_HZ / 1e6))
        out.append("    %-44s %9s %9s %-16s %9s %8s" % ("net", "C pF", "I mA", "weakest", "limit mA", "margin"))
        for use, net, cap, current, (limit, layer, size) in clocks[:5]:
            weakest = ("%s %.2f um" % (layer, size / layout.dbu)) if layer in WIRE_LIMITS else (
                "%s %d cut" % (layer, size))
            out.append("    %-44s %9.4f %9.4f %-16s %9.3f %7.1fx" % (net, cap, current, weakest, limit, 1 / use))
        for use, net, cap, current, (limit, layer, size) in clocks:
            if use > 1:
                failures.append("clock net %s: %.4f mA over %.3f mA" % (net, current, limit))
        summary["clocks"] = [{"net": net, "pf": cap, "ma": current, "limit_ma": weakest[0], "weakest": weakest[1]}
                             for use, net, cap, current, weakest in clocks[:5]]
    except CheckError as error:
        errors.append(str(error))

    print("\n".join(out))
    summary["failures"] = failures
    summary["errors"] = errors
    summary["information"] = notes
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    for error in errors:
        print("FAIL  " + error)
    if errors:
        print("GRID EM FAIL")
        return 1
    for note in notes:
        print("INFO  " + note)
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        print("GRID EM FAIL")
        return 1
    print("GRID EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
