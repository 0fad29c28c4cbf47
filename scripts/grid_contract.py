#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grid_em import (CheckError, Layout, VIA_LIMITS, WIRE_LIMITS, inside, read_currents, read_run,  # noqa: E402
                     read_sources, segment_width, tap_edge, via_limit, via_of, wire_limit)

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
NETS = ("VDD", "VSS")
TAPS = 10
WEST = range(5, 10)
CEILING = 0.3
WEST_SHARE = 0.5
DROP_LIMIT_PCT = 1.6        # the specification's static drop at the branch-miss window
TAP_REACH_UM = 12.0         # TopMetal1 nodes this close to a tap pin are the tap's own node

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
SHARE_TOLERANCE = 0.005
PENDING_KEY = "grid_contract"
SIGN_MARGIN = 4.0           # a pair decides a sign only where its two readings differ by this many tolerances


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


def vertices(west_share, ceiling=CEILING):
    """Corners of the set of tap shares: each tap between 0 and the ceiling, the west taps together at most the
    west share, all summing to one. Besides the bounds only the sum and the west share bind, so a corner has at
    most two taps strictly inside their bounds, and with two, one is south and one west."""
    west = set(WEST)
    found = {}
    for free in itertools.chain([()], ((tap,) for tap in range(TAPS)),
                                ((south, other) for south in range(TAPS) if south not in west for other in west)):
        rest = [tap for tap in range(TAPS) if tap not in free]
        for high in itertools.product((0.0, ceiling), repeat=len(rest)):
            shares = numpy.zeros(TAPS)
            shares[rest] = high
            if len(free) == 1:
                shares[free[0]] = 1 - shares.sum()
            elif len(free) == 2:
                shares[free[1]] = west_share - shares[list(west)].sum()
                shares[free[0]] = 1 - shares.sum()
            if abs(shares.sum() - 1) > 1e-9 or shares.min() < -1e-9 or shares.max() > ceiling + 1e-9 or \
                    shares[list(west)].sum() > west_share + 1e-9:
                continue
            found[tuple(numpy.round(shares, 9))] = shares
    if not found:
        raise CheckError("the set of tap shares is empty at a west share of %.3f" % west_share)
    return numpy.array(sorted(found))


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


class Judge:
    """Uses of every wire segment and via array over a set of tap shares, at its corners."""

    def __init__(self, layout, net, raw, signed, unsure, limits, arrays, scale):
        self.layout = layout
        self.net = net
        self.raw = raw
        self.signed = signed
        self.unsure = unsure
        self.limits = limits
        self.arrays = arrays
        self.scale = scale
        self.wires = ~numpy.isnan(limits)
        self.via_ids, self.via_index = numpy.unique(arrays[~self.wires], return_inverse=True)
        self.via_limits = numpy.array([via_limit(layout.via_list[via][1], layout.via_list[via][3])
                                       for via in self.via_ids])

    def worst(self, corners):
        wire_use = numpy.zeros(self.wires.sum())
        wire_corner = numpy.zeros(self.wires.sum(), dtype=int)
        via_use = numpy.zeros(len(self.via_ids))
        via_corner = numpy.zeros(len(self.via_ids), dtype=int)
        for number, shares in enumerate(corners):
            current = (numpy.abs(shares @ self.signed) + shares @ self.unsure) * 1e3 * self.scale
            use = current[self.wires] / self.limits[self.wires]
            better = use > wire_use
            wire_use[better] = use[better]
            wire_corner[better] = number
            totals = numpy.bincount(self.via_index, weights=current[~self.wires], minlength=len(self.via_ids))
            use = totals / self.via_limits
            better = use > via_use
            via_use[better] = use[better]
            via_corner[better] = number
        return wire_use, wire_corner, via_use, via_corner

    def passes(self, corners):
        wire_use, _, via_use, _ = self.worst(corners)
        return max(wire_use.max(initial=0), via_use.max(initial=0)) <= 1.0

    def table(self, corners):
        wire_use, wire_corner, via_use, via_corner = self.worst(corners)
        rows = {}
        positions = numpy.nonzero(self.wires)[0]
        layers = numpy.array([self.raw[p][0] for p in positions])
        for layer in WIRE_LIMITS:
            chosen = numpy.nonzero(layers == layer)[0]
            if not len(chosen):
                continue
            best = chosen[wire_use[chosen].argmax()]
            position = positions[best]
            place = ((float(self.raw[position][1]) + float(self.raw[position][4])) / 2,
                     (float(self.raw[position][2]) + float(self.raw[position][5])) / 2)
            limit = self.limits[position]
            rows[layer] = {"use": float(wire_use[best]), "place": place, "ma": float(wire_use[best] * limit),
                           "limit_ma": float(limit), "corner": corners[wire_corner[best]].tolist(),
                           "over": int((wire_use[chosen] > 1).sum())}
        cuts = numpy.array([self.layout.via_list[via][1] for via in self.via_ids])
        for layer in VIA_LIMITS:
            chosen = numpy.nonzero(cuts == layer)[0]
            if not len(chosen):
                continue
            best = chosen[via_use[chosen].argmax()]
            box = self.layout.via_list[self.via_ids[best]][2]
            place = (self.layout.um(box[0] + box[2]) / 2, self.layout.um(box[1] + box[3]) / 2)
            rows[layer] = {"use": float(via_use[best]), "place": place,
                           "ma": float(via_use[best] * self.via_limits[best]),
                           "limit_ma": float(self.via_limits[best]), "cuts": self.layout.via_list[self.via_ids[best]][3],
                           "corner": corners[via_corner[best]].tolist(), "over": int((via_use[chosen] > 1).sum())}
        return rows


# DROP
def drop_pct(net, pins, taps, corners):
    """Worst static drop over the corners, taken from the tap of the highest potential for VDD and the lowest
    for VSS, in percent of the supply."""
    worst = (0.0, None)
    for shares in corners:
        pin = shares @ pins
        tap = shares @ taps
        if net == "VDD":
            drop = tap.max() - pin.min()
        else:
            drop = pin.max() - tap.min()
        if drop > worst[0]:
            worst = (float(drop), shares)
    return worst[0] / SUPPLY["VDD"] * 100, worst[1]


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


def solve_model(conductance, currents, fed):
    """Tap currents and drops with the fed taps at the supply and the others open."""
    fed = sorted(fed)
    open_taps = [tap for tap in range(TAPS) if tap not in fed]
    drops = numpy.zeros(TAPS)
    if open_taps:
        block = conductance[numpy.ix_(open_taps, open_taps)]
        drops[open_taps] = numpy.linalg.solve(block, currents[open_taps])
    flows = currents - conductance @ drops
    return flows, drops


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


def rail(net, layout, taps, folders, scale, out, failures, record):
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

    # BRANCH-MISS WINDOW
    # The sign-off run feeds every tap. Its single-tap solutions are its own plus the stream window's, with the
    # rail current moved from the sign-off run's shares to one tap.
    branch_power = read_run(folders["signoff"])[0]
    ratio = branch_power / power
    branch_values, _ = runs.currents(folders["signoff"])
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
    error = numpy.minimum(numpy.abs(numpy.abs(branch_values + moved) - values),
                          numpy.abs(numpy.abs(branch_values - moved) - values)) - slack
    missed = int((error > tolerance).sum())
    out.append("    reproduced at the branch-miss window (%.3f mW, the sign-off run's solution plus the stream "
               "window's tap-to-tap part scaled by %.4f):" % (branch_power, ratio))
    out.append("      west alone: pins residual %.1f uV, fed taps at the supply to %.1f uV, shares %s; segments "
               "beyond tolerance %d of %d (the sign of the sign-off run's own current is taken from the fit)" % (
                   residual * 1e6, tap_error * 1e6, share_text(shares), missed, len(values)))
    if residual > VOLTAGE_TOLERANCE or tap_error > 2 * VOLTAGE_TOLERANCE or missed:
        failures.append("%s: the branch-miss solutions do not reproduce the west-alone run (%d segments, pins "
                        "%.1f uV, taps %.1f uV)" % (net, missed, residual * 1e6, tap_error * 1e6))
    record["branch"] = {"power_mw": branch_power, "signoff_shares": branch_shares.tolist(),
                        "west": {"fed": list(WEST), "shares": shares.tolist(), "potentials": tap_potentials.tolist(),
                                 "pin_residual_v": residual, "tap_error_v": tap_error, "segments_missed": missed}}

    # THE CONTRACT
    wire_limits, arrays = segment_limits(layout, net, runs.raw, {})
    judge = Judge(layout, net, runs.raw, signed, unsure, wire_limits, arrays, scale)
    corners = vertices(WEST_SHARE)
    rows = judge.table(corners)
    out.append("    contract at the stream window, currents x %.2f, over the %d corners of the set (west taps at "
               "most %.0f%%, each tap at most %.0f%%):" % (scale, len(corners), WEST_SHARE * 100, CEILING * 100))
    out.append("      %-10s %-20s %9s %9s %7s %8s %6s  %s" % ("layer", "place um", "I mA", "limit mA", "use %",
                                                           "margin", "over", "corner (taps 1-10)"))
    for layer, row in rows.items():
        out.append("      %-10s %-20s %9.4f %9.3f %7.2f %7.2fx %6d  %s" % (
            layer, "(%.2f, %.2f)" % tuple(row["place"]), row["ma"], row["limit_ma"], row["use"] * 100,
            1 / row["use"] if row["use"] else math.inf, row["over"], share_text(row["corner"])))

    # Inside a tap's own node the strap carries no more than the largest of its runs, share by share.
    strap_limit = min(wire_limit("TopMetal1", box[2] - box[0]) for box in boxes)
    inner = numpy.array([[region.get("tap%d" % tap, 0.0) for tap in range(TAPS)] for region in inside])
    inner_worst = float(max((corner @ inner).max() for corner in corners) * 1e3 * scale)
    out.append("      tap nodes: TopMetal1 inside them at most %.2f mA (limit %.1f mA)" % (inner_worst, strap_limit))
    worst_use = max([row["use"] for row in rows.values()] + [inner_worst / strap_limit])

    # largest west share that holds
    if judge.passes(vertices(1.0)):
        largest = 1.0
    elif not judge.passes(vertices(0.0)):
        largest = 0.0
    else:
        low, high = 0.0, 1.0
        while high - low > 0.0025:
            middle = (low + high) / 2
            low, high = (middle, high) if judge.passes(vertices(middle)) else (low, middle)
        largest = low
    out.append("      largest west share that holds with each tap at most %.0f%%: %.1f%%" % (
        CEILING * 100, largest * 100))

    # drop
    branch_drop, branch_corner = drop_pct(net, branch_basis, branch_potentials, corners)
    stream_drop, _ = drop_pct(net, pins, potentials, corners)
    out.append("      drop over the set, from the %s tap: branch-miss window %.3f%% (limit %.1f%%) at %s; "
               "stream window %.3f%% for information" % ("highest" if net == "VDD" else "lowest", branch_drop,
                                                         DROP_LIMIT_PCT, share_text(branch_corner), stream_drop))
    record["contract"] = {"corners": len(corners), "worst": rows, "worst_use": worst_use,
                          "tap_node_ma": inner_worst, "largest_west_share": largest,
                          "branch_drop_pct": branch_drop, "stream_drop_pct": stream_drop}
    missed = []
    if worst_use > 1:
        missed.append("limits exceeded (worst %.2fx of its limit)" % worst_use)
    if branch_drop > DROP_LIMIT_PCT:
        missed.append("branch-miss drop %.3f%% over %.1f%%" % (branch_drop, DROP_LIMIT_PCT))

    # TAP MODEL
    stream_currents = numpy.array(feedings["all"]["shares"]) * rail_current
    conductance, asymmetry = tap_model(net, potentials, stream_currents, rail_current)
    off = conductance - numpy.diag(numpy.diag(conductance))
    out.append("    tap model: conductance matrix asymmetric by %.2f%% of its largest entry before averaging; "
               "largest positive off-diagonal %.3g S" % (asymmetry * 100, off.max()))
    if asymmetry > 0.01:
        failures.append("%s: the tap model's conductances are not symmetric (%.2f%%)" % (net, asymmetry * 100))
    branch_current = branch_power / 1e3 / SUPPLY["VDD"]
    record["model"] = {
        "taps": [{"x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "edge": tap_edge(layout, layout.taps[net][tap][1])}
                 for box, tap in zip(boxes, taps)],
        "conductance_s": conductance.tolist(),
        "currents_a": {"stream": stream_currents.tolist(), "branch": (branch_shares * branch_current).tolist()},
        "rail_current_a": {"stream": rail_current, "branch": branch_current},
        "readback": {
            "stream": {name: {"fed": feeding["fed"], "currents_a": (numpy.array(feeding["shares"]) * rail_current).tolist(),
                              "potentials_v": feeding["potentials"]} for name, feeding in feedings.items()},
            "branch": {"west": {"fed": list(WEST), "currents_a": (shares * branch_current).tolist(),
                                "potentials_v": tap_potentials.tolist()}},
        },
    }
    return missed


def main():
    parser = argparse.ArgumentParser(description="Judges the grid over the supply contract's set of tap currents")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--runs", required=True, help="folder of the analysis runs t01 .. t10, p0102 .. p0910, "
                                                      "all, south, west and branch_west")
    parser.add_argument("--all-taps", required=True, help="the all-taps configuration, which orders the taps")
    parser.add_argument("--signoff-run", required=True, help="the sign-off run's folder")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--pending")
    parser.add_argument("--summary")
    parser.add_argument("--model", help="tap model and its readback targets, for the hand-off")
    args = parser.parse_args()

    out = []
    failures = []
    errors = []
    summary = {"scale": args.scale, "rails": {}}
    contract = []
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
        out.append("SUPPLY CONTRACT: the single-tap runs of the stream window, signed by the tap-pair runs")
        for net in NETS:
            record = {}
            missed = rail(net, layout, taps[net], folders, args.scale, out, failures, record)
            summary["rails"][net] = record
            contract += ["%s %s" % (net, text) for text in missed]
    except CheckError as error:
        errors.append(str(error))

    print("\n".join(out))
    summary["failures"] = failures
    summary["errors"] = errors
    summary["contract"] = contract
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    if args.model and not errors:
        Path(args.model).write_text(json.dumps({net: record["model"] for net, record in summary["rails"].items()},
                                               indent=1) + "\n")
    listed = args.pending and any(line.split()[:1] == [PENDING_KEY] for line in
                                  Path(args.pending).read_text().splitlines())
    for error in errors:
        print("FAIL  " + error)
    for failure in failures:
        print("FAIL  " + failure)
    if errors or failures:
        print("GRID CONTRACT FAIL")
        return 1
    if contract and listed:
        for text in contract:
            print("OPEN  " + text)
        print("GRID CONTRACT OPEN: the set is not held, listed as %s in %s" % (PENDING_KEY, args.pending))
        return 0
    for text in contract:
        print("FAIL  " + text)
    if contract:
        print("GRID CONTRACT FAIL")
        return 1
    if listed:
        print("FAIL  %s is listed in %s, but the contract holds" % (PENDING_KEY, args.pending))
        print("GRID CONTRACT FAIL")
        return 1
    print("GRID CONTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
