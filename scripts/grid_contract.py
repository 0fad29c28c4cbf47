#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grid_em import (CheckError, Layout, VIA_LIMITS, WIRE_LIMITS, inside, read_currents, read_run,  # noqa: E402
                     read_sources, segment_width, tap_edge, via_limit, via_of, wire_limit)

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
NETS = ("VDD", "VSS")
WINDOWS = ("stream", "branch")
TAPS = 10
WEST = range(5, 10)
TAP_REACH_UM = 12.0         # TopMetal1 nodes this close to a tap pin are the tap's own node

# CONTRACT
SPREAD_V = 5.0e-3           # tap potentials of a rail within this of each other, at each window's power
BLOCK_DROP_PCT = 0.45       # the block's drop with every tap at one potential, at 1.25 times the branch-miss power
CHIP_DROP_PCT = 1.55        # the chip's drop to its worst tap, likewise
SEARCH_CEILING = 4.0        # the largest spread held is searched up to this many times the contract's

# TOLERANCES
# The command prints currents to four significant digits and pin voltages to 1 uV, and its solver adds a node
# where a source point lies, which moves the strap connections next to a fed tap. Between runs that moved up to
# 0.7% of a segment's largest single-tap current on the straps and vias beside a tap, 1.5 uA on the stacks
# there and 83 uV on the pins (the tap pairs of release 2.0 and 2.1). A segment is reproduced within 1% of the
# largest current it carries in any single-tap run plus 2 uA, which is under 1% of the smallest limit, and a pin
# within 100 uV.
CURRENT_RELATIVE = 0.01
CURRENT_FLOOR = 2e-6        # A
VOLTAGE_TOLERANCE = 100e-6  # V
PENDING_KEY = "grid_contract"
SHARE_KEY = "grid_drop_share"
SIGN_MARGIN = 4.0           # a pair decides a sign only where its two readings differ by this many tolerances
CHUNK = 8192                # columns judged at once


# RUNS
class Runs:
    """Current and pin-voltage files of every analysis run of one rail, on one set of segments and pins. The
    solver puts a node on a strap where a source point lies, so TopMetal1 nodes near a tap pin are merged into one
    node a tap, and the segments inside that node are kept apart."""

    def __init__(self, net, layout, tap_boxes):
        self.net = net
        self.layout = layout
        self.regions = [(box[0] - TAP_REACH_UM, box[1] - TAP_REACH_UM, box[2] + TAP_REACH_UM,
                         box[3] + TAP_REACH_UM) for box in tap_boxes]
        self.nodes = {}
        self.index = {}
        self.raw = []
        self.pins = None
        self.reference = None

    def node(self, text):
        found = self.nodes.get(text)
        if found is None:
            layer, x, y = text.split(",")
            x, y = float(x), float(y)
            found = text
            if layer == "TopMetal1":
                for tap, region in enumerate(self.regions):
                    if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
                        found = "tap%d" % tap
            self.nodes[text] = found
        return found

    def currents(self, folder, first=False):
        path = Path(folder) / "ir" / ("%s.current.csv" % self.net)
        if not path.is_file():
            raise CheckError("%s is missing" % path)
        values = numpy.full(len(self.raw) if not first else 0, numpy.nan)
        inside = {}
        extra = []
        with open(path) as handle:
            header = handle.readline()
            if not header.startswith("Node0 Layer,"):
                raise CheckError("%s: unexpected header" % path)
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    if len(fields) != 7:
                        raise ValueError
                    current = abs(float(fields[6]))
                    key = (self.node(",".join(fields[0:3])), self.node(",".join(fields[3:6])))
                except ValueError:
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                if key[0] == key[1]:
                    inside[key[0]] = max(inside.get(key[0], 0.0), current)
                    continue
                position = self.index.get(key)
                if position is None:
                    if not first:
                        extra.append(key)
                        continue
                    position = len(self.raw)
                    self.index[key] = position
                    self.raw.append(fields[0:6])
                    extra.append(current)
                    continue
                # Connections from one node into a tap's merged node lie in parallel, so they add up.
                merged = key[0].startswith("tap") or key[1].startswith("tap")
                if first:
                    if not merged:
                        raise CheckError("%s: segment %s appears twice" % (path, ",".join(fields[0:6])))
                    extra[position] += current
                elif numpy.isnan(values[position]):
                    values[position] = current
                elif merged:
                    values[position] += current
                else:
                    raise CheckError("%s: segment %s appears twice" % (path, ",".join(fields[0:6])))
        if first:
            return numpy.array(extra), inside
        missing = numpy.isnan(values)
        if extra or missing.any():
            names = [" - ".join(key) for key in extra[:3]] + \
                    [" - ".join(self.raw[i][0:3]) for i in numpy.nonzero(missing)[0][:3]]
            raise CheckError("%s %s: %d segments only in this run and %d missing from it (%s)" % (
                folder, self.net, len(extra), int(missing.sum()), "; ".join(names)))
        return values, inside

    def voltages(self, folder):
        path = Path(folder) / "ir" / ("%s.voltage.csv" % self.net)
        if not path.is_file():
            raise CheckError("%s is missing" % path)
        names = []
        values = []
        with open(path) as handle:
            header = handle.readline()
            if not header.startswith("Instance,Terminal,Layer,"):
                raise CheckError("%s: unexpected header" % path)
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").rsplit(",", 4)
                try:
                    values.append(float(fields[4]))
                except (ValueError, IndexError):
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                names.append(fields[0])
        if self.pins is None:
            self.pins = names
        elif names != self.pins:
            raise CheckError("%s: its pins differ from the first run's" % path)
        if not values:
            raise CheckError("%s has no pins" % path)
        return numpy.array(values)


# SUPERPOSITION
def fit(target, basis):
    """Weights summing to one and constant of target = sum w[k] basis[k] + c over the pins, with the largest
    residual. Every solution carries the whole rail current, so the weights are tap shares and sum to one."""
    last = basis[-1]
    matrix = numpy.column_stack([column - last for column in basis[:-1]] + [numpy.ones_like(target)])
    solution = numpy.linalg.lstsq(matrix, target - last, rcond=None)[0]
    residual = target - last - matrix @ solution
    weights = numpy.r_[solution[:-1], 1 - solution[:-1].sum()]
    return weights, float(solution[-1]), float(numpy.abs(residual).max())


def sign_pairs(single, pairs, tolerance):
    """Signs of each segment's current in the single-tap runs, relative to the run where it is largest, from the
    runs fed at two taps. Returns signs (0 where no pair decides), the number of segments where the pairs disagree
    with each other, and the worst misfit of a pair run against both readings."""
    count = single.shape[1]
    largest = single.max(axis=0)
    decided = []
    misfit = numpy.zeros(count)
    for (first, second), (share, values) in pairs.items():
        same = share * single[first] + (1 - share) * single[second]
        opposite = numpy.abs(share * single[first] - (1 - share) * single[second])
        scale = tolerance + largest * CURRENT_RELATIVE
        error_same = numpy.abs(values - same)
        error_opposite = numpy.abs(values - opposite)
        misfit = numpy.maximum(misfit, numpy.minimum(error_same, error_opposite) / scale)
        sure = (same - opposite) > SIGN_MARGIN * scale
        relation = numpy.where(error_same <= error_opposite, 1, -1) * sure
        decided.append((first, second, relation))
    signs = numpy.zeros((TAPS, count), dtype=int)
    reference = single.argmax(axis=0)
    signs[reference, numpy.arange(count)] = 1
    for _ in range(TAPS):
        for first, second, relation in decided:
            grow = (signs[first] != 0) & (signs[second] == 0) & (relation != 0)
            signs[second][grow] = signs[first][grow] * relation[grow]
            grow = (signs[second] != 0) & (signs[first] == 0) & (relation != 0)
            signs[first][grow] = signs[second][grow] * relation[grow]
    conflicts = numpy.zeros(count, dtype=bool)
    for first, second, relation in decided:
        conflicts |= (relation != 0) & (signs[first] != 0) & (signs[second] != 0) & \
                     (signs[first] * signs[second] != relation)
    return signs, conflicts, misfit


# LIMITS OF EACH SEGMENT
def segment_limits(layout, net, raw, cache):
    """Limit in mA of each wire segment, and the via array of each connection."""
    wire_limit_ma = numpy.full(len(raw), numpy.nan)
    arrays = numpy.full(len(raw), -1)
    for position, (layer0, x0, y0, layer1, x1, y1) in enumerate(raw):
        first = (round(float(x0) * layout.dbu), round(float(y0) * layout.dbu))
        second = (round(float(x1) * layout.dbu), round(float(y1) * layout.dbu))
        if layer0 == layer1:
            key = (net, layer0, first, second)
            if key not in cache:
                width, origin = segment_width(layout, net, layer0, first, second)
                cache[key] = (layout.um(width), origin)
            wire_limit_ma[position] = wire_limit(layer0, cache[key][0])
            continue
        pair = (layer0, layer1) if (layer0, layer1) in layout.via_cut else (layer1, layer0)
        if pair not in layout.via_cut:
            raise CheckError("%s: no via joins %s and %s" % (net, layer0, layer1))
        bottom, top = (first, second) if pair[0] == layer0 else (second, first)
        key = (net, pair, bottom, top)
        if key not in cache:
            cache[key] = via_of(layout, net, layout.via_cut[pair], bottom, top)
        arrays[position] = cache[key][0]
    return wire_limit_ma, arrays


# SET OF TAP POTENTIALS
def directions():
    """Corners of the set of tap potentials within one volt of each other, up to a common shift: every tap at 0 or
    1 V, all equal excluded."""
    return numpy.array([corner for corner in itertools.product((0.0, 1.0), repeat=TAPS) if 0 < sum(corner) < TAPS])


def high_taps(corner):
    return " ".join("T%d" % (tap + 1) for tap in range(TAPS) if corner[tap] > 0)


# SUPERPOSITION OF ONE RAIL
class Rail:
    """Each segment's current for any tap currents of one rail: the signed single-tap solutions of the stream
    window weighted by c = (J - origin) / rail current, on top of the window's one-potential part. A term whose
    sign no pair run decides is carried as the bound sum_k |c_k| b_k, which a negative c_k raises as much as a
    positive one."""

    ARRAYS = ("conductance", "signed", "unsure", "wire", "limit", "array", "array_limit", "array_place",
              "array_layer", "place", "layer", "inner", "pins", "potentials")
    WINDOW_ARRAYS = ("origin", "one_potential", "offset", "extra", "inner_extra", "pins_base", "taps_base")
    NUMBERS = ("source", "sense", "rail_current", "node_limit")
    WINDOW_NUMBERS = ("power_mw", "current", "reported_drop_v")

    def __init__(self, net):
        self.net = net
        self.window = {window: {} for window in WINDOWS}

    def save(self, arrays):
        for name in self.ARRAYS + self.NUMBERS:
            arrays["%s.%s" % (self.net, name)] = numpy.asarray(getattr(self, name))
        for window in WINDOWS:
            for name in self.WINDOW_ARRAYS + self.WINDOW_NUMBERS:
                arrays["%s.%s.%s" % (self.net, window, name)] = numpy.asarray(self.window[window][name])

    @classmethod
    def load(cls, arrays, net):
        rail = cls(net)
        try:
            for name in cls.ARRAYS:
                setattr(rail, name, arrays["%s.%s" % (net, name)])
            for name in cls.NUMBERS:
                setattr(rail, name, float(arrays["%s.%s" % (net, name)]))
            for window in WINDOWS:
                for name in cls.WINDOW_ARRAYS:
                    rail.window[window][name] = arrays["%s.%s.%s" % (net, window, name)]
                for name in cls.WINDOW_NUMBERS:
                    rail.window[window][name] = float(arrays["%s.%s.%s" % (net, window, name)])
        except KeyError as error:
            raise CheckError("the basis file has no %s" % error)
        rail.prepare()
        return rail

    def prepare(self):
        self.wire_columns = numpy.nonzero(self.wire)[0]
        vias = numpy.nonzero(~self.wire)[0]
        self.via_columns = vias[numpy.argsort(self.array[vias], kind="stable")]
        groups = self.array[self.via_columns]
        self.via_starts = numpy.r_[0, numpy.nonzero(numpy.diff(groups))[0] + 1]
        if not numpy.array_equal(groups[self.via_starts], numpy.arange(len(self.array_limit))):
            raise CheckError("%s: via arrays without connections" % self.net)
        self.array_chunks = []
        first = 0
        for last in range(1, len(self.via_starts) + 1):
            end = self.via_starts[last] if last < len(self.via_starts) else len(self.via_columns)
            if end - self.via_starts[first] >= CHUNK or last == len(self.via_starts):
                self.array_chunks.append((first, last))
                first = last
        self.directions = directions()
        self.steps = self.sense * self.directions @ self.conductance / self.rail_current

    # currents
    def coefficients(self, window, currents):
        return (numpy.atleast_2d(currents) - self.window[window]["origin"]) / self.rail_current

    def currents(self, window, coefficients, columns):
        part = self.window[window]
        return (numpy.abs(part["offset"][columns] + coefficients @ self.signed[:, columns]) +
                numpy.abs(coefficients) @ self.unsure[:, columns] + part["extra"][columns])

    def vertex_currents(self, window, spread):
        """Tap currents at every corner of the set, one row a corner."""
        return self.window[window]["one_potential"] + spread * self.steps * self.rail_current

    def array_columns(self, first, last):
        end = self.via_starts[last] if last < len(self.via_starts) else len(self.via_columns)
        return self.via_columns[self.via_starts[first]:end], self.via_starts[first:last] - self.via_starts[first]

    def judge(self, window, currents, scale):
        """Largest use of its limit of every wire segment, tap node and via array over the rows of tap currents,
        and the row that sets it."""
        coefficients = self.coefficients(window, currents)
        found = {}
        uses, rows = [], []
        for start in range(0, len(self.wire_columns), CHUNK):
            columns = self.wire_columns[start:start + CHUNK]
            use = self.currents(window, coefficients, columns) * scale / self.limit[columns]
            uses.append(use.max(axis=0))
            rows.append(use.argmax(axis=0))
        found["wire"] = (numpy.concatenate(uses), numpy.concatenate(rows))
        uses, rows = [], []
        for first, last in self.array_chunks:
            columns, starts = self.array_columns(first, last)
            totals = numpy.add.reduceat(self.currents(window, coefficients, columns), starts, axis=1)
            use = totals * scale / self.array_limit[first:last]
            uses.append(use.max(axis=0))
            rows.append(use.argmax(axis=0))
        found["array"] = (numpy.concatenate(uses), numpy.concatenate(rows))
        use = (numpy.abs(coefficients) @ self.inner + self.window[window]["inner_extra"]) * scale / self.node_limit
        found["node"] = (use.max(axis=0), use.argmax(axis=0))
        return found

    # spread held
    def spread(self, window, scale, level, over):
        """Largest spread of the tap potentials that each row over its limit at the spread level still holds,
        searched along every corner direction up to that level: exact for wire segments and tap nodes, by
        bisection for via arrays. Returns, for each kind, the rows, their spreads and the direction that sets
        each."""
        start = (self.window[window]["one_potential"] - self.window[window]["origin"]) / self.rail_current
        part = self.window[window]
        found = {}
        rows = numpy.nonzero(over["wire"])[0]
        held, direction = [], []
        for first in range(0, len(rows), 256):
            columns = self.wire_columns[rows[first:first + 256]]
            result = exact_spread(start, self.steps, self.signed[:, columns], self.unsure[:, columns],
                                  part["offset"][columns], part["extra"][columns],
                                  self.limit[columns] / scale, level)
            held.append(result[0])
            direction.append(result[1])
        found["wire"] = (rows, numpy.concatenate(held or [[]]), numpy.concatenate(direction or [[]]).astype(int))
        rows = numpy.nonzero(over["node"])[0]
        held, direction = exact_spread(start, self.steps, numpy.zeros((TAPS, len(rows))), self.inner[:, rows],
                                       numpy.zeros(len(rows)), part["inner_extra"][rows],
                                       numpy.full(len(rows), self.node_limit / scale), level)
        found["node"] = (rows, held, direction)
        rows = numpy.nonzero(over["array"])[0]
        held, direction = [], []
        batch, size = [], 0
        for number, row in enumerate(rows):
            batch.append(row)
            size += len(self.array_columns(row, row + 1)[0])
            if size < 2048 and number + 1 < len(rows):
                continue
            groups = [self.array_columns(one, one + 1)[0] for one in batch]
            columns = numpy.concatenate(groups)
            starts = numpy.cumsum([0] + [len(one) for one in groups[:-1]])
            result = bisect_spread(start, self.steps, self.signed[:, columns], self.unsure[:, columns],
                                   part["offset"][columns], part["extra"][columns], starts,
                                   self.array_limit[batch] / scale, level)
            held.append(result[0])
            direction.append(result[1])
            batch, size = [], 0
        found["array"] = (rows, numpy.concatenate(held or [[]]), numpy.concatenate(direction or [[]]).astype(int))
        return found

    # drop
    def drops(self, window, currents):
        """Drop from the worst and from the best tap for each row of tap currents, the tap potentials, and the
        extreme pin, in V. A solution is known up to a constant, so only differences count."""
        coefficients = self.coefficients(window, currents)
        part = self.window[window]
        taps = part["taps_base"] + coefficients @ self.potentials
        extreme = []
        for start in range(0, len(coefficients), 64):
            pins = part["pins_base"] + coefficients[start:start + 64] @ self.pins
            extreme.append(pins.min(axis=1) if self.net == "VDD" else pins.max(axis=1))
        extreme = numpy.concatenate(extreme)
        if self.net == "VDD":
            return taps.min(axis=1) - extreme, taps.max(axis=1) - extreme, taps, extreme
        return extreme - taps.max(axis=1), extreme - taps.min(axis=1), taps, extreme

    # rows
    def describe(self, kind, row):
        """Layer, place and limit in mA of a row."""
        if kind == "wire":
            column = self.wire_columns[row]
            return str(self.layer[column]), tuple(self.place[column]), self.limit[column] * 1e3
        if kind == "array":
            return str(self.array_layer[row]), tuple(self.array_place[row]), self.array_limit[row] * 1e3
        return "TopMetal1", ("tap node T%d" % (row + 1),), self.node_limit * 1e3

    def layers(self, kind):
        if kind == "wire":
            return self.layer[self.wire_columns]
        if kind == "array":
            return self.array_layer
        return numpy.full(TAPS, "tap nodes")


def exact_spread(start, steps, signed, unsure, offset, extra, limit, ceiling):
    """Largest spread t up to the ceiling at which |offset + c signed| + |c| unsure + extra, with c = start + t
    step, stays within the limit, the least over the directions (rows of steps) for each column, with the
    direction that sets it (-1 where the ceiling holds). Between the spreads at which a coefficient changes sign
    the unsigned part is linear, and |x| is the larger of x and -x, so every piece has an exact root."""
    pieces = []
    for number, step in enumerate(steps):
        with numpy.errstate(divide="ignore", invalid="ignore"):
            crossings = -start / step
        bounds = numpy.unique(numpy.r_[0.0, crossings[(crossings > 0) & (crossings < ceiling)], ceiling])
        for low, high in zip(bounds[:-1], bounds[1:]):
            signs = numpy.sign(start + (low + high) / 2 * step)
            pieces.append((number, low, high, signs * start, signs * step))
    number = numpy.array([piece[0] for piece in pieces])
    low = numpy.array([piece[1] for piece in pieces])[:, None]
    high = numpy.array([piece[2] for piece in pieces])[:, None]
    unsigned = numpy.array([piece[3] for piece in pieces]) @ unsure
    growth = numpy.array([piece[4] for piece in pieces]) @ unsure
    base = offset + start @ signed
    slope_signed = (steps @ signed)[number]
    held = numpy.full(signed.shape[1], ceiling)
    direction = numpy.full(signed.shape[1], -1)
    for sign in (1, -1):
        intercept = sign * base + unsigned + extra
        slope = sign * slope_signed + growth
        with numpy.errstate(divide="ignore", invalid="ignore"):
            root = numpy.where(slope > 0, (limit - intercept) / slope, numpy.inf)
        margin = 1e-9 * ceiling
        root = numpy.where((root >= low - margin) & (root <= high + margin), numpy.maximum(root, 0.0), numpy.inf)
        best = root.min(axis=0)
        better = best < held
        held[better] = best[better]
        direction[better] = number[root.argmin(axis=0)[better]]
    at_zero = numpy.abs(base) + numpy.abs(start) @ unsure + extra
    held[at_zero > limit] = 0.0
    return held, direction


def bisect_spread(start, steps, signed, unsure, offset, extra, starts, limit, ceiling, rounds=48):
    """As exact_spread for via arrays, each the sum of its connections (columns grouped from starts), by
    bisection along each direction, since the connections' signed parts turn at different spreads."""
    base = offset + start @ signed
    slope = steps @ signed
    group = numpy.repeat(numpy.arange(len(starts)), numpy.diff(numpy.r_[starts, signed.shape[1]]))
    bound = numpy.add.reduceat(unsure, starts, axis=1)
    fixed = numpy.add.reduceat(extra, starts)

    def total(spread):
        value = numpy.add.reduceat(numpy.abs(base + spread[:, group] * slope), starts, axis=1) + fixed
        for tap in range(TAPS):
            value += numpy.abs(start[tap] + spread * steps[:, tap:tap + 1]) * bound[tap]
        return value

    low = numpy.zeros((len(steps), len(starts)))
    high = numpy.full_like(low, ceiling)
    holds = total(high) <= limit
    for _ in range(rounds):
        middle = (low + high) / 2
        within = total(middle) <= limit
        low = numpy.where(within, middle, low)
        high = numpy.where(within, high, middle)
    spread = numpy.where(holds, ceiling, low)
    held = spread.min(axis=0)
    direction = numpy.where(held >= ceiling, -1, spread.argmin(axis=0))
    return held, direction


# TAP MODEL
def tap_model(net, potentials, currents, rail_current):
    """Conductances between the taps, from the tap potentials of the single-tap runs. Tap k alone takes the rail
    current, so with the drops D (a column a run) the model J = I0 - G d gives G D = I0 1' - I."""
    drops = (SUPPLY[net] - potentials) if net == "VDD" else (potentials - SUPPLY[net])
    right = numpy.outer(currents, numpy.ones(TAPS)) - rail_current * numpy.eye(TAPS)
    conductance = right @ numpy.linalg.inv(drops.T)
    asymmetry = float(numpy.abs(conductance - conductance.T).max() / numpy.abs(conductance).max())
    conductance = (conductance + conductance.T) / 2
    conductance -= numpy.diag(conductance.sum(axis=1))
    return conductance, asymmetry


# SIGN-OFF RUN
def signoff_taps(layout, taps, folder):
    """Current out of each tap pin in the sign-off run, which feeds them all: the sum over the segments that
    cross the pin's edge."""
    found = {}
    for net in NETS:
        boxes = [layout.taps[net][tap][1] for tap in taps[net]]
        currents = [0.0] * TAPS
        path = Path(folder) / "ir" / ("%s.current.csv" % net)
        for layer0, x0, y0, layer1, x1, y1, current in read_currents(path):
            if "TopMetal1" not in (layer0, layer1):
                continue
            first = (round(x0 * layout.dbu), round(y0 * layout.dbu))
            second = (round(x1 * layout.dbu), round(y1 * layout.dbu))
            for tap, box in enumerate(boxes):
                if (layer0 == "TopMetal1" and inside(box, first)) != (layer1 == "TopMetal1" and inside(box, second)):
                    currents[tap] += current
        found[net] = currents
    return found


# ONE RAIL
def share_text(shares):
    return "[" + " ".join("%.3f" % value for value in shares) + "]"


def reproduce(name, runs, target, signed, unsure, shares, single_max, out):
    """Weighted sum of the signed single-tap solutions against a run that did not build them."""
    predicted = numpy.abs(shares @ signed)
    slack = numpy.abs(shares) @ unsure
    tolerance = CURRENT_FLOOR + CURRENT_RELATIVE * single_max
    error = numpy.abs(predicted - target) - slack
    missed = int((error > tolerance).sum())
    significant = target > 1e-5
    relative = (numpy.abs(predicted - target)[significant] / target[significant]).max(initial=0.0)
    worst = int(numpy.argmax(error / tolerance))
    out.append("    %-14s segments %d, beyond tolerance %d, worst %.2f of its tolerance at %s; largest relative "
               "error above 10 uA %.3f%%" % (name, len(target), missed, error[worst] / tolerance[worst],
                                            "-".join(runs.raw[worst][0:3]), relative * 100))
    return missed, float(relative)


def build(net, layout, taps, folders, out, failures, record):
    """Reads every run of one rail, checks the superposition against the runs that did not build it and returns
    the rail's superposition with the tap model."""
    source = SUPPLY[net]
    boxes = [tuple(layout.um(value) for value in layout.taps[net][tap][1]) for tap in taps]
    runs = Runs(net, layout, boxes)

    # SINGLE-TAP RUNS
    single = []
    pins = []
    inside = []
    powers = []
    for tap in range(TAPS):
        folder = folders["t%02d" % (tap + 1)]
        powers.append(read_run(folder)[0])
        values, region = runs.currents(folder, first=(tap == 0))
        single.append(values)
        inside.append(region)
        pins.append(runs.voltages(folder))
    single = numpy.array(single)
    pins = numpy.array(pins)
    power = powers[0]
    if max(powers) - min(powers) > 1e-4 * power:
        raise CheckError("%s: the single-tap runs read different powers (%s mW)" % (net, powers))
    rail_current = power / 1e3 / SUPPLY["VDD"]
    single_max = single.max(axis=0)
    out.append("  %s: %d segments, %d pins; stream window %.3f mW, %.2f mA" % (
        net, len(runs.raw), len(runs.pins), power, rail_current * 1e3))

    # TAP PAIRS
    potentials = numpy.full((TAPS, TAPS), numpy.nan)
    numpy.fill_diagonal(potentials, source)
    pairs = {}
    worst_fit = 0.0
    for first, second in itertools.combinations(range(TAPS), 2):
        folder = folders["p%02d%02d" % (first + 1, second + 1)]
        if abs(read_run(folder)[0] - power) > 1e-4 * power:
            raise CheckError("%s: run %s reads another power" % (net, folder))
        values, _ = runs.currents(folder)
        weights, constant, residual = fit(runs.voltages(folder), [pins[first], pins[second]])
        worst_fit = max(worst_fit, residual)
        if residual > VOLTAGE_TOLERANCE or weights.min() < 0:
            raise CheckError("%s %s: the pin voltages are not a sum of the single-tap runs' (residual %.1f uV, "
                             "weights %s)" % (net, folder, residual * 1e6, share_text(weights)))
        potentials[second, first] = source - constant / weights[1]
        potentials[first, second] = source - constant / weights[0]
        pairs[(first, second)] = (weights[0] / weights.sum(), values)
    out.append("    tap pairs: 45 runs, pin voltages a weighted sum of two single-tap runs to %.1f uV at worst" % (
        worst_fit * 1e6))

    # SIGNS
    signs, conflicts, misfit = sign_pairs(single, pairs, CURRENT_FLOOR)
    significant = single_max > 10 * CURRENT_FLOOR
    bad_conflicts = int((conflicts & significant).sum())
    bad_misfit = int(((misfit > 1) & significant).sum())
    signed = signs * single
    unsure = (signs == 0) * single
    open_terms = int((signs == 0)[:, significant].sum())
    out.append("    signs: %d segments carry over %.1f uA in some run; %d single-tap terms of them undecided and "
               "carried as a bound; %d segments with pairs that disagree; %d with a pair run that fits neither "
               "sign" % (int(significant.sum()), 10 * CURRENT_FLOOR * 1e6, open_terms, bad_conflicts, bad_misfit))
    if bad_conflicts or bad_misfit:
        failures.append("%s: the tap-pair runs do not give consistent signs (%d conflicts, %d misfits)" % (
            net, bad_conflicts, bad_misfit))

    # INDEPENDENT STREAM RUNS
    out.append("    reproduced at the stream window (tolerance %.1f%% of the segment's largest single-tap current "
               "+ %.1f uA; pins %.0f uV):" % (CURRENT_RELATIVE * 100, CURRENT_FLOOR * 1e6, VOLTAGE_TOLERANCE * 1e6))
    feedings = {}
    for name, fed in (("all", range(TAPS)), ("south", range(5)), ("west", WEST)):
        folder = folders[name]
        values, _ = runs.currents(folder)
        weights, constant, residual = fit(runs.voltages(folder), [pins[tap] for tap in fed])
        shares = numpy.zeros(TAPS)
        shares[list(fed)] = weights
        tap_potentials = shares @ potentials + constant
        tap_error = float(numpy.abs(tap_potentials[list(fed)] - source).max())
        missed, relative = reproduce(name, runs, values, signed, unsure, shares, single_max, out)
        out.append("      pins: residual %.1f uV; fed taps at the supply to %.1f uV; shares %s" % (
            residual * 1e6, tap_error * 1e6, share_text(shares)))
        if residual > VOLTAGE_TOLERANCE or tap_error > 2 * VOLTAGE_TOLERANCE or missed or weights.min() < 0:
            failures.append("%s: the single-tap solutions do not reproduce run %s (%d segments beyond tolerance, "
                            "pins %.1f uV, taps %.1f uV)" % (net, name, missed, residual * 1e6, tap_error * 1e6))
        feedings[name] = {"fed": list(fed), "shares": shares.tolist(), "potentials": tap_potentials.tolist(),
                          "segments_missed": missed, "largest_relative": relative, "pin_residual_v": residual,
                          "tap_error_v": tap_error}
    record["stream"] = feedings

    # TAP MODEL
    stream_currents = numpy.array(feedings["all"]["shares"]) * rail_current
    conductance, asymmetry = tap_model(net, potentials, stream_currents, rail_current)
    off = conductance - numpy.diag(numpy.diag(conductance))
    out.append("    tap model: conductance matrix asymmetric by %.2f%% of its largest entry before averaging; "
               "largest positive off-diagonal %.3g S" % (asymmetry * 100, off.max()))
    if asymmetry > 0.01:
        failures.append("%s: the tap model's conductances are not symmetric (%.2f%%)" % (net, asymmetry * 100))

    # BRANCH-MISS WINDOW
    # The sign-off run feeds every tap. Its single-tap solutions are its own plus the stream window's, with the
    # rail current moved from the sign-off run's shares to one tap. The sign of the sign-off run's own current
    # against the single-tap terms is taken from the west-alone run where the two readings lie apart, and
    # carried as a bound elsewhere.
    branch_power, branch_drops = read_run(folders["signoff"])
    ratio = branch_power / power
    branch_current = branch_power / 1e3 / SUPPLY["VDD"]
    branch_values, branch_inside = runs.currents(folders["signoff"])
    branch_pins = runs.voltages(folders["signoff"])
    branch_taps = folders["signoff_taps"][net]
    branch_shares = numpy.array(branch_taps) / sum(branch_taps)
    branch_basis = branch_pins + ratio * (pins - branch_shares @ pins)
    branch_potentials = source + ratio * (potentials - branch_shares @ potentials)
    folder = folders["branch_west"]
    values, _ = runs.currents(folder)
    weights, constant, residual = fit(runs.voltages(folder), [branch_basis[tap] for tap in WEST])
    shares = numpy.zeros(TAPS)
    shares[list(WEST)] = weights
    tap_potentials = shares @ branch_potentials + constant
    tap_error = float(numpy.abs(tap_potentials[list(WEST)] - source).max())
    moved = ratio * ((shares - branch_shares) @ signed)
    slack = ratio * (numpy.abs(shares - branch_shares) @ unsure)
    tolerance = CURRENT_FLOOR + CURRENT_RELATIVE * (branch_values + ratio * single_max)
    same = numpy.abs(numpy.abs(branch_values + moved) - values)
    opposite = numpy.abs(numpy.abs(branch_values - moved) - values)
    decided = numpy.abs(numpy.abs(branch_values + moved) - numpy.abs(branch_values - moved)) > \
        SIGN_MARGIN * tolerance + 2 * slack
    branch_sign = numpy.where(decided, numpy.where(same <= opposite, 1, -1), 0)
    error = numpy.where(decided, numpy.where(branch_sign > 0, same, opposite), numpy.minimum(same, opposite)) - slack
    missed = int((error > tolerance).sum())
    out.append("    reproduced at the branch-miss window (%.3f mW, the sign-off run's solution plus the stream "
               "window's tap-to-tap part scaled by %.4f):" % (branch_power, ratio))
    out.append("      west alone: pins residual %.1f uV, fed taps at the supply to %.1f uV, shares %s; segments "
               "beyond tolerance %d of %d; the sign-off run's own current signed on %d segments and carried as a "
               "bound on %d" % (residual * 1e6, tap_error * 1e6, share_text(shares), missed, len(values),
                                int(decided.sum()), int((~decided & (branch_values > 10 * CURRENT_FLOOR)).sum())))
    if residual > VOLTAGE_TOLERANCE or tap_error > 2 * VOLTAGE_TOLERANCE or missed:
        failures.append("%s: the branch-miss solutions do not reproduce the west-alone run (%d segments, pins "
                        "%.1f uV, taps %.1f uV)" % (net, missed, residual * 1e6, tap_error * 1e6))
    record["branch"] = {"power_mw": branch_power, "signoff_shares": branch_shares.tolist(),
                        "west": {"fed": list(WEST), "shares": shares.tolist(), "potentials": tap_potentials.tolist(),
                                 "pin_residual_v": residual, "tap_error_v": tap_error, "segments_missed": missed}}
    record["model"] = {
        "taps": [{"x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                  "edge": tap_edge(layout, layout.taps[net][tap][1])} for box, tap in zip(boxes, taps)],
        "conductance_s": conductance.tolist(),
        "currents_a": {"stream": stream_currents.tolist(), "branch": (branch_shares * branch_current).tolist()},
        "rail_current_a": {"stream": rail_current, "branch": branch_current},
        "readback": {
            "stream": {name: {"fed": feeding["fed"],
                              "currents_a": (numpy.array(feeding["shares"]) * rail_current).tolist(),
                              "potentials_v": feeding["potentials"]} for name, feeding in feedings.items()},
            "branch": {"west": {"fed": list(WEST), "currents_a": (shares * branch_current).tolist(),
                                "potentials_v": tap_potentials.tolist()}},
        },
    }

    # LIMITS
    wire_limits, arrays = segment_limits(layout, net, runs.raw, {})
    wire = ~numpy.isnan(wire_limits)
    via_ids, compact = numpy.unique(arrays[~wire], return_inverse=True)
    array = numpy.full(len(runs.raw), -1)
    array[~wire] = compact
    places = numpy.array([((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
                          for _, x0, y0, _, x1, y1 in runs.raw])
    inner = numpy.array([[region.get("tap%d" % tap, 0.0) for tap in range(TAPS)] for region in inside])

    rail = Rail(net)
    rail.source = source
    rail.sense = 1.0 if net == "VDD" else -1.0
    rail.rail_current = rail_current
    rail.conductance = conductance
    rail.signed = signed
    rail.unsure = unsure
    rail.wire = wire
    rail.limit = numpy.where(wire, wire_limits, numpy.nan) / 1e3
    rail.array = array
    rail.array_limit = numpy.array([via_limit(layout.via_list[via][1], layout.via_list[via][3])
                                    for via in via_ids]) / 1e3
    rail.array_layer = numpy.array([layout.via_list[via][1] for via in via_ids])
    rail.array_place = numpy.array([(layout.um(layout.via_list[via][2][0] + layout.via_list[via][2][2]) / 2,
                                     layout.um(layout.via_list[via][2][1] + layout.via_list[via][2][3]) / 2)
                                    for via in via_ids])
    rail.place = places
    rail.layer = numpy.array([row[0] for row in runs.raw])
    rail.inner = inner
    rail.node_limit = min(wire_limit("TopMetal1", box[2] - box[0]) for box in boxes) / 1e3
    rail.pins = pins
    rail.potentials = potentials
    zero = numpy.zeros(len(runs.raw))
    rail.window["stream"] = {
        "origin": numpy.zeros(TAPS), "one_potential": stream_currents, "offset": zero, "extra": zero,
        "inner_extra": numpy.zeros(TAPS), "pins_base": numpy.zeros(len(runs.pins)), "taps_base": numpy.zeros(TAPS),
        "power_mw": power, "current": rail_current,
        "reported_drop_v": read_run(folders["all"])[1][net][0] / 100 * SUPPLY["VDD"]}
    branch_one = branch_shares * branch_current
    rail.window["branch"] = {
        "origin": branch_one, "one_potential": branch_one, "offset": branch_sign * branch_values,
        "extra": (branch_sign == 0) * branch_values,
        "inner_extra": numpy.array([branch_inside.get("tap%d" % tap, 0.0) for tap in range(TAPS)]),
        "pins_base": branch_pins, "taps_base": numpy.full(TAPS, source),
        "power_mw": branch_power, "current": branch_current,
        "reported_drop_v": branch_drops[net][0] / 100 * SUPPLY["VDD"]}
    rail.prepare()
    return rail


# THE CONTRACT
def layer_order(layer):
    order = list(WIRE_LIMITS) + list(VIA_LIMITS) + ["tap nodes"]
    return order.index(layer) if layer in order else len(order)


def place_text(place):
    return place[0] if isinstance(place[0], str) else "(%.2f, %.2f)" % place


def contract(rail, window, scale, out, failures, share_over):
    """Judges one window: every row at every corner of the set at the contract's spread, the largest spread each
    row holds, the tap currents over the set and the drop from the worst tap. Returns the record and whether the
    spread is held."""
    part = rail.window[window]
    corners = rail.directions
    record = {"power_mw": part["power_mw"], "rail_current_ma": part["current"] * 1e3}
    out.append("    %s window, %.3f mW, %.2f mA; currents and spread x %.2f over the %d corners:" % (
        window, part["power_mw"], part["current"] * 1e3, scale, len(corners)))

    # EVERY ROW AT THE CONTRACT'S SPREAD
    judged = rail.judge(window, rail.vertex_currents(window, SPREAD_V), scale)
    over = {kind: use > 1 for kind, (use, _) in judged.items()}
    level = SPREAD_V
    if not any(flags.any() for flags in over.values()):
        level = SPREAD_V * SEARCH_CEILING
        over = {kind: use > 1 for kind, (use, _) in rail.judge(window, rail.vertex_currents(window, level),
                                                                scale).items()}

    # LARGEST SPREAD HELD
    found = rail.spread(window, scale, level, over)
    least = (level, None, None, -1)
    for kind, (rows, held, direction) in found.items():
        if len(rows) and held.min() < least[0]:
            best = int(held.argmin())
            least = (float(held[best]), kind, int(rows[best]), int(direction[best]))
    held_mv, kind, row, direction = least[0] * 1e3, least[1], least[2], least[3]
    if kind is not None and 0 < least[0] < level:
        # the limiting row again, by the general evaluation, at and just past its spread
        check = []
        for factor in (1 - 1e-6, 1 + 1e-6):
            currents = rail.window[window]["one_potential"] + factor * least[0] * rail.steps[direction] * \
                rail.rail_current
            check.append(rail.judge(window, currents[None, :], scale)[kind][0][row])
        if not check[0] <= 1 + 1e-6 < check[1] + 1e-5:
            raise CheckError("%s %s: the spread search and the direct evaluation disagree (use %.6f and %.6f around "
                             "%.4f mV)" % (rail.net, window, check[0], check[1], held_mv))
    if (least[0] < SPREAD_V) != any(flags.any() for flags in over.values()) and level == SPREAD_V:
        raise CheckError("%s %s: the spread search and the corners disagree" % (rail.net, window))
    at_least = kind is None
    if at_least:
        text = "at least %.1f mV (the search's ceiling), no row over its limit there" % (level * 1e3)
        limiting = None
    else:
        layer, place, limit = rail.describe(kind, row)
        high = high_taps(corners[direction]) if direction >= 0 else "any"
        text = "%.3f mV (%.3f mV at %.2f times), set by %s %s with %s high" % (
            held_mv, held_mv * scale, scale, layer, place_text(place), high)
        limiting = {"layer": layer, "kind": kind, "place": list(place), "limit_ma": float(limit), "high_taps": high}
    out.append("      largest spread held: " + text)
    record.update({"held_mv": held_mv, "held_at_least": at_least, "limiting": limiting})

    # WORST ROW OF EACH LAYER AT THE CONTRACT'S SPREAD
    out.append("      %-10s %-20s %9s %9s %7s %6s %9s  %s" % ("layer", "place um", "I mA", "limit mA", "use %",
                                                          "over", "held mV", "corner at %.1f mV (high taps)" % (
                                                              SPREAD_V * 1e3)))
    layers = {}
    for kind_name, (use, which) in judged.items():
        names = rail.layers(kind_name)
        held_rows = dict(zip(found[kind_name][0].tolist(), found[kind_name][1].tolist()))
        for layer in sorted(set(names.tolist()), key=layer_order):
            chosen = numpy.nonzero(names == layer)[0]
            best = int(chosen[use[chosen].argmax()])
            held = min([held_rows[row] for row in chosen if row in held_rows], default=level)
            name, place, limit = rail.describe(kind_name, best)
            layers[layer] = {"use": float(use[best]), "place": list(place), "ma": float(use[best] * limit),
                             "limit_ma": float(limit), "over": int((use[chosen] > 1).sum()),
                             "high_taps": high_taps(corners[which[best]]), "held_mv": held * 1e3,
                             "held_at_least": held >= level}
    for layer in sorted(layers, key=layer_order):
        entry = layers[layer]
        out.append("      %-10s %-20s %9.4f %9.3f %7.2f %6d %9s  %s" % (
            layer, place_text(tuple(entry["place"])), entry["ma"], entry["limit_ma"], entry["use"] * 100,
            entry["over"], ("%s%.3f" % (">=" if entry["held_at_least"] else "", entry["held_mv"])),
            entry["high_taps"]))
    record["layers"] = layers

    # TAP CURRENTS OVER THE SET
    currents = rail.vertex_currents(window, SPREAD_V) * scale * 1e3
    least_ma, largest_ma = currents.min(axis=0), currents.max(axis=0)
    out.append("      tap currents over the set at %.2f times, mA: %s" % (scale, "; ".join(
        "T%d %.2f to %.2f" % (tap + 1, least_ma[tap], largest_ma[tap]) for tap in range(TAPS))))
    record["tap_currents_ma"] = {"least": least_ma.tolist(), "largest": largest_ma.tolist()}

    # DROP FROM THE WORST TAP
    # The superposed drop from the worst tap must never pass the drop with every tap at one potential, since every
    # pin's potential is a convex combination of the tap potentials less its one-potential drop.
    worst, best, taps, _ = rail.drops(window, rail.vertex_currents(window, SPREAD_V))
    one, _, one_taps, _ = rail.drops(window, part["one_potential"][None, :])
    one = float(one[0])
    shift = taps - SPREAD_V * corners
    residual = float((shift.max(axis=1) - shift.min(axis=1)).max())
    one_pct = one / SUPPLY["VDD"] * 100
    record["drop"] = {"one_potential_mv": one * 1e3, "one_potential_pct": one_pct,
                      "one_potential_scaled_pct": one_pct * scale, "reported_mv": part["reported_drop_v"] * 1e3,
                      "worst_tap_mv": float(worst.max()) * 1e3,
                      "worst_tap_pct": float(worst.max()) / SUPPLY["VDD"] * 100,
                      "best_tap_mv": float(best.max()) * 1e3, "model_residual_uv": residual * 1e6}
    out.append("      drop: every tap at one potential %.3f mV, %.3f%% (%.3f%% at %.2f times; the run's own figure "
               "%.3f mV); from the worst tap over the corners at most %.3f mV; from the best tap up to %.3f mV; tap "
               "potentials given back by the model to %.1f uV" % (
                   one * 1e3, one_pct, one_pct * scale, scale, part["reported_drop_v"] * 1e3, worst.max() * 1e3,
                   best.max() * 1e3, residual * 1e6))
    if abs(one - part["reported_drop_v"]) > VOLTAGE_TOLERANCE:
        failures.append("%s %s: the superposed drop with every tap at one potential, %.3f mV, is not the run's "
                        "%.3f mV" % (rail.net, window, one * 1e3, part["reported_drop_v"] * 1e3))
    if worst.max() > one + VOLTAGE_TOLERANCE:
        number = int(worst.argmax())
        failures.append("%s %s: the drop from the worst tap reaches %.3f mV with %s high, above the %.3f mV with "
                        "every tap at one potential" % (rail.net, window, worst.max() * 1e3,
                                                        high_taps(corners[number]), one * 1e3))
    if residual > VOLTAGE_TOLERANCE:
        failures.append("%s %s: the tap model gives the corners' tap potentials back only to %.1f uV" % (
            rail.net, window, residual * 1e6))
    if window == "branch" and part["reported_drop_v"] * scale / SUPPLY["VDD"] * 100 > BLOCK_DROP_PCT:
        share_over.append("%s: the drop with every tap at one potential, %.4f%% at %.2f times the branch-miss power, "
                        "is over the block's share of %.2f%%" % (
                            rail.net, part["reported_drop_v"] * scale / SUPPLY["VDD"] * 100, scale, BLOCK_DROP_PCT))
    return record, at_least or least[0] >= SPREAD_V, text


# A CHIP'S OWN TAP POTENTIALS OR CURRENTS
def read_chip(path, rails):
    """Tap currents of every window and rail from the chip's file, with the tap potentials where it gives them."""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError("%s: %s" % (path, error))
    unknown = sorted(set(data) - set(WINDOWS))
    if unknown:
        raise CheckError("%s: unknown table %s" % (path, ", ".join(unknown)))
    found = {}
    for window in WINDOWS:
        table = data.get(window)
        if not isinstance(table, dict):
            raise CheckError("%s: no [%s] table" % (path, window))
        unknown = sorted(set(table) - set(NETS))
        if unknown:
            raise CheckError("%s: [%s] names %s, which is not a rail" % (path, window, ", ".join(unknown)))
        for net in NETS:
            entry = table.get(net)
            if not isinstance(entry, dict):
                raise CheckError("%s: [%s] gives nothing for %s" % (path, window, net))
            kinds = [key for key in ("potentials_mv", "currents_ma") if key in entry]
            if len(kinds) != 1 or len(entry) != 1:
                raise CheckError("%s: %s.%s must give exactly one of potentials_mv and currents_ma" % (
                    path, window, net))
            values = entry[kinds[0]]
            if not isinstance(values, list) or len(values) != TAPS or \
                    not all(isinstance(value, (int, float)) and math.isfinite(value) for value in values):
                raise CheckError("%s: %s.%s.%s must hold %d numbers, one a tap from T1 to T%d" % (
                    path, window, net, kinds[0], TAPS, TAPS))
            rail = rails[net]
            values = numpy.array(values, dtype=float) / 1e3
            if kinds[0] == "currents_ma":
                expected = rail.window[window]["current"]
                if abs(values.sum() - expected) > CURRENT_RELATIVE * expected:
                    raise CheckError("%s: %s.%s: the tap currents add up to %.3f mA, not the rail's %.3f mA at the %s "
                                     "window (within %.0f%%)" % (path, window, net, values.sum() * 1e3,
                                                                 expected * 1e3, window, CURRENT_RELATIVE * 100))
                found[(window, net)] = (values, None)
                continue
            if numpy.abs(values - SUPPLY[net]).max() > 0.1 * SUPPLY["VDD"]:
                raise CheckError("%s: %s.%s: potentials must be the taps' own in mV, within 10%% of %.0f mV" % (
                    path, window, net, SUPPLY[net] * 1e3))
            found[(window, net)] = (rail.window[window]["one_potential"] + rail.sense * rail.conductance @ values,
                                    values)
    return found


def judge_chip(path, rails, scale):
    out = ["CHIP TAPS %s: currents and drops x %.2f" % (path, scale)]
    missed = []
    for (window, net), (currents, potentials) in read_chip(path, rails).items():
        rail = rails[net]
        scaled = currents * scale * 1e3
        if potentials is not None:
            given = "potentials %.2f to %.2f mV (spread %.2f mV; the contract's %.1f mV)" % (
                potentials.min() * 1e3, potentials.max() * 1e3, (potentials.max() - potentials.min()) * 1e3,
                SPREAD_V * 1e3)
        else:
            given = "tap currents"
        out.append("  %s %s: %s; tap currents at %.2f times %.2f to %.2f mA" % (
            window, net, given, scale, scaled.min(), scaled.max()))

        # segments and arrays
        judged = rail.judge(window, currents[None, :], scale)
        worst = max(((float(use.max()), kind, int(use.argmax())) for kind, (use, _) in judged.items() if len(use)))
        layer, place, limit = rail.describe(worst[1], worst[2])
        count = sum(int((use > 1).sum()) for use, _ in judged.values())
        out.append("    worst: %s %s, %.4f mA against %.3f mA, %.1f%%; %d over their limit" % (
            layer, place_text(place), worst[0] * limit, limit, worst[0] * 100, count))
        if count:
            missed.append("%s %s: %d over their limit, worst %s %s at %.2f times it" % (
                window, net, count, layer, place_text(place), worst[0]))

        # drop
        block, _, taps, extreme = rail.drops(window, currents[None, :])
        block_pct = float(block[0]) / SUPPLY["VDD"] * 100 * scale
        if window != "branch":
            out.append("    drop for information: the block's from its worst tap %.3f%% at %.2f times" % (
                block_pct, scale))
            continue
        if potentials is None:
            out.append("    drop at %.2f times: the block's from its worst tap %.3f%% (share %.2f%%); the chip's own "
                       "drop to that tap is not in the file and adds to it" % (scale, block_pct, BLOCK_DROP_PCT))
            if block_pct > BLOCK_DROP_PCT:
                missed.append("%s %s: the block's drop %.3f%% over its share" % (window, net, block_pct))
            continue
        shift = float(numpy.mean(potentials - taps[0]))
        pin = float(extreme[0]) + shift
        chip_pct = abs(SUPPLY[net] - (potentials.min() if net == "VDD" else potentials.max())) / SUPPLY["VDD"] * \
            100 * scale
        total_pct = abs(SUPPLY[net] - pin) / SUPPLY["VDD"] * 100 * scale
        out.append("    drop at %.2f times: the chip's to its worst tap %.3f%% (share %.2f%%), the block's from that "
                   "tap %.3f%% (share %.2f%%), together %.3f%% (limit %.1f%%); tap potentials given back by the model "
                   "to %.1f uV" % (scale, chip_pct, CHIP_DROP_PCT, block_pct, BLOCK_DROP_PCT, total_pct,
                                   CHIP_DROP_PCT + BLOCK_DROP_PCT,
                                   float(numpy.abs(potentials - taps[0] - shift).max()) * 1e6))
        if chip_pct > CHIP_DROP_PCT or block_pct > BLOCK_DROP_PCT or total_pct > CHIP_DROP_PCT + BLOCK_DROP_PCT:
            missed.append("%s %s: drop %.3f%% (chip %.3f%%, block %.3f%%) over the split" % (
                window, net, total_pct, chip_pct, block_pct))
    print("\n".join(out))
    for text in missed:
        print("FAIL  " + text)
    print("GRID CHIP %s" % ("FAIL" if missed else "PASS"))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Judges the grid over the supply contract's set of tap potentials, "
                                                 "or at a chip's own tap potentials or currents")
    parser.add_argument("--shapes")
    parser.add_argument("--runs", help="folder of the analysis runs t01 .. t10, p0102 .. p0910, all, south, west "
                                       "and branch_west")
    parser.add_argument("--all-taps", help="the all-taps configuration, which orders the taps")
    parser.add_argument("--signoff-run", help="the sign-off run's folder")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--pending")
    parser.add_argument("--summary")
    parser.add_argument("--model", help="tap model and its readback targets, for the hand-off")
    parser.add_argument("--basis", help="the rails' superposition, written by the contract check and read with "
                                        "--chip")
    parser.add_argument("--chip", help="a chip's tap potentials or currents (TOML)")
    args = parser.parse_args()

    if args.chip:
        try:
            if not args.basis or not Path(args.basis).is_file():
                raise CheckError("no basis file %s: run the contract check first" % args.basis)
            with numpy.load(args.basis) as arrays:
                rails = {net: Rail.load(arrays, net) for net in NETS}
            return judge_chip(args.chip, rails, args.scale)
        except CheckError as error:
            print("FAIL  " + str(error))
            print("GRID CHIP FAIL")
            return 1
    missing = [name for name in ("shapes", "runs", "all_taps", "signoff_run") if not getattr(args, name)]
    if missing:
        parser.error("the contract check needs --%s" % ", --".join(name.replace("_", "-") for name in missing))

    out = []
    failures = []
    errors = []
    summary = {"scale": args.scale, "spread_mv": SPREAD_V * 1e3, "rails": {}}
    contract_missed = []
    share_over = []
    rails = {}
    try:
        layout = Layout(args.shapes)
        taps = read_sources(args.all_taps, layout)
        folders = {path.name: path for path in Path(args.runs).iterdir() if path.is_dir()}
        folders["signoff"] = Path(args.signoff_run)
        names = ["t%02d" % (tap + 1) for tap in range(TAPS)] + ["all", "south", "west", "branch_west"] + \
                ["p%02d%02d" % (first + 1, second + 1) for first, second in itertools.combinations(range(TAPS), 2)]
        for name in names:
            if name not in folders:
                raise CheckError("%s/%s is missing: the feeding did not run" % (args.runs, name))
        folders["signoff_taps"] = signoff_taps(layout, taps, folders["signoff"])
        out.append("SUPPLY CONTRACT: tap potentials of each rail within %.1f mV of each other at each window's "
                   "power; the single-tap runs of the stream window, signed by the tap-pair runs" % (SPREAD_V * 1e3))
        for net in NETS:
            record = {}
            rails[net] = build(net, layout, taps[net], folders, out, failures, record)
            record["contract"] = {}
            for window in WINDOWS:
                result, holds, text = contract(rails[net], window, args.scale, out, failures, share_over)
                record["contract"][window] = result
                if not holds:
                    contract_missed.append("%s %s window: largest spread held %s, under %.1f mV" % (
                        net, window, text, SPREAD_V * 1e3))
            summary["rails"][net] = record
    except CheckError as error:
        errors.append(str(error))

    print("\n".join(out))
    summary["failures"] = failures
    summary["errors"] = errors
    summary["contract"] = contract_missed
    summary["share"] = share_over
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    if args.model and not errors:
        Path(args.model).write_text(json.dumps({net: record["model"] for net, record in summary["rails"].items()},
                                               indent=1) + "\n")
    if args.basis:
        Path(args.basis).unlink(missing_ok=True)
        if not errors and not failures:
            arrays = {}
            for rail in rails.values():
                rail.save(arrays)
            with open(args.basis, "wb") as handle:
                numpy.savez(handle, **arrays)
    # VERDICT
    # A spread short of the contract's and a drop over the block's share may each be listed in the pending file
    # under its own key, and are then open. A listed item that holds fails, and so does everything else.
    rows = [line.split()[:1] for line in Path(args.pending).read_text().splitlines()] if args.pending else []
    listed = [PENDING_KEY] in rows
    share_listed = [SHARE_KEY] in rows
    status = "PASS"
    for error in errors:
        print("FAIL  " + error)
    for failure in failures:
        print("FAIL  " + failure)
    if errors or failures:
        status = "FAIL"
    if errors:
        print("GRID CONTRACT FAIL")
        return 1
    for text, key, is_listed in [(text, PENDING_KEY, listed) for text in contract_missed] + \
            [(text, SHARE_KEY, share_listed) for text in share_over]:
        if is_listed:
            print("OPEN  %s, listed as %s in %s" % (text, key, args.pending))
            status = "OPEN" if status == "PASS" else status
        else:
            print("FAIL  " + text)
            status = "FAIL"
    if listed and not contract_missed:
        print("FAIL  %s is listed in %s, but the contract holds" % (PENDING_KEY, args.pending))
        status = "FAIL"
    if share_listed and not share_over:
        print("FAIL  %s is listed in %s, but the drop is within the block's share" % (SHARE_KEY, args.pending))
        status = "FAIL"
    if status == "OPEN":
        print("GRID CONTRACT OPEN: %s" % ", ".join(
            ([PENDING_KEY + ", the spread is not held"] if contract_missed else []) +
            ([SHARE_KEY + ", the drop is over the block's share"] if share_over else [])))
        return 0
    print("GRID CONTRACT %s" % status)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
